#!/usr/bin/env python3
# ==========================================================================
# slvt_share.py
# SLVT share of a level's standard cells
# ==========================================================================

# Taps, fill and decap are left out of both counts. They are placed by
# rule, not by timing, and fill and decap appear only late and only in some
# views, so counting them would make the share depend on the view read.
# Leaving them out also gives the higher share. Macros are left out too.

import argparse
import collections
import fnmatch
import pathlib
import re
import sys

VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "tri",
            "wand", "wor", "supply0", "supply1", "assign", "parameter", "localparam",
            "defparam", "integer", "genvar", "specify", "endspecify", "timeunit", "timeprecision"}


def read_verilog(path):
    """Cell counts of each module: {module: Counter(cell)}."""
    text = COMMENT.sub(" ", pathlib.Path(path).read_text(errors="replace"))
    modules = {}
    module = None
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "endmodule":
            module = None
            statement = []
        elif token == ";":
            if statement and statement[0] == "module" and len(statement) > 1:
                module = statement[1].lstrip("\\")
                modules[module] = collections.Counter()
            elif module is not None and len(statement) == 3 and statement[0] not in KEYWORDS:
                if statement[1] == "#" or statement[2] in ("(", "["):
                    modules[module][statement[0].lstrip("\\")] += 1
            statement = []
        elif len(statement) < 3:
            statement.append(token)
    return modules


def read_def(path):
    """Cell counts of the design in a DEF: {design: Counter(cell)}."""
    design = None
    cells = collections.Counter()
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-" and len(words) > 2:
                cells[words[2]] += 1
    if design is None:
        sys.exit(f"slvt_share: no DESIGN in {path}")
    return {design: cells}


def read_view(path):
    if not pathlib.Path(path).is_file():
        sys.exit(f"slvt_share: missing {path}")
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path)


def arguments():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a level.")
    parser.add_argument("view", help="netlist (.v) or DEF (.def) of the level")
    parser.add_argument("--top", help="top module, when the netlist holds several")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=FILE",
                        help="netlist or DEF of a hardened partition that the level places")
    parser.add_argument("--macros", nargs="*", default=["fakeram*", "fakeregfile*"],
                        help="cell patterns that are macros")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share, percent")
    return parser.parse_args()


def main():
    args = arguments()
    modules = read_view(args.view)
    sources = {name: args.view for name in modules}
    for entry in args.partition:
        name, _, path = entry.partition("=")
        found = read_view(path)
        if name not in found:
            sys.exit(f"slvt_share: {path} does not define {name}")
        modules[name] = found[name]
        sources[name] = path

    # The top is the module that no other places
    placed = {cell for cells in modules.values() for cell in cells}
    tops = [args.top] if args.top else [name for name in modules if name not in placed]
    if len(tops) != 1 or tops[0] not in modules:
        sys.exit(f"slvt_share: name the top with --top, candidates: {' '.join(tops) or 'none'}")
    top = tops[0]

    # Copies of each module across the block
    copies = collections.Counter()

    def tally(name, times, trail):
        if name in trail:
            sys.exit(f"slvt_share: {name} places itself")
        copies[name] += times
        for cell, number in modules[name].items():
            if cell in modules:
                tally(cell, times * number, trail + [name])

    tally(top, 1, [])

    # What one copy of each module holds, its own submodules aside
    rows = {}
    unknown = set()
    for name in copies:
        row = collections.Counter()
        for cell, number in modules[name].items():
            if cell in modules:
                continue
            elif PHYSICAL.match(cell):
                row["physical"] += number
            elif VT.search(cell):
                row[VT_NAMES[VT.search(cell).group(1)]] += number
            elif any(fnmatch.fnmatch(cell, pattern) for pattern in args.macros):
                row["macros"] += number
            else:
                unknown.add(cell)
        rows[name] = row

    if unknown:
        sys.exit("slvt_share: no netlist or rule for " + " ".join(sorted(unknown)) +
                 " (give each hardened partition with --partition, macros with --macros)")

    # Table
    columns = ["SLVT", "LVT", "RVT", "physical", "macros"]
    print(f"SLVT share of {top}: standard cells only, taps, fill, decap and macros left out")
    print()
    print(f"{'level':<16}{'copies':>8}" + "".join(f"{column:>10}" for column in columns) + "  source")
    total = collections.Counter()
    for name in sorted(rows, key=lambda item: (item != top, item)):
        row = rows[name]
        print(f"{name:<16}{copies[name]:>8}" + "".join(f"{row[column]:>10}" for column in columns) +
              f"  {sources[name]}")
        for column in columns:
            total[column] += row[column] * copies[name]
    print(f"{'block':<16}{'':>8}" + "".join(f"{total[column]:>10}" for column in columns))
    print()

    cells = total["SLVT"] + total["LVT"] + total["RVT"]
    if cells == 0:
        print(f"FAIL: no standard cells found in {args.view}")
        return 1
    share = 100.0 * total["SLVT"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}: SLVT {total['SLVT']} of {cells} standard cells, {share:.1f}% (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
