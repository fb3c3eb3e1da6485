#!/usr/bin/env python3
# ==========================================================================
# hotspot_scan.py
# IR hot-spot scan over both levels
# ==========================================================================

# A pin inside a partition copy drops by the top's drop at that copy's supply
# pins plus the partition's own drop from its pins. Where the top gives a
# copy several pin voltages, the worst is taken for the whole copy, which
# overstates the drop at the copy's better-fed pins.
#
# Windows of 10 x 10 um slide over the die at a step of 1 um. A window's
# drop is the mean over the supply pins inside it, and windows holding no
# pin are skipped. Pins are binned on the 1 um step grid, so a window takes
# exactly the pins of its ten by ten bins.

import argparse
import pathlib
import re
import sys

import numpy as np

from ir_map import SUPPLY_VOLTS, InputError, drops_of, feed_volts, raster, read_die, read_voltages, write_map

# Placed position of a point (x, y) of a w x h master, by DEF orientation
ORIENTATIONS = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),
    "E":  lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


# --------------------------------------------------------------------------
# Partition copies
# --------------------------------------------------------------------------

def read_copies(path, master):
    """Copies of the partition in the top's DEF: {name: (x, y, orientation)} in um."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"missing {path}")
    text = path.read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise InputError(f"{path}: no UNITS or COMPONENTS")
    copies = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] != master:
            continue
        name = words[1].replace("\\", "")
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not placed:
            raise InputError(f"partition copy {name} cannot be placed: no location in {path}")
        if placed.group(4) not in ORIENTATIONS:
            raise InputError(f"partition copy {name} cannot be placed: orientation {placed.group(4)}")
        scale = float(units.group(1))
        copies[name] = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4))
    if not copies:
        raise InputError(f"{path}: no copy of {master}")
    return copies


def place_copy(name, copy, partition_die, top_die, x, y):
    """Partition pin positions moved into the top."""
    origin_x, origin_y, orientation = copy
    px0, py0, px1, py1 = partition_die
    width, height = px1 - px0, py1 - py0
    if (x < px0 - 1e-3).any() or (x > px1 + 1e-3).any() or (y < py0 - 1e-3).any() or (y > py1 + 1e-3).any():
        raise InputError("partition pins lie outside the partition's die: is the DEF of the same run?")
    placed_x, placed_y = ORIENTATIONS[orientation](x - px0, y - py0, width, height)
    placed_x = placed_x + origin_x
    placed_y = placed_y + origin_y
    span_x, span_y = (height, width) if orientation in ("W", "E", "FW", "FE") else (width, height)
    tx0, ty0, tx1, ty1 = top_die
    if origin_x < tx0 or origin_y < ty0 or origin_x + span_x > tx1 + 1e-6 or origin_y + span_y > ty1 + 1e-6:
        raise InputError(f"partition copy {name} cannot be placed: it lies outside the top's die")
    return placed_x, placed_y


def combine(net, args, copies, partition_die, top_die):
    """All pins of the net over the top's die: (x, y, drop in mV, owner)."""
    names, _, x, y, volts = read_voltages(pathlib.Path(args.top_ir) / f"{net}.voltage.csv")
    top_drops = drops_of(net, volts, feed_volts(net, volts, args.feed)) * 1e3
    names = np.array(names)

    _, _, part_x, part_y, part_volts = read_voltages(pathlib.Path(args.partition_ir) / f"{net}.voltage.csv")
    part_drops = drops_of(net, part_volts, feed_volts(net, part_volts, args.feed)) * 1e3

    own = ~np.isin(names, list(copies))
    xs, ys, drops, owners = [x[own]], [y[own]], [top_drops[own]], [np.full(own.sum(), "top")]
    offsets = {}
    for name, copy in copies.items():
        at_pins = top_drops[names == name]
        if not at_pins.size:
            raise InputError(f"partition copy {name} cannot be placed: the top's {net} file has no pin of it")
        offsets[name] = at_pins.max()
        placed_x, placed_y = place_copy(name, copy, partition_die, top_die, part_x, part_y)
        xs.append(placed_x)
        ys.append(placed_y)
        drops.append(part_drops + offsets[name])
        owners.append(np.full(len(part_drops), name))
    return np.concatenate(xs), np.concatenate(ys), np.concatenate(drops), np.concatenate(owners), offsets


# --------------------------------------------------------------------------
# Windows
# --------------------------------------------------------------------------

def window_means(x, y, drops, die, window, step):
    """Mean drop of every window, NaN where it holds no pin; index [row, column] of its SW bin."""
    sums = np.nan_to_num(raster_sum(x, y, drops, die, step))
    counts = raster_sum(x, y, np.ones_like(drops), die, step)
    bins = int(round(window / step))
    if bins < 1 or abs(bins * step - window) > 1e-9:
        raise InputError(f"the window of {window} um is not a whole number of {step} um steps")
    if min(sums.shape) < bins:
        raise InputError("the die is smaller than one window")

    def box_sum(image):
        integral = np.zeros((image.shape[0] + 1, image.shape[1] + 1))
        integral[1:, 1:] = image.cumsum(axis=0).cumsum(axis=1)
        return (integral[bins:, bins:] - integral[:-bins, bins:]
                - integral[bins:, :-bins] + integral[:-bins, :-bins])

    total = box_sum(sums)
    count = box_sum(counts)
    with np.errstate(invalid="ignore", divide="ignore"):
        means = np.where(count > 0, total / count, np.nan)
    return means, count


def raster_sum(x, y, values, die, pixel):
    x0, y0, x1, y1 = die
    columns = int(np.ceil((x1 - x0) / pixel - 1e-9))
    rows = int(np.ceil((y1 - y0) / pixel - 1e-9))
    column = np.clip(((x - x0) / pixel).astype(int), 0, columns - 1)
    row = np.clip(((y - y0) / pixel).astype(int), 0, rows - 1)
    image = np.zeros(rows * columns)
    np.add.at(image, row * columns + column, values)
    return image.reshape(rows, columns)


# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="IR hot-spot scan of the top with its partition copies")
    parser.add_argument("--top-ir", default="build/signoff/rfe/ir", help="folder of the top's NET.voltage.csv")
    parser.add_argument("--partition-ir", default="build/signoff/rfe_shard/ir")
    parser.add_argument("--top-def", default="build/rfe/8_final.def", help="DEF giving the copies' places")
    parser.add_argument("--partition-def", default="build/rfe_shard/8_final.def", help="DEF giving the partition's die")
    parser.add_argument("--master", default="rfe_shard")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--feed", type=float, help="voltage of the power net's sources (default: the corner's)")
    parser.add_argument("--limit-pct", type=float, default=2.4, help="% of 0.63 V")
    parser.add_argument("--window", type=float, default=10.0, help="window side in um")
    parser.add_argument("--step", type=float, default=1.0, help="window step in um")
    parser.add_argument("--out", default="build/hotspot")
    args = parser.parse_args()

    limit_mv = args.limit_pct / 100 * SUPPLY_VOLTS * 1e3
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        top_die = read_die(args.top_def)
        partition_die = read_die(args.partition_def)
        copies = read_copies(args.top_def, args.master)
        results = {}
        for net in args.nets:
            x, y, drops, owners, offsets = combine(net, args, copies, partition_die, top_die)
            outside = (x < top_die[0]) | (x > top_die[2]) | (y < top_die[1]) | (y > top_die[3])
            if outside.any():
                index = int(np.argmax(outside))
                raise InputError(f"{net}: pin at ({x[index]:g}, {y[index]:g}) lies outside the top's die")
            means, counts = window_means(x, y, drops, top_die, args.window, args.step)
            results[net] = (x, y, drops, owners, offsets, means, counts)
    except InputError as error:
        print(f"hotspot_scan: {error}", file=sys.stderr)
        print("hotspot_scan: FAILED, the scan could not run")
        return 2

    print(f"hotspot_scan: {args.window:g} x {args.window:g} um windows sliding at {args.step:g} um, "
          f"mean drop of the pins inside, limit {limit_mv:.2f} mV ({args.limit_pct}% of {SUPPLY_VOLTS} V)")
    failed = []
    lines = []
    for net, (x, y, drops, owners, offsets, means, counts) in results.items():
        offsets_text = ", ".join(f"{name} {value:.2f}" for name, value in sorted(offsets.items()))
        print(f"{net}: {len(drops)} pins, the top's drop at the partition pins (mV): {offsets_text}")

        row, column = np.unravel_index(np.nanargmax(means), means.shape)
        worst = means[row, column]
        x0 = top_die[0] + column * args.step
        y0 = top_die[1] + row * args.step
        inside = (x >= x0) & (x < x0 + args.window) & (y >= y0) & (y < y0 + args.window)
        peak = int(np.flatnonzero(inside)[np.argmax(drops[inside])])
        over = int(np.sum(means > limit_mv))
        verdict = "FAIL" if worst > limit_mv else "PASS"
        line = (f"{verdict} {net} window ({x0:g}, {y0:g}) to ({x0 + args.window:g}, {y0 + args.window:g}) um: "
                f"mean {worst:.2f} mV ({100 * worst / 1e3 / SUPPLY_VOLTS:.3f}%) over {int(counts[row, column])} pins, "
                f"peak {drops[peak]:.2f} mV in {owners[peak]} at ({x[peak]:.2f}, {y[peak]:.2f}); "
                f"{over} windows over the limit")

        # The summed drop of a single pin is held to the same limit, since
        # the static IR limit at 1.25 times virus power comes to the same
        index = int(np.argmax(drops))
        pins_over = int(np.sum(drops > limit_mv))
        pin_verdict = "FAIL" if drops[index] > limit_mv else "PASS"
        pin_line = (f"{pin_verdict} {net} pin {drops[index]:.2f} mV ({100 * drops[index] / 1e3 / SUPPLY_VOLTS:.3f}%) "
                    f"in {owners[index]} at ({x[index]:.2f}, {y[index]:.2f}); {pins_over} pins over the limit")
        for text in (line, pin_line):
            print(text)
            lines.append(text)
        if "FAIL" in (verdict, pin_verdict):
            failed.append(net)

        image = raster(x, y, drops, top_die, args.step)
        write_map(out / f"{net}.combined", image, limit_mv, args.step, 3,
                  f"top with partition copies, {net}: combined static drop of {len(drops)} supply pins")
        write_map(out / f"{net}.windows", means, limit_mv, args.step, 3,
                  f"top with partition copies, {net}: {args.window:g} um windows by their south-west corner",
                  "mean drop of the window")

    (out / "verdict.txt").write_text("\n".join(lines) + "\n")
    if failed:
        print(f"hotspot_scan: FAILED, {' and '.join(failed)} over {args.limit_pct}% of {SUPPLY_VOLTS} V")
        return 1
    print("hotspot_scan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
