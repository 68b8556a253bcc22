#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_map.py  Picture of one rail's static drop from sign-off
# ------------------------------------------------------------------------------
"""Draws the static drop of one rail from a sign-off run's voltage table as a
PNG: each square shows the largest drop of the cells in it, from no drop (blue)
to the level's share (red), places without cells stay grey, and a ring
marks the worst point."""

import argparse
import csv
import sys
import tomllib
from pathlib import Path

# The imaging library is not in every Python: stop before any work when it
# is missing, with the package that provides it.
try:
    import numpy
    from PIL import Image, ImageDraw, ImageFont
    from PIL.PngImagePlugin import PngInfo
except ModuleNotFoundError as missing:
    sys.exit(f"ir_map.py: {sys.executable} lacks the module '{missing.name}'"
             " (Debian packages python3-numpy and python3-pil, see the README's build section)")

EMPTY = (200, 200, 200)
RAMP = [(0.00, (40, 60, 170)), (0.33, (40, 170, 120)), (0.66, (240, 210, 40)), (1.00, (200, 30, 30))]


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_drops(path, ground, supply):
    if not path.is_file():
        fail(f"{path} is missing")
    xs, ys, drops = [], [], []
    with path.open(newline="") as table:
        reader = csv.reader(table)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} has an unexpected header")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                fail(f"{path} line {number} is not readable: {row}")
            xs.append(x)
            ys.append(y)
            drops.append(volts if ground else supply - volts)
    if not drops:
        fail(f"{path} holds no points")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def read_die(path):
    if not path.is_file():
        fail(f"{path} is missing")
    units = None
    with path.open() as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                return float(words[6]) / units, float(words[7]) / units
            elif words[:1] == ["COMPONENTS"]:
                break
    fail(f"{path} gives no UNITS and DIEAREA ahead of its components")


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder holding ir/")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("png", type=Path)
    parser.add_argument("--limits", type=Path, required=True, help="the level's limits file")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--bin", type=float, default=1.0, help="side of the square that a map pixel covers, in um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--estimate", help="line that marks the picture as an estimate")
    parser.add_argument("--supply", type=float, default=0.63)
    options = parser.parse_args()

    with options.limits.open("rb") as limits:
        share_pct = tomllib.load(limits).get("limits", {}).get("ir_drop_pct")
    if not isinstance(share_pct, (int, float)):
        fail(f"{options.limits} gives no ir_drop_pct under [limits]")
    share = share_pct / 100.0 * options.supply

    size = read_die(options.run / "layout" / "final.def")
    xs, ys, drops = read_drops(options.run / "ir" / f"{options.net}.voltage.csv",
                               options.net == "VSS", options.supply)
    columns_count = int(numpy.ceil(size[0] / options.bin))
    rows_count = int(numpy.ceil(size[1] / options.bin))
    columns = numpy.clip((xs / options.bin).astype(int), 0, columns_count - 1)
    rows = numpy.clip(((size[1] - ys) / options.bin).astype(int), 0, rows_count - 1)
    worst = numpy.full((rows_count, columns_count), -1.0)
    numpy.maximum.at(worst, (rows, columns), drops)

    # Map
    pixels = numpy.zeros((rows_count, columns_count, 3), dtype=numpy.uint8)
    pixels[:, :] = EMPTY
    for row, column in zip(*numpy.nonzero(worst >= 0)):
        pixels[row, column] = colour(worst[row, column] / share)
    width = int(round(size[0] * options.scale))
    height = int(round(size[1] * options.scale))
    picture = Image.fromarray(pixels, "RGB").resize((width, height), Image.NEAREST)

    # Worst point
    mark = ImageDraw.Draw(picture)
    at = int(numpy.argmax(drops))
    x, y = xs[at] * options.scale, (size[1] - ys[at]) * options.scale
    mark.ellipse([x - 5, y - 5, x + 5, y + 5], outline="black", width=2)

    # Caption and scale
    font = ImageFont.load_default()
    lines = [options.title,
             f"worst {1000 * drops.max():.2f} mV; scale 0 to {1000 * share:.2f} mV, the share of {share_pct}%"]
    if options.estimate:
        lines.append(options.estimate)
    band = 14 * len(lines) + 18
    canvas = Image.new("RGB", (width, height + band), "white")
    canvas.paste(picture, (0, 0))
    draw = ImageDraw.Draw(canvas)
    for number, line in enumerate(lines):
        draw.text((4, height + 3 + 14 * number), line, fill="black", font=font)
    bar_top = height + band - 12
    for column in range(min(width - 8, 200)):
        draw.line([(4 + column, bar_top), (4 + column, bar_top + 8)], fill=colour(column / 199.0))

    info = PngInfo()
    info.add_text("Software", "scripts/ir_map.py")
    info.add_text("Source", str(options.run / "ir" / f"{options.net}.voltage.csv"))
    options.png.parent.mkdir(parents=True, exist_ok=True)
    canvas.save(options.png, pnginfo=info)
    print(f"ir_map: {options.png}, {canvas.width} x {canvas.height} px, worst {1000 * drops.max():.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
