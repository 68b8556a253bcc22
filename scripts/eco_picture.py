#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_picture.py  Where a functional ECO placed its cells
# ------------------------------------------------------------------------------
# Usage: eco_picture.py --release DEF --eco DEF --lef LEF... --png FILE
#                       [--title TEXT] [--scale PX_PER_UM]
#
# Draws the ECO layout's placed cells in grey, the cells that the ECO added
# as red marks and the release cells that it removed as blue marks, so that
# the ECO's footprint shows at a glance. Fill, tap and end cap cells are left
# out. Cells are matched by instance name between the two DEFs. The file
# says in a PNG text chunk that this script made it.
import argparse
import re
import sys

try:
    from PIL import Image, ImageDraw, PngImagePlugin
except ModuleNotFoundError:
    sys.exit("eco_picture: this Python lacks the module 'PIL' "
             "(Debian package python3-pil); see the README's build section")

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_lef_sizes(paths):
    """Width and height in um of every macro in the LEFs."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        sys.exit("eco_picture: no MACRO with a SIZE in the LEFs")
    return sizes


def read_def(path):
    """Units, die area and placed components {name: (master, x, y, orient)}."""
    units = None
    die = None
    cells = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
    if units is None or die is None or not cells:
        sys.exit(f"eco_picture: {path} lacks UNITS, DIEAREA or placed COMPONENTS")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--scale", type=float, default=4.0)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, die, eco_cells = read_def(args.eco)
    _, _, release_cells = read_def(args.release)

    def logic(cells):
        return {name: cell for name, cell in cells.items() if not PHYSICAL.match(cell[0])}

    eco_logic = logic(eco_cells)
    release_logic = logic(release_cells)
    added = sorted(set(eco_logic) - set(release_logic))
    removed = sorted(set(release_logic) - set(eco_logic))
    unknown = sorted({cell[0] for cell in eco_logic.values() if cell[0] not in sizes})
    if unknown:
        sys.exit(f"eco_picture: no LEF size for {', '.join(unknown[:5])}")

    scale = args.scale
    margin = 30
    width_um = (die[2] - die[0]) / units
    height_um = (die[3] - die[1]) / units
    width = int(width_um * scale) + 2 * margin
    height = int(height_um * scale) + 2 * margin + 20
    image = Image.new("RGB", (width, height), "white")
    draw = ImageDraw.Draw(image)

    def to_px(x_um, y_um):
        return margin + x_um * scale, margin + 20 + (height_um - y_um) * scale

    def box(cell):
        master, x, y, orient = cell
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = (x - die[0]) / units, (y - die[1]) / units
        left, top = to_px(x0, y0 + h)
        right, bottom = to_px(x0 + w, y0)
        return left, top, right, bottom

    draw.rectangle((*to_px(0, height_um), *to_px(width_um, 0)), outline="black")
    for name, cell in eco_logic.items():
        if name in added:
            continue
        big = sizes[cell[0]][0] > 5.0
        draw.rectangle(box(cell), fill=None if big else (200, 200, 200),
                       outline=(120, 120, 120) if big else None)

    def mark(cell, colour):
        left, top, right, bottom = box(cell)
        cx, cy = (left + right) / 2, (top + bottom) / 2
        draw.ellipse((cx - 4, cy - 4, cx + 4, cy + 4), outline=colour, width=2)
        draw.rectangle((left, top, right, bottom), fill=colour)

    for name in removed:
        mark(release_logic[name], (0, 70, 220))
    for name in added:
        mark(eco_logic[name], (220, 0, 0))

    caption = (f"{args.title}: {len(added)} cells added (red), {len(removed)} removed (blue), "
               f"{len(eco_logic)} placed instances with the macros")
    draw.text((margin, 6), caption, fill="black")

    info = PngImagePlugin.PngInfo()
    info.add_text("Comment", f"Generated by scripts/eco_picture.py from {args.release} and {args.eco}")
    image.save(args.png, pnginfo=info)
    print(f"eco_picture: {args.png}, {width} x {height} px, {len(added)} added, {len(removed)} removed")


if __name__ == "__main__":
    main()
