#!/usr/bin/env python3
# ==========================================================================
# flow_cell_count.py
# Cell count report from the Yosys statistics of a netlist
# ==========================================================================

import json
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    with open(sys.argv[1]) as handle:
        stat = json.load(handle)
    design = stat.get("design", stat)
    types = design.get("num_cells_by_type") or design.get("cells_by_type") or {}
    types = {name.lstrip("\\"): int(count) for name, count in types.items()}

    total = sum(types.values())
    flops = sum(n for name, n in types.items() if FLOP.match(name))
    gates = sum(n for name, n in types.items() if name.startswith("ICG"))
    macros = {name: n for name, n in types.items() if not VT.search(name)}
    by_vt = {}
    for name, n in types.items():
        match = VT.search(name)
        if match:
            by_vt[VT_NAMES[match.group(1)]] = by_vt.get(VT_NAMES[match.group(1)], 0) + n
    cells = sum(by_vt.values())

    print(f"{'instances':<24}{total:>8}")
    print(f"{'standard cells':<24}{cells:>8}")
    print(f"{'flops':<24}{flops:>8}")
    print(f"{'clock gates':<24}{gates:>8}")
    for name, n in sorted(macros.items()):
        print(f"{'macro ' + name:<24}{n:>8}")
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * by_vt.get(vt, 0) / max(cells, 1)
        print(f"{vt + ' share':<24}{share:>7.1f}%")
    if "area" in design:
        print(f"{'area um2':<24}{float(design['area']):>8.1f}")
    print()
    print("instances by type")
    for name, n in sorted(types.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {name:<30}{n:>8}")


if __name__ == "__main__":
    main()
