#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# top_ir_hotspots.py  Static IR hot spots from sign-off's voltage tables
# ------------------------------------------------------------------------------
"""Reads ir/VDD.voltage.csv and ir/VSS.voltage.csv of a sign-off run and lists
the points of largest drop, one per square of the given size, with their
coordinates and the instance they belong to. Fails when a table is missing,
empty or unreadable, or when the worst drop is over the limit."""

import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_points(path, supply, ground):
    if not path.is_file():
        sys.exit(f"top_ir_hotspots: {path} is missing")
    points = []
    with path.open(newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"top_ir_hotspots: {path} has the header {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                sys.exit(f"top_ir_hotspots: {path} line {number} has {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                sys.exit(f"top_ir_hotspots: {path} line {number} is not numeric: {row}")
            drop = volts if ground else supply - volts
            points.append((drop, row[0], row[2], x, y))
    if not points:
        sys.exit(f"top_ir_hotspots: {path} holds no points")
    return points


def region(instance):
    match = re.match(r"(u_tile\d+|u_sram\d+)(?:[./]|$)", instance)
    return match.group(1) if match else "other cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder holding ir/")
    parser.add_argument("--supply", type=float, default=0.63, help="supply in V (SS: 0.63)")
    parser.add_argument("--limits", type=Path, required=True, help="limits file whose [limits] ir_drop_pct applies")
    parser.add_argument("--top", type=int, default=10, help="hot spots listed per net")
    parser.add_argument("--square", type=float, default=10.0, help="side of a hot spot square in um")
    parser.add_argument("--report", type=Path, help="file for the report")
    options = parser.parse_args()
    if not options.limits.is_file():
        sys.exit(f"top_ir_hotspots: {options.limits} is missing")
    with options.limits.open("rb") as limits:
        options.limit = tomllib.load(limits).get("limits", {}).get("ir_drop_pct")
    if not isinstance(options.limit, (int, float)):
        sys.exit(f"top_ir_hotspots: {options.limits} gives no ir_drop_pct under [limits]")

    lines = []
    worst_pct = 0.0
    for net, ground in (("VDD", False), ("VSS", True)):
        points = read_points(options.run / "ir" / f"{net}.voltage.csv", options.supply, ground)
        points.sort(reverse=True)
        worst = points[0][0]
        worst_pct = max(worst_pct, 100.0 * worst / options.supply)

        by_region = {}
        for drop, instance, _, _, _ in points:
            name = region(instance)
            by_region[name] = max(by_region.get(name, 0.0), drop)

        lines.append(f"{net}: {len(points)} points, worst drop {1000 * worst:.2f} mV "
                     f"({100 * worst / options.supply:.2f}% of {options.supply} V, limit {options.limit}%)")
        lines.append(f"  {'rank':>4}  {'drop mV':>8}  {'%':>5}  {'x um':>8}  {'y um':>8}  layer  instance")
        taken = set()
        rank = 0
        for drop, instance, layer, x, y in points:
            square = (math.floor(x / options.square), math.floor(y / options.square))
            if square in taken:
                continue
            taken.add(square)
            rank += 1
            lines.append(f"  {rank:>4}  {1000 * drop:8.2f}  {100 * drop / options.supply:5.2f}  "
                         f"{x:8.2f}  {y:8.2f}  {layer:5}  {instance}")
            if rank == options.top:
                break
        lines.append("  worst drop by region: " + ", ".join(
            f"{name} {1000 * drop:.2f} mV" for name, drop in sorted(by_region.items(), key=lambda item: -item[1])))

    verdict = "pass" if worst_pct <= options.limit else "fail"
    lines.append(f"top_ir_hotspots: worst {worst_pct:.2f}% against {options.limit}%: {verdict}")
    text = "\n".join(lines)
    print(text)
    if options.report:
        options.report.write_text(text + "\n")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
