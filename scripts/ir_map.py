#!/usr/bin/env python3
# ==========================================================================
# ir_map.py
# Static IR-drop maps of one level
# ==========================================================================

# Drops are given as a share of the 0.63 V SS supply, whatever corner the
# solver ran at, so that both levels and every run share one scale.

import argparse
import csv
import json
import pathlib
import re
import struct
import sys
import zlib

import numpy as np

SUPPLY_VOLTS = 0.63
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The solver holds a power net at its corner's supply: SS, TT or FF
CORNER_VOLTS = (0.63, 0.70, 0.77)

# Colour ramp, from no drop to the top of the scale
RAMP = np.array([
    [0.00,  20,  20, 120],
    [0.25,  30, 110, 230],
    [0.50,  40, 200, 170],
    [0.70, 150, 220,  50],
    [0.85, 250, 200,  30],
    [1.00, 220,  30,  30],
])
OVER = (255, 0, 255)
EMPTY = (70, 70, 70)


class InputError(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def is_ground(net):
    return net.upper().startswith(("VSS", "GND"))


def read_voltages(path):
    """Rows of a voltage file: (names, terminals, x, y, volts)."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"missing {path}")
    names, terminals, points, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise InputError(f"{path}:1: header is not {','.join(HEADER)}")
        for row in reader:
            if not row:
                continue
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                x, y, value = float(row[3]), float(row[4]), float(row[5])
                if not all(np.isfinite((x, y, value))):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: unparsed line: {','.join(row)}") from None
            names.append(row[0].replace("\\", ""))
            terminals.append(row[1])
            points.append((x, y))
            volts.append(value)
    if not volts:
        raise InputError(f"{path}: no voltages")
    points = np.array(points)
    return names, terminals, points[:, 0], points[:, 1], np.array(volts)


def feed_volts(net, volts, given=None):
    """The voltage at which the solver held the net's sources."""
    if is_ground(net):
        if volts.max() > 0.1 * SUPPLY_VOLTS:
            raise InputError(f"{net}: ground voltages up to {volts.max():.4f} V, not a ground net")
        return 0.0
    if given is not None:
        if volts.max() > given + 1e-6:
            raise InputError(f"{net}: voltages up to {volts.max():.4f} V, above the given feed of {given} V")
        return given

    # Drops are a few mV, far less than the step between corners
    for corner in CORNER_VOLTS:
        if volts.max() <= corner + 1e-6 and volts.min() > corner - 0.1:
            return corner
    raise InputError(f"{net}: voltages {volts.min():.4f} to {volts.max():.4f} V fit no corner supply; give --feed")


def drops_of(net, volts, feed):
    return volts - feed if is_ground(net) else feed - volts


def read_die(path):
    """Die box of a DEF in um: (x0, y0, x1, y1)."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"missing {path}")
    units = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4:
                    raise InputError(f"{path}: unparsed DIEAREA: {line.strip()}")
                return tuple(value / units for value in numbers)
            elif words[:1] == ["COMPONENTS"]:
                break
    raise InputError(f"{path}: no DIEAREA")


# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

def raster(x, y, values, die, pixel):
    """Highest value in each pixel, NaN where none lies, row 0 at the south."""
    x0, y0, x1, y1 = die
    columns = int(np.ceil((x1 - x0) / pixel - 1e-9))
    rows = int(np.ceil((y1 - y0) / pixel - 1e-9))
    column = np.clip(((x - x0) / pixel).astype(int), 0, columns - 1)
    row = np.clip(((y - y0) / pixel).astype(int), 0, rows - 1)
    image = np.full(rows * columns, -np.inf)
    np.maximum.at(image, row * columns + column, values)
    image[np.isinf(image)] = np.nan
    return image.reshape(rows, columns)


def colours(image, top):
    """RGB of a value image on a scale from 0 to top."""
    share = np.clip(np.nan_to_num(image, nan=0.0) / top, 0.0, 1.0)
    rgb = np.stack([np.interp(share, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)
    rgb[image > top] = OVER
    rgb[np.isnan(image)] = EMPTY
    return rgb.astype(np.uint8)


def legend(width, height):
    """A ramp bar with the over-scale colour at its east end."""
    over = max(width // 12, 1)
    ramp = np.linspace(0.0, 1.0, width - over)
    bar = np.concatenate([ramp, np.full(over, 2.0)])
    return colours(np.tile(bar, (height, 1)), 1.0)


def picture(image, top, scale):
    """Map, north up, enlarged, above a gap and the legend bar."""
    rgb = colours(image[::-1], top)
    rgb = rgb.repeat(scale, axis=0).repeat(scale, axis=1)
    gap = np.full((4 * scale, rgb.shape[1], 3), 255, np.uint8)
    return np.concatenate([rgb, gap, legend(rgb.shape[1], 4 * scale)])


def write_png(path, rgb):
    """Eight-bit RGB, no filter."""
    height, width, _ = rgb.shape
    lines = np.concatenate([np.zeros((height, 1), np.uint8), rgb.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(lines.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def write_map(stem, image, top_mv, pixel, scale, about, meaning="highest drop in the pixel"):
    """PNG and its key in a text file of the same stem."""
    write_png(f"{stem}.png", picture(image, top_mv, scale))
    rows, columns = image.shape
    lines = [
        about,
        f"{columns} x {rows} pixels of {pixel:g} um, each drawn {scale} x {scale}, north up",
        f"colour: {meaning}, from 0 mV (dark blue) to {top_mv:.2f} mV "
        f"({100 * top_mv / 1e3 / SUPPLY_VOLTS:.2f}% of {SUPPLY_VOLTS} V, red)",
        "magenta: above the scale; grey: no pin",
        "bar under the map: the same scale, west end 0 mV, magenta block at the east end",
    ]
    pathlib.Path(f"{stem}.txt").write_text("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Level maps
# --------------------------------------------------------------------------

def signoff_figure(level_dir):
    """The drop that sign-off reported in the same run, if any."""
    report = pathlib.Path(level_dir) / "report.json"
    if not report.is_file():
        return None
    figures = json.loads(report.read_text()).get("figures", {})
    return figures.get("ir_drop_mv")


def main():
    parser = argparse.ArgumentParser(description="IR-drop maps of one level's sign-off run")
    parser.add_argument("level_dir", help="sign-off output folder, holding ir/NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", help="DEF of the level, for the die box")
    parser.add_argument("--name", help="stem of the output files (default: the folder's name)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--feed", type=float, help="voltage of the power net's sources (default: the corner's)")
    parser.add_argument("--limit-pct", type=float, default=2.4, help="top of the colour scale, % of 0.63 V")
    parser.add_argument("--pixel", type=float, default=1.0, help="pixel size in um")
    parser.add_argument("--scale", type=int, default=4, help="screen pixels per map pixel")
    parser.add_argument("--out", default="build/ir_maps")
    args = parser.parse_args()

    name = args.name or pathlib.Path(args.level_dir).name
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top_mv = args.limit_pct / 100 * SUPPLY_VOLTS * 1e3

    try:
        die = read_die(args.def_file) if args.def_file else None
        worst = {}
        for net in args.nets:
            names, _, x, y, volts = read_voltages(pathlib.Path(args.level_dir) / "ir" / f"{net}.voltage.csv")
            feed = feed_volts(net, volts, args.feed)
            drops = drops_of(net, volts, feed) * 1e3
            box = die or (min(0.0, x.min()), min(0.0, y.min()), x.max(), y.max())
            image = raster(x, y, drops, box, args.pixel)
            about = f"{name} {net}: static drop from {len(drops)} supply pins, sources held at {feed:g} V"
            write_map(out / f"{name}.{net}", image, top_mv, args.pixel, args.scale, about)
            index = int(np.argmax(drops))
            worst[net] = (drops[index], names[index], x[index], y[index], len(drops), feed)
    except InputError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 2

    lines = [f"{'net':<5} {'pins':>8} {'feed V':>7} {'worst mV':>9} {'% of 0.63 V':>12}  where"]
    for net, (drop, instance, x, y, pins, feed) in worst.items():
        lines.append(f"{net:<5} {pins:>8} {feed:>7.2f} {drop:>9.3f} {100 * drop / 1e3 / SUPPLY_VOLTS:>12.3f}  "
                     f"{instance} ({x:g}, {y:g})")
    reported = signoff_figure(args.level_dir)
    if reported is not None:
        lines.append(f"sign-off reported {reported:.3f} mV for the worse net")
    lines.append(f"maps: {out}/{name}.NET.png, scale 0 to {top_mv:.2f} mV ({args.limit_pct}% of 0.63 V)")
    text = "\n".join(lines)
    print(text)
    (out / f"{name}.txt").write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
