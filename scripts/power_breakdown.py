#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py  Own power, cells and hold buffers of a level
# ------------------------------------------------------------------------------
"""Usage: power_breakdown.py RUN NETLIST [--text] [--rows N]

RUN is the sign-off folder of one level (report.json and power/instances.tsv),
NETLIST the final Verilog netlist of the same layout. Own cells are the kit
cells of instances.tsv without taps, fill and decaps, and own power is
power_mw - macro_power_mw of report.json.

Hold buffers are the own cells whose names start with "hold". Each is traced
back through hold buffers to the first other driver (its source) and forward
through hold buffers to every other pin or port reached (its ends), and is
counted in exactly one class, the first that applies:

  port        the source is an input port, or an end is an output port
  scan        every end is a flip-flop scan input (SI) or a tile scan_in pin
  functional  every end is a data pin of a register, clock gate, SRAM or
              tile (D, ENA, reset pins and every macro pin but scan_in)
  both        every end is of one of the two kinds above and both kinds
              are present, as where one buffer's net fans out to an SI pin
              and a D pin
  other       an end is a clock pin, a scan enable or a logic gate input,
              whatever the other ends are

A chain from an input port counts as port even where it ends at the port's
input buffer or at a scan input. Fill and tap cells need not be in NETLIST.

The run fails, printing no table, when an input is missing, a line or
statement cannot be read, a figure is absent, the netlist and instances.tsv
disagree, or a total differs from own power by more than 0.5%."""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "internal_power_mw", "switching_power_mw",
           "leakage_power_mw", "placed_cells", "cell_area_um2"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_PCT = 0.5

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_NAME = re.compile(r"^hold")

# Pin roles at the end of a hold chain
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SI"}
ENABLE_PINS = {"SE"}
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_SCAN_PINS = re.compile(r"^scan_in$")
MACRO_CLOCK_PINS = re.compile(r"^(clk|clk_i|tck)$")

CLASSES = ["port", "scan", "functional", "both", "other"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]")


class Fault(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Fault(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Fault(f"{where}: '{text}' is not a finite number")
    return value


# ==============================================================================
# Sign-off run
# ==============================================================================
def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        raise Fault(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Fault(f"{path} cannot be read: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Fault(f"{path} holds no figures")
    values = {}
    for name in FIGURES:
        if name not in figures or figures[name] is None:
            raise Fault(f"{path} has no figure {name}")
        values[name] = number(str(figures[name]), f"{path} {name}")
    values["name"] = report.get("name", run.name)
    values["verdict"] = report.get("verdict", "unknown")
    return values


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise Fault(f"{path} is missing")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Fault(f"{path}:1: header is not {' '.join(HEADER)}")
        for line_number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != len(HEADER):
                raise Fault(f"{where}: {len(fields)} fields, expected {len(HEADER)}")
            name, cell = fields[0], fields[1]
            power = [number(text, where) * 1e3 for text in fields[2:]]
            if name in rows:
                raise Fault(f"{where}: instance {name} appears twice")
            if abs(power[0] + power[1] + power[2] - power[3]) > 1e-9 + 1e-6 * abs(power[3]):
                raise Fault(f"{where}: total is not internal + switching + leakage")
            rows[name] = (cell, power)
    if not rows:
        raise Fault(f"{path} holds no instance")
    return rows


# ==============================================================================
# Netlist
# ==============================================================================
class Netlist:
    def __init__(self, path):
        if not path.is_file():
            raise Fault(f"{path} is missing")
        self.path = path
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.text = text
        self.tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]
        self.check_coverage(text)
        self.position = 0
        self.read_module()

    def check_coverage(self, text):
        covered = TOKEN.sub("", text)
        stray = re.search(r"\S", covered)
        if stray:
            raise Fault(f"{self.path}: cannot read the character '{stray.group(0)}'")

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def error(self, message):
        if self.position < len(self.tokens):
            offset = self.tokens[self.position][1]
            return Fault(f"{self.path}:{self.line_of(offset)}: {message}")
        return Fault(f"{self.path}: {message} at the end of the file")

    def peek(self):
        if self.position >= len(self.tokens):
            raise self.error("unexpected end")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise self.error(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise self.error(f"expected a name, found '{token}'")
        return token

    def read_module(self):
        self.take("module")
        self.identifier()
        self.take("(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.read_declaration()
            elif word in ("assign", "module"):
                raise self.error(f"'{word}' is not read; the netlist must be one flat module")
            else:
                self.read_instance()
        self.take("endmodule")
        if self.position != len(self.tokens):
            raise self.error("text after endmodule")
        if not self.masters:
            raise Fault(f"{self.path} holds no instance")

    def read_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return range(min(high, low), max(high, low) + 1)

    def read_declaration(self):
        kind = self.take()
        bits = self.read_range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if kind == "input":
                self.inputs.update(names)
            elif kind == "output":
                self.outputs.update(names)
            elif kind == "inout":
                raise self.error(f"inout port {name} is not read")
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def read_net(self):
        token = self.peek()
        if "'" in token:
            self.take()
            return None
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            bit = self.take()
            if not bit.isdigit():
                raise self.error(f"bit select '{bit}' is not read")
            self.take("]")
            name = f"{name}[{bit}]"
        return name

    def read_expression(self):
        if self.peek() == "{":
            self.take()
            nets = [self.read_net()]
            while self.peek() == ",":
                self.take()
                nets.append(self.read_net())
            self.take("}")
            return nets
        return [self.read_net()]

    def read_instance(self):
        master = self.identifier()
        name = self.identifier()
        if name in self.masters:
            raise self.error(f"instance {name} appears twice")
        self.take("(")
        pins = []
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            nets = [] if self.peek() == ")" else self.read_expression()
            self.take(")")
            width = len(nets)
            for index, net in enumerate(nets):
                # Concatenations list the most significant bit first.
                bit_pin = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                if net is not None:
                    pins.append((bit_pin, net))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.masters[name] = master
        if not PHYSICAL.match(master):
            self.pins[name] = pins


# ==============================================================================
# Hold buffers
# ==============================================================================
def end_role(netlist, instance, pin):
    """scan, functional or other, for a pin that a hold chain drives."""
    master = netlist.masters[instance]
    base = pin.split("[")[0]
    if not KIT_CELL.match(master):
        if MACRO_SCAN_PINS.match(base):
            return "scan"
        if MACRO_CLOCK_PINS.match(base):
            return "other"
        return "functional"
    cell_pins = {name for name, _ in netlist.pins[instance]}
    if not cell_pins & CLOCK_PINS:
        return "other"
    if base in SCAN_PINS:
        return "scan"
    if base in CLOCK_PINS or base in ENABLE_PINS:
        return "other"
    return "functional"


def classify_holds(netlist, holds):
    loads = defaultdict(list)
    hold_input = {}
    hold_output = {}
    driven_by_hold = {}
    for name in holds:
        pins = dict(netlist.pins[name])
        if set(pins) != {"A", "Y"}:
            raise Fault(f"hold buffer {name} ({netlist.masters[name]}) has pins "
                        f"{' '.join(sorted(pins))}, not A and Y")
        hold_input[name] = pins["A"]
        hold_output[name] = pins["Y"]
        if pins["Y"] in driven_by_hold:
            raise Fault(f"net {pins['Y']} is driven by {name} and {driven_by_hold[pins['Y']]}")
        driven_by_hold[pins["Y"]] = name
    watched = set(hold_input.values()) | set(hold_output.values())
    for instance, pins in netlist.pins.items():
        for pin, net in pins:
            if net in watched:
                loads[net].append((instance, pin))

    def source_is_port(name):
        seen = set()
        while True:
            net = hold_input[name]
            if net in netlist.inputs:
                return True
            if net not in driven_by_hold:
                return False
            name = driven_by_hold[net]
            if name in seen:
                raise Fault(f"hold buffers form a loop at {name}")
            seen.add(name)

    ends_cache = {}

    def ends(name, depth=0):
        if name in ends_cache:
            return ends_cache[name]
        if depth > len(holds):
            raise Fault(f"hold buffers form a loop at {name}")
        found = set()
        net = hold_output[name]
        if net in netlist.outputs:
            found.add(("port", None))
        for instance, pin in loads[net]:
            if instance == name:
                continue
            if instance in hold_input and pin == "A":
                found |= ends(instance, depth + 1)
            elif pin.split("[")[0] in KIT_OUTPUTS and KIT_CELL.match(netlist.masters[instance]):
                raise Fault(f"net {net} of {name} is also driven by {instance}/{pin}")
            else:
                found.add((end_role(netlist, instance, pin), f"{instance}/{pin}"))
        if not found:
            raise Fault(f"hold buffer {name} drives nothing")
        ends_cache[name] = found
        return found

    classes = {}
    for name in holds:
        roles = {role for role, _ in ends(name)}
        if source_is_port(name) or "port" in roles:
            classes[name] = "port"
        elif "other" in roles:
            classes[name] = "other"
        elif roles == {"scan"}:
            classes[name] = "scan"
        elif roles == {"functional"}:
            classes[name] = "functional"
        else:
            classes[name] = "both"
    heads = [name for name in holds if hold_input[name] not in driven_by_hold]
    return classes, heads


# ==============================================================================
# Grouping
# ==============================================================================
def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if re.fullmatch(r"_\d+_", name):
        return "_*_"
    prefix = re.match(r"\D*", name).group(0)
    return f"{prefix}*"


def split_master(master):
    match = KIT_CELL.match(master)
    return match.group(1), match.group(2)


class Sum:
    def __init__(self):
        self.count = 0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, power):
        self.count += 1
        self.power = [total + value for total, value in zip(self.power, power)]


# ==============================================================================
# Tables
# ==============================================================================
def table(title, header, rows, text_mode, align=None):
    align = align or ["<"] + [">"] * (len(header) - 1)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    widths = [max(width, 1) for width in widths]

    def line(row):
        cells = [f"{str(value):{side}{width}}" for value, side, width in zip(row, align, widths)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    if text_mode:
        body = [title, line(header), "  ".join("-" * width for width in widths)]
        body += [line(row) for row in rows]
        return "\n".join(body) + "\n"
    body = [f".. table:: {title}", "", "   " + rule, "   " + line(header), "   " + rule]
    body += ["   " + line(row) for row in rows]
    body += ["   " + rule]
    return "\n".join(body) + "\n"


def mw(value):
    return f"{value:.3f}"


def breakdown_rows(sums, own_power, rows_shown, label_columns):
    ordered = sorted(sums.items(), key=lambda item: (-item[1].power[3], item[0]))
    rows = []
    rest = Sum()
    for index, (key, total) in enumerate(ordered):
        if index < rows_shown:
            labels = list(key) if isinstance(key, tuple) else [key]
            rows.append(labels + [f"{total.count:,}", mw(total.power[3]), mw(total.power[0]),
                                  mw(total.power[1]), mw(total.power[2]),
                                  f"{100.0 * total.power[3] / own_power:.1f}"])
        else:
            rest.count += total.count
            rest.power = [a + b for a, b in zip(rest.power, total.power)]
    blank = [""] * (label_columns - 1)
    if rest.count:
        rows.append([f"{len(ordered) - rows_shown} others"] + blank +
                    [f"{rest.count:,}", mw(rest.power[3]), mw(rest.power[0]), mw(rest.power[1]),
                     mw(rest.power[2]), f"{100.0 * rest.power[3] / own_power:.1f}"])
    grand = Sum()
    for total in sums.values():
        grand.count += total.count
        grand.power = [a + b for a, b in zip(grand.power, total.power)]
    rows.append(["total"] + blank + [f"{grand.count:,}", mw(grand.power[3]), mw(grand.power[0]),
                                     mw(grand.power[1]), mw(grand.power[2]),
                                     f"{100.0 * grand.power[3] / own_power:.1f}"])
    return rows, grand


def check_total(label, value, own_power):
    difference = 100.0 * abs(value - own_power) / own_power
    if difference > TOLERANCE_PCT:
        raise Fault(f"{label} {value:.4f} mW differs from own power {own_power:.4f} mW "
                    f"by {difference:.2f}% (more than {TOLERANCE_PCT}%)")


# ==============================================================================
# Main
# ==============================================================================
def breakdown(options):
    figures = read_figures(options.run)
    instances = read_instances(options.run)
    netlist = Netlist(options.netlist)

    own_power = figures["power_mw"] - figures["macro_power_mw"]
    if own_power <= 0:
        raise Fault(f"own power {own_power:.4f} mW is not positive")

    # Own cells, cross-checked with the netlist
    # Fill and tap cells are left out of the check, since some netlists are
    # written without physical cells.
    own = {}
    macro_library = 0.0
    for name, (cell, power) in instances.items():
        if PHYSICAL.match(cell):
            continue
        if name not in netlist.masters:
            raise Fault(f"{name} of instances.tsv is not in {options.netlist}")
        if netlist.masters[name] != cell:
            raise Fault(f"{name} is {cell} in instances.tsv but {netlist.masters[name]} in the netlist")
        if KIT_CELL.match(cell):
            own[name] = (cell, power)
        else:
            macro_library += power[3]
    missing = [name for name, master in netlist.masters.items()
               if name not in instances and not PHYSICAL.match(master)]
    if missing:
        raise Fault(f"{len(missing)} netlist instances are not in instances.tsv, first {missing[0]}")
    if len(own) != int(figures["placed_cells"]):
        raise Fault(f"{len(own)} own cells in instances.tsv, but placed_cells is "
                    f"{int(figures['placed_cells'])}")

    # Power groups
    groups = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    check_total("clock + sequential + combinational", groups, own_power)
    own_sum = Sum()
    for cell, power in own.values():
        own_sum.add(power)
    check_total("sum of own cells in instances.tsv", own_sum.power[3], own_power)
    library_sum = own_sum.power[0] + own_sum.power[1] + own_sum.power[2] + macro_library
    report_sum = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    if abs(library_sum - report_sum) > TOLERANCE_PCT / 100.0 * report_sum:
        raise Fault(f"internal + switching + leakage {report_sum:.4f} mW differs from "
                    f"instances.tsv {library_sum:.4f} mW")

    output = []
    name = figures["name"]
    output.append(table(
        f"Power groups of {name} (report.json)", ["group", "mW", "share of own %"],
        [["clock", mw(figures["clock_power_mw"]), f"{100 * figures['clock_power_mw'] / own_power:.1f}"],
         ["sequential", mw(figures["sequential_power_mw"]), f"{100 * figures['sequential_power_mw'] / own_power:.1f}"],
         ["combinational", mw(figures["combinational_power_mw"]), f"{100 * figures['combinational_power_mw'] / own_power:.1f}"],
         ["own (power - macro)", mw(own_power), "100.0"],
         ["macro", mw(figures["macro_power_mw"]), ""],
         ["total (power_mw)", mw(figures["power_mw"]), ""]],
        options.text))
    added = figures["macro_power_mw"] - macro_library
    output.append(table(
        f"Internal, switching and leakage power of {name}", ["part", "internal", "switching", "leakage", "total"],
        [["report.json, own cells and macro models", mw(figures["internal_power_mw"]),
          mw(figures["switching_power_mw"]), mw(figures["leakage_power_mw"]), mw(report_sum)],
         ["own cells (instances.tsv)", mw(own_sum.power[0]), mw(own_sum.power[1]),
          mw(own_sum.power[2]), mw(own_sum.power[3])],
         ["macro models (instances.tsv)", "", "", "", mw(macro_library)],
         ["macro power added by the configuration", "", "", "", mw(added)]],
        options.text))

    # Cells
    flavours = Counter(split_master(cell)[1] for cell, _ in own.values())
    cells = len(own)
    output.append(table(
        f"Own cells of {name}", ["figure", "value"],
        [["cells placed (placed_cells)", f"{cells:,}"],
         ["cell area (cell_area_um2)", f"{figures['cell_area_um2']:,.1f} um2"],
         ["RVT cells", f"{flavours['R']:,} ({100.0 * flavours['R'] / cells:.1f}%)"],
         ["LVT cells", f"{flavours['L']:,} ({100.0 * flavours['L'] / cells:.1f}%)"],
         ["SLVT cells", f"{flavours['SL']:,} ({100.0 * flavours['SL'] / cells:.1f}%)"]],
        options.text))

    # Hold buffers
    holds = [instance for instance in own if HOLD_NAME.match(instance)]
    classes, heads = classify_holds(netlist, holds) if holds else ({}, [])
    by_class = {kind: Sum() for kind in CLASSES}
    by_type = defaultdict(Sum)
    for instance in holds:
        cell, power = own[instance]
        by_class[classes[instance]].add(power)
        by_type[cell].add(power)
    hold_total = Sum()
    for kind in CLASSES:
        hold_total.count += by_class[kind].count
        hold_total.power = [a + b for a, b in zip(hold_total.power, by_class[kind].power)]
    rows = [[kind, f"{by_class[kind].count:,}", mw(by_class[kind].power[3])] for kind in CLASSES]
    rows.append(["total", f"{hold_total.count:,}", mw(hold_total.power[3])])
    output.append(table(f"Hold buffers of {name} by class ({len(heads):,} chains)",
                        ["class", "buffers", "mW"], rows, options.text))
    rows = [[cell, f"{total.count:,}", mw(total.power[3])]
            for cell, total in sorted(by_type.items(), key=lambda item: (-item[1].count, item[0]))]
    rows.append(["total", f"{hold_total.count:,}", mw(hold_total.power[3])])
    output.append(table(f"Hold buffers of {name} by cell", ["cell", "buffers", "mW"], rows, options.text))

    # Units and cell types
    units = defaultdict(Sum)
    types = defaultdict(Sum)
    for instance, (cell, power) in own.items():
        units[unit_of(instance)].add(power)
        types[split_master(cell)].add(power)
    power_header = ["cells", "total mW", "internal", "switching", "leakage", "share %"]
    rows, grand = breakdown_rows(units, own_power, options.rows, 1)
    check_total("sum over units", grand.power[3], own_power)
    output.append(table(f"Own power of {name} by unit", ["unit"] + power_header, rows, options.text))
    rows, grand = breakdown_rows(types, own_power, options.rows, 2)
    check_total("sum over cell types", grand.power[3], own_power)
    output.append(table(f"Own power of {name} by cell type and threshold voltage",
                        ["cell", "Vt"] + power_header, rows, options.text,
                        align=["<", "<"] + [">"] * len(power_header)))

    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n", 1)[1],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", type=Path, help="sign-off folder of the level")
    parser.add_argument("netlist", type=Path, help="final Verilog netlist of the level")
    parser.add_argument("--text", action="store_true", help="plain text instead of reStructuredText")
    parser.add_argument("--rows", type=int, default=25, help="rows of the unit and cell tables")
    options = parser.parse_args()
    try:
        text = breakdown(options)
    except Fault as fault:
        print(f"power_breakdown: FAIL: {fault}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
