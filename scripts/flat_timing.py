#!/usr/bin/env python3
# ==========================================================================
# flat_timing.py
# Flat timing of the top in every mode and corner
# ==========================================================================

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

TCL = "scripts/flat_timing.tcl"
SUMMARY = re.compile(r"^flat: (setup|hold) worst (\S+) tns (\S+) failing (\d+) endpoints (\d+)$")
VERDICT = re.compile(r"^(PASS|FAIL|NOTE|SKIP) +(\S+) +(.*)$")


def make_variable(corner, expression):
    """One expansion of the Makefile at a corner, with the kit unpacked."""
    base = ["make", "-s", "--no-print-directory", f"CORNER={corner}"]
    subprocess.run(base + ["kit"], check=True, stdout=subprocess.DEVNULL)
    probe = f"flat_timing_probe: ; @echo {expression}"
    result = subprocess.run(base + ["--eval", probe, "flat_timing_probe"],
                            check=True, capture_output=True, text=True)
    return result.stdout.split()


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every partition copy.")
    parser.add_argument("--top", default="rfe")
    parser.add_argument("--partition", default="rfe_shard")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--no-spef", action="store_true",
                        help="placed netlists, no parasitics and ideal clocks: an estimate")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top-spef", default="build/signoff/{level}/parasitics/{corner}.spef",
                        help="{level} and {corner} are filled in")
    parser.add_argument("--partition-spef", default="build/signoff/{level}/parasitics/{corner}.spef")
    parser.add_argument("--sdc", default="constraints/{level}.{mode}.sdc")
    parser.add_argument("--extra-sdc", nargs="*", default=[], help="read after the mode's SDC")
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--threads", type=int, default=2, help="sessions side by side, one thread each")
    parser.add_argument("--timeout", type=float, default=30.0, help="minutes for each session")
    args = parser.parse_args()

    final = "build/signoff/{level}/layout/final.v"
    placed = "build/{level}/5_place.v"
    netlist = placed if args.no_spef else final
    args.top_netlist = args.top_netlist or netlist.format(level=args.top)
    args.partition_netlist = args.partition_netlist or netlist.format(level=args.partition)
    return args


def session(args, mode, corner, libraries, srams):
    """One sta run; returns its row of the table."""
    name = f"{mode}_{corner}"
    out = pathlib.Path(args.out)
    row = {"name": name, "mode": mode, "corner": corner, "ran": False, "ok": False,
           "notes": [], "seconds": 0.0}

    sdc = [args.sdc.format(level=args.top, mode=mode)] + args.extra_sdc
    netlists = [args.partition_netlist, args.top_netlist]
    inputs = sdc + netlists + libraries
    spefs = ["", ""]
    if not args.no_spef:
        spefs = [args.top_spef.format(level=args.top, corner=corner),
                 args.partition_spef.format(level=args.partition, corner=corner)]
        inputs += spefs
    absent = [path for path in inputs if not pathlib.Path(path).is_file()]
    if absent:
        row["notes"] = ["not run"] + [f"missing {path}" for path in absent]
        return row

    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_REPORT": str(out / f"{name}.rpt"),
        "FLAT_TOP": args.top,
        "FLAT_PARTITION": args.partition,
        "FLAT_PARTITION_SRAMS": " ".join(srams),
        "FLAT_LIBS": " ".join(libraries),
        "FLAT_NETLISTS": " ".join(netlists),
        "FLAT_SDC": " ".join(sdc),
        "FLAT_TOP_SPEF": spefs[0],
        "FLAT_PARTITION_SPEF": spefs[1],
    })
    command = ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", TCL]
    row["ran"] = True
    start = time.monotonic()
    with open(out / f"{name}.log", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout * 60).returncode
        except subprocess.TimeoutExpired:
            status = None
    row["seconds"] = time.monotonic() - start

    text = (out / f"{name}.log").read_text(errors="replace").splitlines()
    for line in text:
        match = SUMMARY.match(line)
        if match:
            row[match.group(1)] = match.groups()[1:]
        match = VERDICT.match(line)
        if match and match.group(1) != "PASS":
            row["notes"].append(f"{match.group(1)} {match.group(2)}: {match.group(3)}")

    # A crash or a time-out fails, even with the slack lines written
    finished = "FLAT PASS" in text or any(line.startswith("FLAT FAIL") for line in text)
    if status is None:
        row["notes"].append(f"FAIL timeout after {args.timeout:g} minutes")
    elif not finished:
        row["notes"].append(f"FAIL sta stopped with status {status}, see {out / (name + '.log')}")
    row["ok"] = status == 0 and "FLAT PASS" in text and "setup" in row and "hold" in row
    return row


def main():
    args = arguments()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Liberty of both levels at each corner, as the flow lists it
    libraries = {}
    macros = f"$(foreach m,$({args.top}_MACROS) $({args.partition}_MACROS),$(KIT)/lib/NLDM/$(m).lib)"
    try:
        for corner in args.corners:
            libraries[corner] = make_variable(corner, f"$(STD_LIBS) {macros}")
        srams = make_variable(args.corners[0], f"$({args.partition}_MACROS)")
    except subprocess.CalledProcessError as error:
        print(f"FLAT TIMING FAIL: the Makefile gave no Liberty list ({error})")
        return 1

    print(f"flat timing: {args.top} with each {args.partition} copy, "
          f"{len(args.modes)} modes x {len(args.corners)} corners")
    print(f"  netlists {args.top_netlist} {args.partition_netlist}")
    if args.no_spef:
        print("  ESTIMATE: placed netlists, no parasitics, ideal clocks")
    else:
        print(f"  parasitics {args.top_spef} {args.partition_spef}")

    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        futures = [pool.submit(session, args, mode, corner, libraries[corner], srams) for mode, corner in jobs]
        rows = [future.result() for future in futures]

    # Table
    print()
    print(f"{'mode':<7}{'corner':<7}{'setup ns':>10}{'tns ns':>13}{'failing':>16}"
          f"{'hold ns':>10}{'tns ns':>13}{'failing':>16}{'time s':>8}  verdict")
    for row in rows:
        cells = []
        for side in ("setup", "hold"):
            worst, total, failing, endpoints = row.get(side, ("-", "-", "-", "-"))
            cells.append(f"{worst:>10}{total:>13}{failing + '/' + endpoints:>16}")
        verdict = "PASS" if row["ok"] else "FAIL"
        print(f"{row['mode']:<7}{row['corner']:<7}{cells[0]}{cells[1]}{row['seconds']:>8.0f}  {verdict}")
        for note in row["notes"]:
            print(f"    {note}")

    print()
    ran = [row["name"] for row in rows if row["ran"]]
    skipped = [row["name"] for row in rows if not row["ran"]]
    print(f"run: {' '.join(ran) or 'none'}")
    print(f"not run: {' '.join(skipped) or 'none'}")
    print(f"reports: {out}/<mode>_<corner>.rpt")
    passed = all(row["ok"] for row in rows)
    label = " (estimate, not for sign-off)" if args.no_spef else ""
    print(f"FLAT TIMING {'PASS' if passed else 'FAIL'}{label}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
