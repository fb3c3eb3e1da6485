#!/usr/bin/env python3
# ==========================================================================
# flow_stamp.py
# Content hash of a stage's inputs, rewritten only on change
# ==========================================================================

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"flow_stamp: missing input {name}")
        digest.update(name.encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    digest.update(b"settings\0" + args.settings.encode())
    text = digest.hexdigest() + "\n"

    # Make compares dates, so the stamp keeps its date while the content holds
    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
