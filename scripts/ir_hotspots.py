#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_hotspots.py  Static IR hot spots of one level, both rails
# ------------------------------------------------------------------------------
"""Lists the IR hot spots of one level from the voltage tables of a sign-off
run, as the specification's section on hot spots defines them, with the cells
that draw the current there. With --tile it also adds each tile's own worst
drop to the top's drop at that tile, per rail, against the sum of the shares.
With --macro it lists the worst supply pin drop of each instance of that
master against the hot-spot floor. Fails when a table is missing or
unreadable, when a named master has no instance in it, when a hot spot is
found, or when a drop is over its share."""

import argparse
import csv
import re
import statistics
import sys
import tomllib
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CELL_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RAILS = (("VDD", False), ("VSS", True))

# Hot spot definition
SQUARE_UM = 10.0
MEDIAN_FACTOR = 2.0
SHARE_FRACTION = 0.5

# Sign-off simulates the virus load, and the limit holds at 1.25 times it.
VIRUS_MARGIN = 1.25


def fail(message):
    sys.exit(f"ir_hotspots: {message}")


def plain(name):
    return name.replace("\\", "")


# ==============================================================================
# Inputs
# ==============================================================================
def read_rail(run, net, ground, supply):
    path = run / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    points = []
    with path.open(newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path} has the header {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path} line {number} has {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path} line {number} is not numeric: {row}")
            if not 0.0 <= volts <= supply:
                fail(f"{path} line {number} holds {volts} V, outside 0 to {supply} V")
            drop = volts if ground else supply - volts
            points.append((drop, plain(row[0]), x, y))
    if not points:
        fail(f"{path} holds no points")
    return points


def read_cells(run, macro_mw):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    cells = {}
    with path.open(newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != CELL_COLUMNS:
            fail(f"{path} has the header {header}, expected {CELL_COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(CELL_COLUMNS):
                fail(f"{path} line {number} has {len(row)} fields")
            try:
                watts = float(row[5])
            except ValueError:
                fail(f"{path} line {number} is not numeric: {row}")
            cells[plain(row[0])] = (row[1], watts + macro_mw.get(row[1], 0.0) / 1000.0)
    return cells


def read_limits(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open("rb") as limits:
        settings = tomllib.load(limits)
    share = settings.get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        fail(f"{path} gives no ir_drop_pct under [limits]")
    return share, settings.get("power", {}).get("macro_mw", {})


# ==============================================================================
# Squares and hot spots
# ==============================================================================
def squares_of(points):
    worst = {}
    members = {}
    for point in points:
        key = (int(point[2] // SQUARE_UM), int(point[3] // SQUARE_UM))
        members.setdefault(key, []).append(point[1])
        if key not in worst or point[0] > worst[key][0]:
            worst[key] = point
    return worst, members


def spots_of(hot):
    spots = []
    left = set(hot)
    while left:
        seed = left.pop()
        spot = {seed}
        edge = [seed]
        while edge:
            i, j = edge.pop()
            for di in (-1, 0, 1):
                for dj in (-1, 0, 1):
                    near = (i + di, j + dj)
                    if near in left:
                        left.remove(near)
                        spot.add(near)
                        edge.append(near)
        spots.append(spot)
    return spots


def kind_of(name, cell):
    if name.startswith("clkbuf"):
        return "clock buffers"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    if "_ASAP7_" not in cell:
        return cell
    if "DFF" in cell or cell.startswith("SDF"):
        return "flops"
    return "logic"


def unit_of(name):
    if name.startswith("clkbuf"):
        return "clock tree"
    match = re.match(r"([^.]+)\.", name)
    if match:
        return match.group(1)
    match = re.match(r"(u_tile\d+)$", name)
    return match.group(1) if match else "flat logic"


def describe(spot, members, cells):
    by_kind = {}
    by_unit = {}
    total = 0.0
    for key in spot:
        for name in members[key]:
            cell, watts = cells.get(name, ("?", 0.0))
            kind = kind_of(name, cell)
            if kind is None:
                continue
            total += watts
            by_kind[kind] = by_kind.get(kind, 0.0) + watts
            by_unit[unit_of(name)] = by_unit.get(unit_of(name), 0.0) + watts
    parts = []
    for table in (by_kind, by_unit):
        leading = sorted(table.items(), key=lambda item: -item[1])[:4]
        parts.append(", ".join(f"{name} {100 * watts / total:.0f}%" for name, watts in leading if total > 0))
    return total, parts


# ==============================================================================
# Report
# ==============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder holding ir/ and power/")
    parser.add_argument("--limits", type=Path, required=True, help="the level's limits file")
    parser.add_argument("--supply", type=float, default=0.63, help="supply in V (SS: 0.63)")
    parser.add_argument("--tile", type=Path, help="the tile's sign-off output folder, for the sum")
    parser.add_argument("--tile-limits", type=Path, help="the tile's limits file, for the sum")
    parser.add_argument("--macro", action="append", default=[],
                        help="master whose instances' pin drops are listed, may be repeated")
    parser.add_argument("--report", type=Path, help="file for the report")
    options = parser.parse_args()
    if bool(options.tile) != bool(options.tile_limits):
        fail("--tile and --tile-limits go together")

    share_pct, macro_mw = read_limits(options.limits)
    share = share_pct / 100.0 * options.supply
    cells = read_cells(options.run, macro_mw)

    lines = []
    misses = []
    worst_by_rail = {}
    points_by_rail = {}
    for net, ground in RAILS:
        points = read_rail(options.run, net, ground, options.supply)
        points_by_rail[net] = points
        worst, members = squares_of(points)
        median = statistics.median(drop for drop, _, _, _ in worst.values())
        floor = max(MEDIAN_FACTOR * median, SHARE_FRACTION * share)
        hot = [key for key, point in worst.items() if point[0] >= floor]
        spots = sorted(spots_of(hot), key=lambda spot: -max(worst[key][0] for key in spot))
        top = max(points)
        worst_by_rail[net] = top[0]
        if top[0] > share:
            misses.append(f"{net} drop {1000 * top[0]:.2f} mV over the share of {1000 * share:.2f} mV")

        lines.append(f"{net}: worst {1000 * top[0]:.2f} mV ({100 * top[0] / options.supply:.3f}% of "
                     f"{options.supply} V, {100 * top[0] / share:.0f}% of the share of {share_pct}%) "
                     f"at {top[1]} ({top[2]:.2f}, {top[3]:.2f})")
        lines.append(f"  {len(worst)} squares of {SQUARE_UM:g} um, median {1000 * median:.3f} mV, hot from "
                     f"{1000 * floor:.3f} mV (the larger of {MEDIAN_FACTOR:g} x median and "
                     f"{SHARE_FRACTION:g} x share): {len(hot)} hot squares in {len(spots)} hot spots")
        for master in options.macro:
            pins = {}
            for drop, name, x, y in points:
                if cells.get(name, ("",))[0] == master and (name not in pins or drop > pins[name][0]):
                    pins[name] = (drop, x, y)
            if not pins:
                fail(f"the {net} table of {options.run} holds no instance of {master}")
            for name, (drop, x, y) in sorted(pins.items()):
                margin = floor - drop
                lines.append(f"  {name} ({master}) pin at ({x:.2f}, {y:.2f}): {1000 * drop:.3f} mV, "
                             f"{1000 * abs(margin):.3f} mV {'under' if margin >= 0 else 'over'} the hot-spot floor")
        for rank, spot in enumerate(spots, start=1):
            xs = [key[0] for key in spot]
            ys = [key[1] for key in spot]
            drop, name, x, y = max(worst[key] for key in spot)
            power, (kinds, units) = describe(spot, members, cells)
            lines.append(f"  {rank:>2}  x {SQUARE_UM * min(xs):.0f}-{SQUARE_UM * (max(xs) + 1):.0f} um, "
                         f"y {SQUARE_UM * min(ys):.0f}-{SQUARE_UM * (max(ys) + 1):.0f} um, {len(spot)} squares: "
                         f"{1000 * drop:.2f} mV, {100 * drop / share:.0f}% of the share, "
                         f"at {name} ({cells.get(name, ('?',))[0]}, {x:.2f}, {y:.2f})")
            lines.append(f"      {1000 * power:.3f} mW drawn: {kinds}")
            lines.append(f"      by unit: {units}")
            misses.append(f"{net} hot spot {rank} at {name}")

    if options.tile:
        tile_pct, _ = read_limits(options.tile_limits)
        total_pct = share_pct + tile_pct
        lines.append(f"sum of both levels per rail, against {total_pct:g}% at the virus load "
                     f"({VIRUS_MARGIN * total_pct:g}% at {VIRUS_MARGIN:g} times it)")
        for net, ground in RAILS:
            tile_points = read_rail(options.tile, net, ground, options.supply)
            tile_worst = max(tile_points)[0]
            at_tiles = {}
            for drop, name, _, _ in points_by_rail[net]:
                if re.fullmatch(r"u_tile\d+", name):
                    at_tiles[name] = max(at_tiles.get(name, 0.0), drop)
            if not at_tiles:
                fail(f"the {net} table of {options.run} holds no tile instance u_tileN")
            tile, top_at_tile = max(at_tiles.items(), key=lambda item: item[1])
            local = tile_worst + top_at_tile
            bound = tile_worst + worst_by_rail[net]
            for label, value in ((f"at {tile}, top {1000 * top_at_tile:.2f} mV + tile {1000 * tile_worst:.2f} mV", local),
                                 (f"worst of each level, top {1000 * worst_by_rail[net]:.2f} mV + tile "
                                  f"{1000 * tile_worst:.2f} mV", bound)):
                pct = 100 * value / options.supply
                lines.append(f"  {net} {label}: {1000 * value:.2f} mV, {pct:.2f}% "
                             f"({VIRUS_MARGIN * pct:.2f}% at {VIRUS_MARGIN:g} times)")
                if pct > total_pct:
                    misses.append(f"{net} sum {pct:.2f}% over {total_pct:g}%")

    verdict = "fail" if misses else "pass"
    lines.append(f"ir_hotspots: {len(misses)} misses: {verdict}")
    lines.extend(f"  {miss}" for miss in misses)
    text = "\n".join(lines)
    print(text)
    if options.report:
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
