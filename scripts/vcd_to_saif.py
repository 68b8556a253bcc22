#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vcd_to_saif.py  Switching activity of a VCD window as SAIF
# ------------------------------------------------------------------------------
"""Write the switching activity of one or more scopes of a VCD as SAIF files.

Usage: vcd_to_saif.py VCD --from-ns T --to-ns T --scope PATH OUT [--scope PATH OUT ...]

PATH is a dotted instance path in the VCD, such as tb_jlte.dut. Each SAIF
keeps the instance hierarchy from the VCD's root down to its scope, so a
power tool reads it with the scope tb_jlte/dut. Every net below the scope
gets T0, T1, TX and TC over the window. A net counts one value for each
time step, the last one written, so that zero-delay steps within one
instant make no toggle.
"""

import argparse
import re
import sys

PROGRAM = "scripts/vcd_to_saif.py"

# Nets inside the cell models (yosys names such as _03_) carry nothing that
# a power tool can read, since only a cell's pins are annotated.
MODEL_NET = re.compile(r"^_\d+_$")

TRACKED_TYPES = {"wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"}


class Scope:
    def __init__(self, name, parent):
        self.name = name
        self.parent = parent
        self.children = []
        self.nets = []  # (name, base index, width, msb, lsb)

    def path(self):
        names = []
        scope = self
        while scope is not None:
            names.append(scope.name)
            scope = scope.parent
        return ".".join(reversed(names))


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--scope", nargs=2, action="append", metavar=("PATH", "OUT"), required=True)
    return parser.parse_args()


TIMESCALE_UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


def read_header(stream, wanted):
    """Scopes and nets of the header; returns the root scopes, the
    timescale in fs and the map of id codes to (base index, width)."""
    roots = []
    scope = None
    codes = {}
    count = 0
    timescale_fs = None
    pending = ""
    for line in stream:
        pending += line
        if "$end" not in line:
            continue
        words = pending.split()
        pending = ""
        if not words:
            continue
        keyword = words[0]
        if keyword == "$enddefinitions":
            break
        if keyword == "$timescale":
            text = "".join(words[1:-1])
            match = re.match(r"(\d+)\s*([a-z]+)", text)
            timescale_fs = int(match.group(1)) * TIMESCALE_UNITS[match.group(2)]
        elif keyword == "$scope":
            child = Scope(words[2], scope)
            if scope is None:
                roots.append(child)
            else:
                scope.children.append(child)
            scope = child
        elif keyword == "$upscope":
            scope = scope.parent
        elif keyword == "$var":
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            if kind not in TRACKED_TYPES or not within(scope, wanted):
                continue
            msb, lsb = None, None
            if len(words) > 6 and words[5].startswith("["):
                match = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                msb = int(match.group(1))
                lsb = int(match.group(2)) if match.group(2) is not None else msb
            if code not in codes:
                codes[code] = (count, width)
                count += width
            scope.nets.append((name, codes[code][0], width, msb, lsb))
    if timescale_fs is None:
        sys.exit("vcd_to_saif: no $timescale in the VCD")
    return roots, timescale_fs, codes, count


def within(scope, wanted):
    """True where the scope lies inside one of the wanted paths."""
    if scope is None:
        return False
    path = scope.path()
    return any(path == prefix or path.startswith(prefix + ".") for prefix in wanted)


def find(roots, path):
    names = path.split(".")
    candidates = roots
    found = None
    for name in names:
        found = next((scope for scope in candidates if scope.name == name), None)
        if found is None:
            return None
        candidates = found.children
    return found


# Bit brackets are escaped. Dots and dollars of flattened register names
# stay as they are, since OpenSTA's reader matches an escaped dot to no
# instance.
def escape(name):
    if re.search(r"[\s()/\\]", name):
        sys.exit(f"vcd_to_saif: the name '{name}' cannot be written to SAIF")
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    arguments = parse_arguments()
    wanted = [path for path, _ in arguments.scope]

    with open(arguments.vcd, "r", buffering=1 << 24) as stream:
        roots, timescale_fs, codes, count = read_header(stream, wanted)
        for path in wanted:
            if find(roots, path) is None:
                sys.exit(f"vcd_to_saif: scope {path} is not in {arguments.vcd}")

        start = round(arguments.from_ns * 1e6 / timescale_fs)
        end = round(arguments.to_ns * 1e6 / timescale_fs)
        if end <= start:
            sys.exit("vcd_to_saif: the window is empty")

        # Per bit: value (0, 1, 2 for x or z), time since it holds, time high,
        # time unknown and toggles inside the window.
        value = bytearray([2]) * count
        since = [start] * count
        high = [0] * count
        unknown = [0] * count
        toggles = [0] * count

        # Changes of the current time step, applied when time moves on
        step = {}
        now = 0

        def settle(time):
            clipped = min(max(time, start), end)
            counted = start < time <= end
            for index, new in step.items():
                old = value[index]
                if old == new:
                    continue
                held = clipped - since[index]
                if old == 1:
                    high[index] += held
                elif old == 2:
                    unknown[index] += held
                if counted and old != 2 and new != 2:
                    toggles[index] += 1
                value[index] = new
                since[index] = clipped
            step.clear()

        levels = {"0": 0, "1": 1}
        for line in stream:
            head = line[0]
            if head == "#":
                settle(now)
                now = int(line[1:])
                if now > end:
                    break
            elif head in "01xXzZ":
                entry = codes.get(line[1:].rstrip("\n"))
                if entry is not None:
                    step[entry[0]] = levels.get(head, 2)
            elif head in "bB":
                bits, code = line[1:].split()
                entry = codes.get(code)
                if entry is None:
                    continue
                base, width = entry
                if len(bits) < width:
                    fill = bits[0] if bits[0] in "xXzZ" else "0"
                    bits = fill * (width - len(bits)) + bits
                bits = bits[-width:]
                for offset, bit in enumerate(reversed(bits)):
                    step[base + offset] = levels.get(bit, 2)
            elif head in "rR$":
                continue
        settle(now)
        for index in range(count):
            held = end - since[index]
            if held > 0:
                if value[index] == 1:
                    high[index] += held
                elif value[index] == 2:
                    unknown[index] += held
                since[index] = end

    duration = end - start
    unit = {v: k for k, v in TIMESCALE_UNITS.items()}.get(timescale_fs)
    timescale = f"1 {unit}" if unit else f"{int(timescale_fs)} fs"

    for path, out in arguments.scope:
        scope = find(roots, path)
        with open(out, "w", buffering=1 << 24) as saif:
            saif.write("(SAIFILE\n")
            saif.write('(SAIFVERSION "2.0")\n')
            saif.write('(DIRECTION "backward")\n')
            saif.write(f'(DESIGN "{scope.name}")\n')
            saif.write(f'(PROGRAM_NAME "{PROGRAM}")\n')
            saif.write("(DIVIDER / )\n")
            saif.write(f"(TIMESCALE {timescale})\n")
            saif.write(f"(DURATION {duration})\n")
            chain = []
            outer = scope.parent
            while outer is not None:
                chain.append(outer)
                outer = outer.parent
            for depth, outer in enumerate(reversed(chain)):
                saif.write("  " * depth + f"(INSTANCE {escape(outer.name)}\n")
            write_scope(saif, scope, len(chain), high, unknown, toggles, duration)
            for depth in reversed(range(len(chain))):
                saif.write("  " * depth + ")\n")
            saif.write(")\n")
        print(f"vcd_to_saif: {out}: scope {path}, {arguments.from_ns:g} to {arguments.to_ns:g} ns")


def write_scope(saif, scope, depth, high, unknown, toggles, duration):
    indent = "  " * depth
    saif.write(f"{indent}(INSTANCE {escape(scope.name)}\n")
    leaf = not scope.children
    nets = [net for net in scope.nets if not (leaf and MODEL_NET.match(net[0]))]
    if nets:
        saif.write(f"{indent}  (NET\n")
        for name, base, width, msb, lsb in nets:
            if width == 1 and msb is None:
                bits = [(name, base)]
            else:
                if msb is None:
                    msb, lsb = width - 1, 0
                step = -1 if msb >= lsb else 1
                bits = [(f"{name}[{msb + step * offset}]", base + width - 1 - offset) for offset in range(width)]
            for bit_name, index in bits:
                t1 = high[index]
                tx = unknown[index]
                t0 = duration - t1 - tx
                saif.write(f"{indent}    ({escape(bit_name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {toggles[index]}) (IG 0))\n")
        saif.write(f"{indent}  )\n")
    for child in scope.children:
        write_scope(saif, child, depth + 1, high, unknown, toggles, duration)
    saif.write(f"{indent})\n")


if __name__ == "__main__":
    main()
