#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vt_share.py  Threshold-voltage share of a layout at every stage
# ------------------------------------------------------------------------------
"""Usage: vt_share.py BUILD [--limit PCT] [--report FILE]

Counts the kit cells of each stage netlist in BUILD by threshold voltage,
without taps, fill and decaps, and fails when a stage netlist is missing,
holds no kit cell, or has an SLVT share over the limit (25% by default)."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STAGES = ["1_synth", "2_floorplan", "3_place", "4_cts", "5_grt", "6_route", "7_final"]
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(netlist):
    flavours = Counter()
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if match and not PHYSICAL.match(match.group(1)):
            flavours[match.group(2)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--report", type=Path)
    options = parser.parse_args()

    lines = [f"{'stage':<12} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}"]
    faults = []
    for stage in STAGES:
        netlist = options.build / f"{stage}.v"
        if not netlist.is_file():
            faults.append(f"{netlist} is missing")
            continue
        flavours = count(netlist)
        cells = sum(flavours.values())
        if cells == 0:
            faults.append(f"{netlist} holds no kit cell")
            continue
        share = 100.0 * flavours["SL"] / cells
        lines.append(f"{stage:<12} {cells:>7} {flavours['R']:>7} {flavours['L']:>7} "
                     f"{flavours['SL']:>7} {share:>7.2f}")
        if share > options.limit:
            faults.append(f"{stage}: SLVT share {share:.2f}% is over {options.limit:.0f}%")

    text = "\n".join(lines + [f"MISS {fault}" for fault in faults]) + "\n"
    if options.report:
        options.report.write_text(text)
    sys.stdout.write(text)
    if faults:
        print(f"vt_share: {len(faults)} misses")
        return 1
    print("vt_share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
