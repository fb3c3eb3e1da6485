#!/usr/bin/env python3
# ==========================================================================
# sram_power_view.py
# SRAM timing view without its own power tables
# ==========================================================================

"""Copy a kit SRAM Liberty view with its internal and leakage power removed.

Sign-off adds the specification's power figure to each SRAM instance on top
of what the view states, so the view must state none.
"""

import argparse
import re
import sys


def drop_groups(text, name):
    """Remove every group NAME(...) { ... } with its nested braces."""
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    out = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"unbalanced braces in a {name} group")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index
        removed += 1
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    text, internal = drop_groups(text, "internal_power")
    text, leakage = drop_groups(text, "leakage_power")
    text, cells = re.subn(r"cell_leakage_power\s*:\s*[-0-9.eE+]+\s*;", "cell_leakage_power : 0;", text)
    if not internal:
        sys.exit(f"sram_power_view: no internal_power group in {args.source}")

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"sram_power_view: {args.target}: {internal} internal_power and {leakage} leakage_power groups "
          f"removed, {cells} cell leakage set to 0")


if __name__ == "__main__":
    main()
