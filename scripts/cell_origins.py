#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_origins.py  Top layout cells by stage, kind and net class
# ------------------------------------------------------------------------------
"""Usage: cell_origins.py BUILD [--eco ECO] [--output FILE]

The top's own cells are followed by name from the synthesized netlist of
BUILD through its stage netlists, and with --eco through the ECO's. A
missing netlist, a statement that cannot be read, or an added cell whose
name and stage give no kind is an error."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["1_synth", "2_floorplan", "3_place", "4_cts", "5_grt", "6_route", "7_final"]
ECO_STAGES = ["6_route", "7_final"]

# Kit cells, and those that are not the partition's own
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SRAM_MASTER = re.compile(r"^fakeram")
TILE_MASTER = "jlte_tile"
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
REPEATER_MASTER = re.compile(r"^(BUF|INV|HB)")
KIT_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER_PINS = {"CLK", "SI", "SE"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# ==============================================================================
# Kinds
# ==============================================================================
KINDS = [
    ("synthesized",      "synthesized"),
    ("port",             "port buffers"),
    ("tie",              "tie cells"),
    ("placement",        "placement buffers"),
    ("electrical",       "electrical repair"),
    ("setup_buffer",     "setup buffers"),
    ("setup_logic",      "setup logic"),
    ("clock_tree",       "clock tree"),
    ("clock_script",     "script clock buffers"),
    ("hold",             "hold buffers"),
    ("eco_patch",        "ECO patch"),
    ("eco_shared",       "ECO shared buffers"),
]
KIND_LABEL = dict(KINDS)
CLOCK_KINDS = {"clock_tree", "clock_script"}

# Names that the router and the ECO script give new cells
NAME_KINDS = [
    (re.compile(r"^(input|output)\d+$"),                    "port"),
    (re.compile(r"^(clkbuf_.*|clkload\d+)$"),               "clock_tree"),
    (re.compile(r"^(sram_clock|divider_clock)\d*$"),        "clock_script"),
    (re.compile(r"^hold\d+$"),                              "hold"),
    (re.compile(r"^(max_length|load_slew|wire|max_cap)\d+$"), "electrical"),
    (re.compile(r"^(rebuffer|split)\d+$"),                  "setup_buffer"),
    (re.compile(r"^remap\d+$"),                             "setup_logic"),
    (re.compile(r"^eco_shared_\d+$"),                       "eco_shared"),
    (re.compile(r"^eco_\d+$"),                              "eco_patch"),
]

# ==============================================================================
# Net classes
# ==============================================================================
CLASSES = [
    ("fabric",    "fabric channels"),
    ("drain",     "drain and status"),
    ("broadcast", "broadcast"),
    ("sram",      "SRAM"),
    ("scan",      "scan and reset"),
    ("clock",     "clock"),
    ("other",     "other"),
]
CLASS_LABEL = dict(CLASSES)

# A buffer that serves ends of several classes counts in the first of them.
CLASS_ORDER = ["sram", "fabric", "drain", "broadcast", "scan", "other"]

TILE_PINS = {
    "freq_valid": "fabric", "freq_ready": "fabric", "freq_data": "fabric",
    "frsp_valid": "fabric", "frsp_ready": "fabric", "frsp_data": "fabric",
    "drn_req": "drain", "drn_index": "drain", "drn_valid": "drain", "drn_data": "drain",
    "sts_busy": "drain", "sts_forbidden": "drain", "sts_dropped": "drain",
    "sts_iteration": "drain",
    "cfg_valid": "broadcast", "cfg_all": "broadcast", "cfg_tile": "broadcast",
    "cfg_addr": "broadcast", "cfg_data": "broadcast",
    "scan_in": "scan", "scan_out": "scan", "scan_en": "scan", "test_mode": "scan",
    "rst_n": "scan",
    "clk": "clock",
    "tile_id": "other",
}
TILE_OUTPUTS = {"freq_valid", "freq_data", "frsp_ready", "drn_valid", "drn_data",
                "sts_busy", "sts_forbidden", "sts_dropped", "sts_iteration", "scan_out"}
SRAM_OUTPUTS = {"rd_out"}

PORT_CLASSES = [
    (re.compile(r"^fab_"),                                           "fabric"),
    (re.compile(r"^(scan_in|scan_out|scan_en|test_mode|rst_n|arst_n|trst_n)$"), "scan"),
    (re.compile(r"^(clk|tck)$"),                                     "clock"),
]

# Cells of the spine stages and other units, by instance name
CELL_CLASSES = [
    (re.compile(r"^u_attach\d+\.(u_request\.|response\[|frsp_valid)"),          "fabric"),
    (re.compile(r"^u_attach\d+\.(drn_|spine_drn_|spine_busy|spine_forbidden)"),  "drain"),
    (re.compile(r"^u_attach\d+\.cfg_"),                                         "broadcast"),
    (re.compile(r"^u_fabport\d+\."),                                            "fabric"),
    (re.compile(r"^u_histogram\.drn_"),                                         "drain"),
    (re.compile(r"^u_broadcast\."),                                             "broadcast"),
    (re.compile(r"^u_sram\d+\."),                                               "sram"),
    (re.compile(r"^u_reset\."),                                                 "scan"),
    (re.compile(r"^u_clkdiv\.u_aclk_mux$"),                                     "clock"),
]
SCAN_SOURCES = {"scan_in", "scan_en", "test_mode", "rst_n", "arst_n", "trst_n"}
FABRIC_WIDTHS = {"fab_req_data": 128, "fab_rsp_data": 72}
CONE_DEPTH = 64


def fail(message):
    sys.exit(f"cell_origins: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ==============================================================================
# Netlist
# ==============================================================================
class Netlist:
    def __init__(self, path, pins=True):
        # Pins are read only where nets are followed, since the final
        # netlist holds some 800,000 fill cells.
        self.path = path
        self.masters = {}
        self.pins = {}
        self.ports = {}
        if not path.is_file():
            fail(f"{path} is missing")
        text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s", text, flags=re.M)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, expected 1")
        for statement in text.split(";"):
            self.read_statement(statement, pins)
        if not self.masters:
            fail(f"{path} holds no instances")

    def read_statement(self, statement, pins):
        head = statement.split(None, 2)
        if not head:
            return
        word = head[0]
        if word == "endmodule":
            if len(head) > 1:
                fail(f"{self.path}: text after endmodule: {statement.strip()[:60]}")
            return
        if word == "module":
            return
        if word in ("input", "output", "inout"):
            self.read_ports(word, statement)
            return
        if word in ("wire", "assign", "reg", "supply0", "supply1"):
            if word == "assign":
                fail(f"{self.path}: assign statements are not read: {statement.strip()[:60]}")
            return
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            fail(f"{self.path}: cannot read the statement '{statement.strip()[:80]}'")
        master, name = match.group(1), plain(match.group(2))
        if name in self.masters:
            fail(f"{self.path}: instance {name} appears twice")
        self.masters[name] = master
        if pins and not PHYSICAL.match(master):
            self.pins[name] = self.read_pins(statement[match.end():], name)

    def read_ports(self, direction, statement):
        match = re.match(r"\s*\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        if not match:
            fail(f"{self.path}: cannot read the port declaration '{statement.strip()[:60]}'")
        names = [plain(name.strip()) for name in match.group(3).split(",")]
        for name in names:
            if match.group(1) is None:
                self.ports[name] = direction
            else:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def read_pins(self, text, name):
        """Pin name to the nets of its bits, most significant bit first."""
        pins = {}
        connection = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")
        if not re.fullmatch(r"[\s,]*\)\s*", connection.sub("", text)):
            fail(f"{self.path}: cannot read the connections of {name}")
        for pin, expression in connection.findall(text):
            tokens = [token for token in TOKEN.findall(expression) if token not in "{},"]
            nets = []
            for token in tokens:
                if re.match(r"^\d+'", token):
                    nets.append(None)
                elif re.match(r"^(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)$", token):
                    nets.append(plain(token))
                else:
                    fail(f"{self.path}: cannot read the connection of {name}/{pin}: '{expression.strip()[:60]}'")
            pins[pin] = nets
        return pins

    def own_cells(self):
        return {name: master for name, master in self.masters.items()
                if KIT_CELL.search(master) and not PHYSICAL.match(master)}


# ==============================================================================
# Stages and kinds
# ==============================================================================
def number_of(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else None


def kind_of(name, master, stage, eco_registers):
    if TIE_MASTER.match(master):
        return "tie"
    for pattern, kind in NAME_KINDS:
        if pattern.match(name):
            return kind
    if stage.startswith("eco") and name in eco_registers:
        return "eco_patch"
    fail(f"{stage}: no kind for the added cell {name} ({master})")


def split_placement(added, kinds, passes):
    """The router numbers the cells that it adds in one sequence per session,
    and the placement stage adds, in this order, buffers in timing-driven
    placement, port buffers, more in the incremental placement, tie cells,
    then electrical and setup repair. Setup repair's buffers carry names of
    the same form as placement's, so their numbers against those of the port
    buffers and tie cells tell them apart."""
    ports = [number_of(name) for name in added if kinds[name] == "port"]
    ties = [number_of(name) for name in added if kinds[name] == "tie"]
    if not ports or not ties or None in ties:
        fail("3_place: without numbered port buffers and tie cells, placement's buffers "
             "cannot be told from setup repair's")
    for name in added:
        if kinds[name] not in ("setup_buffer", "setup_logic"):
            continue
        number = number_of(name)
        if number < min(ports) or max(ports) < number < min(ties):
            if kinds[name] != "setup_buffer":
                fail(f"3_place: rebuilt logic {name} numbered among placement's buffers")
            kinds[name] = "placement"
            passes[name] = "first" if number < min(ports) else "incremental"
        elif number > max(ties):
            continue
        else:
            fail(f"3_place: {name} is numbered among the port buffers or tie cells")


def follow_stages(build, eco):
    paths = [(stage, build / f"{stage}.v") for stage in STAGES]
    if eco:
        paths += [(f"eco {stage}", eco / f"{stage}.v") for stage in ECO_STAGES]
    for stage, path in paths:
        if not path.is_file():
            fail(f"{path} is missing")
    eco_registers = set()
    eco_synth = None
    if eco:
        eco_synth = Netlist(eco / "1_synth.v", pins=False).own_cells()
        eco_registers = {name for name in eco_synth if not re.match(r"^_\d+_$", name)}

    origin = {}
    kinds = {}
    passes = {}
    ledger = []
    previous = None
    last = None
    for stage, path in paths:
        last = Netlist(path, pins=(stage == paths[-1][0]))
        cells = last.own_cells()
        if previous is None:
            for name in cells:
                origin[name] = stage
                kinds[name] = "synthesized"
            ledger.append((stage, len(cells), 0, Counter(), 0, 0))
        else:
            added = [name for name in cells if name not in previous]
            removed = [name for name in previous if name not in cells]
            for name in added:
                origin[name] = stage
                kinds[name] = kind_of(name, cells[name], stage, eco_registers)
            if stage == "3_place":
                split_placement(added, kinds, passes)
            lost = Counter(origin[name] for name in removed)
            swapped = 0
            for name in cells:
                if name in previous and cells[name] != previous[name] \
                        and not re.match(r"^SDF", previous[name]) and re.match(r"^SDF", cells[name]):
                    swapped += 1
            resized = sum(1 for name in cells if name in previous and cells[name] != previous[name])
            ledger.append((stage, len(cells), len(added), lost, swapped, resized))
            for name in removed:
                del origin[name]
        previous = cells
    return previous, origin, kinds, passes, ledger, last, eco_synth


# ==============================================================================
# Net classes
# ==============================================================================
class Connectivity:
    """An end is a pin (cell, pin) or a port ("", port)."""

    def __init__(self, netlist, added):
        self.netlist = netlist
        self.added = added
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, pins in netlist.pins.items():
            master = netlist.masters[name]
            for pin, nets in pins.items():
                output = self.is_output(master, pin)
                for net in nets:
                    if net is not None:
                        (self.drivers if output else self.loads)[net].append((name, pin))
        for port, direction in netlist.ports.items():
            (self.drivers if direction == "input" else self.loads)[port].append(("", port))
        self.cones = {}

    def is_output(self, master, pin):
        if KIT_CELL.search(master):
            return pin in KIT_OUTPUTS
        if SRAM_MASTER.match(master):
            return pin in SRAM_OUTPUTS
        if master == TILE_MASTER:
            if pin not in TILE_PINS:
                fail(f"{self.netlist.path}: tile pin {pin} has no class")
            return pin in TILE_OUTPUTS
        fail(f"{self.netlist.path}: no pin directions for the block {master}")

    def repeater(self, name):
        return name in self.added and REPEATER_MASTER.match(self.netlist.masters[name])

    def output_nets(self, name):
        master = self.netlist.masters[name]
        return [net for pin, nets in self.netlist.pins[name].items()
                if self.is_output(master, pin) for net in nets if net is not None]

    def input_nets(self, name):
        """Nets of the data inputs: a register's clock and scan pins are left
        out, so that a new register is not taken for a clock cell."""
        master = self.netlist.masters[name]
        return [net for pin, nets in self.netlist.pins[name].items()
                if not self.is_output(master, pin) and pin not in REGISTER_PINS
                for net in nets if net is not None]

    def follow(self, nets, forward):
        """Original ends through added repeaters."""
        ends = []
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            found = self.loads.get(net, []) if forward else self.drivers.get(net, [])
            if not forward and not found:
                fail(f"{self.netlist.path}: net {net} has no driver")
            for end in found:
                if end[0] and self.repeater(end[0]):
                    nets.extend(self.output_nets(end[0]) if forward else self.input_nets(end[0]))
                else:
                    ends.append(end)
        return ends

    # ------------------------------------------------------------------------------
    # Labels of ends
    # ------------------------------------------------------------------------------
    # A label is a net class, with the channel of a fabric end.
    def end_label(self, end):
        """Label of one end, or None where the cell has no name."""
        name, pin = end
        if not name:
            match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", pin)
            base, bit = match.group(1), int(match.group(2) or 0)
            for pattern, net_class in PORT_CLASSES:
                if pattern.match(base):
                    if net_class == "fabric":
                        return ("fabric", bit // FABRIC_WIDTHS.get(base, 1))
                    return (net_class,)
            return ("other",)
        master = self.netlist.masters[name]
        if SRAM_MASTER.match(master):
            return ("sram",)
        if master == TILE_MASTER:
            if TILE_PINS[pin] == "fabric":
                return ("fabric", int(re.search(r"(\d+)$", name).group(1)))
            return (TILE_PINS[pin],)
        if pin in ("CLK", "GCLK"):
            return ("clock",)
        if pin in ("SI", "SE"):
            return ("scan",)
        for pattern, net_class in CELL_CLASSES:
            if pattern.match(name):
                if net_class == "fabric":
                    return ("fabric", int(re.match(r"^u_\D+(\d+)\.", name).group(1)))
                return (net_class,)
        if re.match(r"^u_attach\d+\.", name):
            fail(f"{self.netlist.path}: no class for the spine stage cell {name}")
        if re.match(r"^_\d+_$", name) or name in self.added:
            return None
        return ("other",)

    def cone(self, name, forward, depth=0):
        """Named ends reached through unnamed logic, ahead or behind."""
        key = (name, forward)
        if key in self.cones:
            return self.cones[key]
        self.cones[key] = set()
        found = set()
        if depth < CONE_DEPTH:
            nets = self.output_nets(name) if forward else self.input_nets(name)
            for net in nets:
                for end in (self.loads if forward else self.drivers).get(net, []):
                    label = self.end_label(end)
                    if label is None:
                        found |= self.cone(end[0], forward, depth + 1)
                    else:
                        found.add(label)
        self.cones[key] = found
        return found

    def labels(self, ends, forward):
        """Labels of the ends. An unnamed cell stands for the ends of its
        cone only where these are of one class besides scan, since a wide
        cone of logic says little about one net."""
        found = set()
        for end in ends:
            label = self.end_label(end)
            if label is not None:
                found.add(label)
                continue
            cone = self.cone(end[0], forward)
            if len({label[0] for label in cone} - {"scan"}) <= 1:
                found |= cone
        return found

    # ------------------------------------------------------------------------------
    # Class of an added cell
    # ------------------------------------------------------------------------------
    def net_class(self, name, kind):
        """Class and, on a fabric channel, the channel."""
        if kind in CLOCK_KINDS:
            return "clock", None
        drivers = self.follow(self.input_nets(name), forward=False)
        loads = self.follow(self.output_nets(name), forward=True)
        if drivers and all(self.scan_source(end) for end in drivers):
            return "scan", None
        sources = self.labels(drivers, forward=False)
        sinks = self.labels(loads, forward=True)
        found = sources | sinks
        if any(label[0] == "clock" for label in found):
            return "clock", None
        if sinks and all(label[0] == "scan" for label in sinks):
            return "scan", None
        classes = {label[0] for label in found} - {"scan"}
        for net_class in CLASS_ORDER:
            if net_class not in classes:
                continue
            if net_class != "fabric":
                return net_class, None
            channels = {label[1] for label in found if label[0] == "fabric"}
            return "fabric", channels.pop() if len(channels) == 1 else "several"
        return "other", None

    def scan_source(self, end):
        """A scan or reset port, a tile's scan output, a cell of the reset
        unit, or unnamed logic that only these drive."""
        cell, pin = end
        if not cell:
            return re.sub(r"\[\d+\]$", "", pin) in SCAN_SOURCES
        if self.netlist.masters[cell] == TILE_MASTER:
            return pin == "scan_out"
        if self.end_label(end) is None:
            cone = self.cone(cell, forward=False)
            return bool(cone) and all(label[0] == "scan" for label in cone)
        return cell.startswith("u_reset.")


# ==============================================================================
# Tables
# ==============================================================================
def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, ""]
    rule = "  ".join("-" * width for width in widths)
    for index, row in enumerate([header] + rows):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
        if index == 0 or (index == len(rows) and len(rows) > 1):
            lines.append(rule)
    return lines


def stage_label(stage):
    return stage.replace("eco ", "eco_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=Path)
    parser.add_argument("--eco", type=Path)
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    cells, origin, kinds, passes, ledger, last, eco_synth = follow_stages(args.build, args.eco)
    stages = [entry[0] for entry in ledger]
    synthesized = ledger[0][1]

    # Stage and kind
    by_kind = defaultdict(Counter)
    for name in cells:
        by_kind[kinds[name]][origin[name]] += 1
    columns = stages[1:]
    header = ["Kind"] + [stage_label(stage) for stage in columns] + ["cells"]
    rows = []
    removed_synthesized = Counter()
    for stage, _, _, lost, _, _ in ledger[1:]:
        removed_synthesized[stage] = lost[stages[0]]
    rows.append(["synthesized"] + ["-" for _ in columns] + [synthesized])
    rows.append(["synthesized, removed"] + [-removed_synthesized[stage] for stage in columns]
                + [-sum(removed_synthesized.values())])
    for kind, label in KINDS[1:]:
        if kind in by_kind:
            rows.append([label] + [by_kind[kind][stage] for stage in columns] + [sum(by_kind[kind].values())])
    rows.append(["cells placed"] + ["" for _ in columns] + [len(cells)])
    lines = [
        "# Written by scripts/cell_origins.py from the stage netlists of",
        f"# {args.build}" + (f" and {args.eco}" if args.eco else ""),
        "",
    ]
    lines += table("Cells of the last netlist by the stage that added them and kind", header, rows)

    total = synthesized - sum(removed_synthesized.values()) + sum(
        count for kind, stages_of in by_kind.items() if kind != "synthesized" for count in stages_of.values())
    if total != len(cells):
        fail(f"the table sums to {total}, the last netlist holds {len(cells)} cells")

    # Ledger of each stage
    header = ["Stage", "cells", "added", "removed", "of them added before", "scan swaps", "masters changed"]
    rows = []
    for stage, count, added, lost, swapped, resized in ledger:
        removed = sum(lost.values())
        rows.append([stage_label(stage), count, added, removed, removed - lost[stages[0]], swapped, resized])
    lines += [""] + table("Cells added and removed by each stage", header, rows)
    kept = Counter(passes[name] for name in cells if name in passes)
    lines += ["", f"Placement buffers kept: {kept['first']} from the first pass, "
              f"{kept['incremental']} from the incremental pass."]
    if eco_synth is not None:
        release = Netlist(args.build / "1_synth.v", pins=False).own_cells()
        lines += [f"ECO synthesis: {len(eco_synth)} cells, {len(set(eco_synth) - set(release))} "
                  f"not in the release's, {len(set(release) - set(eco_synth))} of the release's gone."]

    # Kind and net class
    added = {name for name in cells if kinds[name] != "synthesized"}
    connectivity = Connectivity(last, added)
    by_class = defaultdict(Counter)
    by_channel = defaultdict(Counter)
    for name in sorted(added):
        net_class, channel = connectivity.net_class(name, kinds[name])
        by_class[kinds[name]][net_class] += 1
        if channel is not None:
            by_channel[channel][kinds[name]] += 1
    header = ["Kind"] + [label for _, label in CLASSES] + ["cells"]
    rows = []
    for kind, label in KINDS[1:]:
        if kind in by_class:
            rows.append([label] + [by_class[kind][net_class] for net_class, _ in CLASSES]
                        + [sum(by_class[kind].values())])
    rows.append(["added cells"] + [sum(by_class[kind][net_class] for kind in by_class) for net_class, _ in CLASSES]
                + [len(added)])
    lines += [""] + table("Added cells of the last netlist by kind and net class", header, rows)

    # Fabric channels one by one
    kinds_used = [kind for kind, _ in KINDS[1:] if any(by_channel[channel][kind] for channel in by_channel)]
    header = ["Channel"] + [KIND_LABEL[kind] for kind in kinds_used] + ["cells"]
    rows = []
    for channel in sorted(by_channel, key=lambda channel: (isinstance(channel, str), str(channel).zfill(3))):
        rows.append([channel] + [by_channel[channel][kind] for kind in kinds_used]
                    + [sum(by_channel[channel].values())])
    rows.append(["fabric channels"] + [sum(by_channel[channel][kind] for channel in by_channel) for kind in kinds_used]
                + [sum(sum(counts.values()) for counts in by_channel.values())])
    lines += [""] + table("Added cells of the fabric channels by channel and kind", header, rows)

    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
