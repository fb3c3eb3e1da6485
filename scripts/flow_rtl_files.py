#!/usr/bin/env python3
# ==========================================================================
# flow_rtl_files.py
# RTL files that a top module needs, packages first
# ==========================================================================

import argparse
import pathlib
import re

MODULE = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
WORD = re.compile(r"\b(\w+)\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    defined = {}
    kinds = {}
    words = {}
    for path in sorted(pathlib.Path(args.rtl).glob("*.sv")):
        text = COMMENT.sub(" ", path.read_text())
        for kind, name in MODULE.findall(text):
            defined[name] = path
            kinds[path] = kind
        words[path] = set(WORD.findall(text))

    if args.top not in defined:
        raise SystemExit(f"flow_rtl_files: no module {args.top} under {args.rtl}")

    # A black box still needs its children, since the parser checks the body
    needed = []
    pending = [defined[args.top]]
    while pending:
        path = pending.pop()
        if path in needed:
            continue
        needed.append(path)
        for word in words[path]:
            if word in defined and defined[word] != path:
                pending.append(defined[word])

    packages = sorted(p for p in needed if kinds[p] == "package")
    others = sorted(p for p in needed if kinds[p] != "package")
    print(" ".join(str(p) for p in packages + others))


if __name__ == "__main__":
    main()
