#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch.py  Functional patch from two synthesized netlists
# ------------------------------------------------------------------------------
"""Usage: eco_patch.py --old OLD.v --new NEW.v --routed ROUTED.v --lef LEF..
                    --lib LIB.. --tcl PATCH.tcl --removed REMOVED.txt"""
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = re.compile(r"^(BUF|HB\d)$")
SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR2|MAJI?)$")


# ==============================================================================
# Netlist
# ==============================================================================
class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.cells = {}
        self.escaped = set()
        self.parse(open(path).read(), directions)
        self.drivers = {}
        self.loads = defaultdict(list)
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if net is None:
                    continue
                if direction(directions, cell.master, pin) == "OUTPUT":
                    self.drivers[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))
        for port in self.inputs:
            self.drivers[port] = (None, port)

    def parse(self, text, directions):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        position = tokens.index(";") + 1
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                break
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if word in ("input", "output", "wire"):
                self.declare(statement)
            else:
                self.instance(statement, directions)

    def declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        width = None
        if rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            name = self.identifier(name)
            if width:
                self.widths[name] = width
            if kind == "input":
                self.inputs.extend(self.bits(name))
            elif kind == "output":
                self.outputs.extend(self.bits(name))

    def identifier(self, token):
        if token.startswith("\\"):
            self.escaped.add(token[1:])
            return token[1:]
        return token

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def instance(self, statement, directions):
        master = statement[0]
        name = self.identifier(statement[1])
        cell = Cell(name, master)
        self.cells[name] = cell
        position = statement.index("(") + 1
        while position < len(statement):
            if statement[position] != ".":
                position += 1
                continue
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            stop = start
            while True:
                token = statement[stop]
                if token in "({":
                    depth += 1
                elif token in ")}":
                    if depth == 0:
                        break
                    depth -= 1
                stop += 1
            bits = self.expression(statement[start:stop])
            if len(bits) == 1 and not bus_pin(directions, master, pin):
                cell.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    cell.pins[f"{pin}[{index}]"] = bit
            position = stop + 1

    def expression(self, tokens):
        if not tokens:
            return [None]
        if tokens[0] == "{":
            bits = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits.extend(self.expression(part))
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            bits.extend(self.expression(part))
            return bits
        if "'" in tokens[0]:
            value = int(tokens[0].split("'")[1][1:].replace("_", ""), 2)
            width = int(tokens[0].split("'")[0])
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = self.identifier(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            if len(tokens) >= 6 and tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [f"{name}[{tokens[2]}]"]
        return self.bits(name)

    def db_net(self, net):
        """The net's name as the database stores it."""
        if net in self.escaped:
            return db_name(net)
        return net


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ==============================================================================
# Cell library
# ==============================================================================
def read_lefs(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def direction(directions, master, pin):
    pins = directions.get(master)
    if pins is None:
        base = pin.split("[")[0]
        return "OUTPUT" if base in OUTPUT_PINS else "INPUT"
    return pins.get(pin, "INPUT")


def bus_pin(directions, master, pin):
    return f"{pin}[0]" in directions.get(master, {})


def function(master):
    base = re.sub(r"_ASAP7_75t_[RLS]$", "", master)
    return re.sub(r"x(p?\d+)(p\d+)?f?$", "", base)


def register_key(name):
    return name.split("$")[0]


def is_standard(directions, master):
    return master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_S"))


def kind(directions, cell):
    if not is_standard(directions, cell.master):
        return "macro"
    name = function(cell.master)
    if name.startswith("ICG"):
        return "gate"
    if "CLK" in cell.pins:
        return "register"
    if name.startswith("TIE"):
        return "tie"
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if BUFFERS.match(name):
        return "buffer"
    return "logic"


def read_functions(paths):
    """Output functions of the cells, as Python expressions on their pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*?)\bfunction\s*:\s*\"([^\"]*)\"", body):
                expression = pin.group(3).replace("!", "~").replace("*", "&").replace("+", "|")
                if expression.strip():
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = expression
    return functions


# ==============================================================================
# Signatures
# ==============================================================================
# Random simulation gives every net a signature, so that logic that synthesis
# built in another shape still matches. Leaves take the same words in both
# netlists. A net that random words never toggle (a decode of a whole
# address, say) would hide a change behind it, so each such net with few
# leaves is solved over all values of its leaves, and the solution is added
# as patterns in which the other leaves stay random.
PATTERNS = 4096
REPEAT = 8


class Stimulus:
    def __init__(self, solutions=()):
        self.columns = len(solutions) * REPEAT
        self.width = PATTERNS + self.columns
        self.mask = (1 << self.width) - 1
        self.fixed = defaultdict(list)
        for index, solution in enumerate(solutions):
            for key, value in solution:
                self.fixed[key].append((index, value))

    def word(self, key):
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
        generator = random.Random(seed)
        value = generator.getrandbits(self.width)
        block = (1 << REPEAT) - 1
        for index, bit in self.fixed.get(key, ()):
            shift = PATTERNS + index * REPEAT
            value = value | (block << shift) if bit else value & ~(block << shift)
        return value


def leaf_key(netlist, directions, net):
    """Key of a cone leaf, or None where the net is driven by logic."""
    if net is None:
        return ("open",)
    if net.startswith("1'b"):
        return ("const", net[-1])
    driver = netlist.drivers.get(net)
    if driver is None:
        return ("undriven", net)
    cell, pin = driver
    if cell is None:
        return ("input", net)
    category = kind(directions, cell)
    if category == "register":
        return ("register", register_key(cell.name), pin)
    if category in ("gate", "macro"):
        return (category, cell.name, pin)
    if category == "tie":
        return ("const", "1" if function(cell.master).startswith("TIEHI") else "0")
    return None


def evaluate(netlist, directions, functions, roots, leaf, mask):
    """Values of the roots' cones, with leaf(key) giving each leaf's word."""
    values = {}
    compiled = {}
    for root in roots:
        stack = [root]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            key = leaf_key(netlist, directions, net)
            if key is not None:
                if key[0] == "const":
                    values[net] = mask if key[1] == "1" else 0
                elif key[0] == "open":
                    values[net] = 0
                else:
                    values[net] = leaf(key)
                stack.pop()
                continue
            cell, pin = netlist.drivers[net]
            inputs = {name: source for name, source in cell.pins.items()
                      if direction(directions, cell.master, name) != "OUTPUT"}
            pending = [source for source in inputs.values() if source not in values]
            if pending:
                stack.extend(pending)
                continue
            if (cell.master, pin) not in compiled:
                expression = functions.get(cell.master, {}).get(pin)
                if expression is None:
                    sys.exit(f"eco_patch: no function for {cell.master}/{pin}")
                compiled[(cell.master, pin)] = eval("lambda " + ", ".join(sorted(inputs)) + ": " + expression)
            word = compiled[(cell.master, pin)](**{name: values[source] for name, source in inputs.items()})
            values[net] = word & mask
            stack.pop()
    return values


def simulate(netlist, directions, functions, stimulus):
    roots = list(netlist.drivers) + list(netlist.loads)
    values = evaluate(netlist, directions, functions, roots, stimulus.word, stimulus.mask)
    return values, stimulus.mask


def supports(netlist, directions, limit):
    """Leaf keys of each net's cone, or None beyond the limit."""
    found = {}
    for root in list(netlist.drivers) + list(netlist.loads):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in found:
                stack.pop()
                continue
            key = leaf_key(netlist, directions, net)
            if key is not None:
                found[net] = frozenset() if key[0] in ("const", "open") else frozenset([key])
                stack.pop()
                continue
            cell, _ = netlist.drivers[net]
            inputs = [source for name, source in cell.pins.items()
                      if direction(directions, cell.master, name) != "OUTPUT"]
            pending = [source for source in inputs if source not in found]
            if pending:
                stack.extend(pending)
                continue
            union = set()
            for source in inputs:
                if found[source] is None:
                    union = None
                    break
                union |= found[source]
                if len(union) > limit:
                    union = None
                    break
            found[net] = None if union is None else frozenset(union)
            stack.pop()
    return found


def rare_solutions(netlist, directions, functions, values, mask):
    """Leaf values that toggle each logic net that the random words left constant."""
    solutions = set()
    cones = supports(netlist, directions, EXHAUSTIVE_LEAVES)
    for net, value in values.items():
        if value not in (0, mask) or leaf_key(netlist, directions, net) is not None:
            continue
        support = cones.get(net)
        if not support:
            continue
        order = sorted(support, key=repr)
        count = max(3, len(order))
        words = {key: variable_word(index, count) for index, key in enumerate(order)}
        full = (1 << (1 << count)) - 1
        result = evaluate(netlist, directions, functions, [net], words.__getitem__, full)[net]
        rare = result if value == 0 else full & ~result
        if rare == 0:
            continue
        index = (rare & -rare).bit_length() - 1
        solutions.add(tuple((key, (index >> position) & 1) for position, key in enumerate(order)))
    return solutions


# A cone whose signature is constant is compared over every value of its
# leaves, where they are few enough.
EXHAUSTIVE_LEAVES = 24


def variable_word(index, count):
    if index < 3:
        unit = bytes([(0xAA, 0xCC, 0xF0)[index]])
    else:
        half = 1 << (index - 3)
        unit = bytes(half) + b"\xff" * half
    length = max(1, (1 << count) // 8)
    return int.from_bytes((unit * (length // len(unit) + 1))[:length], "little")


def cone_support(netlist, net, directions, functions):
    support = set()

    def collect(key):
        support.add(key)
        return 0

    evaluate(netlist, directions, functions, [net], collect, 1)
    return support


def rarely_set(old, old_net, new, new_net, directions, functions, old_values, new_values, mask):
    """An endpoint that no pattern toggles, with the same leaves in both.

    Such a cone (a compare of two wide registers, say) is too wide to solve
    here and is kept as it is in the release. The equivalence check of the
    ECO netlist against the patched netlist is what proves it."""
    if old_values[old_net] != new_values[new_net] or informative(old_values[old_net], mask):
        return False
    return cone_support(old, old_net, directions, functions) == cone_support(new, new_net, directions, functions)


def same_function(old, old_net, new, new_net, directions, functions):
    support = set()

    def collect(key):
        support.add(key)
        return 0

    evaluate(old, directions, functions, [old_net], collect, 1)
    evaluate(new, directions, functions, [new_net], collect, 1)
    if len(support) > EXHAUSTIVE_LEAVES:
        return False
    order = {key: index for index, key in enumerate(sorted(support, key=repr))}
    count = max(3, len(order))
    mask = (1 << (1 << count)) - 1
    words = {key: variable_word(index, count) for key, index in order.items()}
    before = evaluate(old, directions, functions, [old_net], words.__getitem__, mask)[old_net]
    after = evaluate(new, directions, functions, [new_net], words.__getitem__, mask)[new_net]
    return before == after


def informative(signature, mask):
    return signature not in (0, mask)


# ==============================================================================
# Structural hash
# ==============================================================================
FORM_LIMIT = 256


def negate(literals):
    return frozenset((ident, 1 - polarity) for ident, polarity in literals)


def category_buffer(name):
    return BUFFERS.match(name) is not None


class Hasher:
    """Interns cone structures, so that equal ids mean equal cones."""

    def __init__(self, directions):
        self.directions = directions
        self.table = {}
        self.inverted = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def hash_all(self, netlist, values, mask):
        self.values = values
        self.mask = mask
        self.forms = {}
        ids = {}
        for net in list(netlist.drivers) + [net for net in netlist.loads if net not in netlist.drivers]:
            self.hash_net(netlist, net, ids)
        return ids

    def hash_net(self, netlist, root, ids):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in ids:
                stack.pop()
                continue
            if informative(self.values.get(net, 0), self.mask):
                ids[net] = self.intern(("signature", self.values[net]))
                self.forms[net] = ("and", frozenset([(ids[net], 1)]))
                stack.pop()
                continue
            key, pending = self.key(netlist, net, ids)
            if pending:
                stack.extend(pending)
                continue
            form = self.form(netlist, net)
            if form is not None and len(form[1]) > 1:
                key = ("form",) + form
            ids[net] = self.intern(key) if not isinstance(key, int) else key
            if form is None or len(form[1]) <= 1:
                form = ("and", frozenset([(ids[net], 1)]))
            self.forms[net] = form
            stack.pop()
        return ids[root]

    def form(self, netlist, net):
        """A never-toggled net as a flat AND or OR of literals, where it is one.

        Synthesis groups the terms of a wide decode or compare in its own
        way, and such a net toggles too rarely for its signature to count.
        """
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] is None or kind(self.directions, driver[0]) not in ("logic", "buffer"):
            return None
        cell = driver[0]
        name = function(cell.master)
        sources = [source for pin, source in sorted(cell.pins.items())
                   if direction(self.directions, cell.master, pin) != "OUTPUT"]
        forms = [self.forms.get(source) for source in sources]
        if any(form is None for form in forms):
            return None
        if name == "INV" or category_buffer(name):
            kind_name, literals = forms[0]
            if category_buffer(name):
                return forms[0]
            return ("or" if kind_name == "and" else "and", negate(literals))
        match = re.match(r"^(N?)(AND|OR)\d$", name)
        if not match:
            return None
        wanted = match.group(2).lower()
        union = set()
        for kind_name, literals in forms:
            if kind_name != wanted and len(literals) > 1:
                return None
            union |= literals
        if len(union) > FORM_LIMIT:
            return None
        union = frozenset(union)
        if match.group(1):
            return ("or" if wanted == "and" else "and", negate(union))
        return (wanted, union)

    def key(self, netlist, net, ids):
        if net is None:
            return ("open",), []
        if net.startswith("1'b"):
            return ("const", net[-1]), []
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net), []
        cell, pin = driver
        if cell is None:
            return ("input", net), []
        category = kind(self.directions, cell)
        if category == "register":
            return ("register", register_key(cell.name), pin), []
        if category == "gate":
            return ("gate", cell.name, pin), []
        if category == "macro":
            return ("macro", cell.name, pin), []
        if category == "tie":
            return ("const", function(cell.master)), []
        inputs = sorted((name, source) for name, source in cell.pins.items()
                        if direction(self.directions, cell.master, name) != "OUTPUT")
        pending = [source for _, source in inputs if source not in ids]
        if pending:
            return None, pending
        if category == "buffer":
            return ids[inputs[0][1]], []
        name = function(cell.master)
        if name == "INV":
            # A pair of inverters is a buffer.
            source = ids[inputs[0][1]]
            if source in self.inverted:
                return self.inverted[source], []
            ident = self.intern(("cell", name, pin, source))
            self.inverted[ident] = source
            return ident, []
        if SYMMETRIC.match(name):
            arguments = tuple(sorted(ids[source] for _, source in inputs))
        else:
            groups = defaultdict(list)
            for pin_name, source in inputs:
                groups[pin_name.rstrip("0123456789")].append(ids[source])
            arguments = tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items()))
        return ("cell", name, pin, arguments), []


# ==============================================================================
# Endpoints
# ==============================================================================
def endpoints(netlist, directions):
    found = {}
    for cell in netlist.cells.values():
        category = kind(directions, cell)
        if category not in ("register", "gate", "macro"):
            continue
        owner = register_key(cell.name) if category == "register" else cell.name
        for pin, net in cell.pins.items():
            if direction(directions, cell.master, pin) == "OUTPUT" or pin.lower() == "clk":
                continue
            if category == "gate" and pin != "ENA":
                continue
            found[(owner, pin)] = (cell, net)
    for port in netlist.outputs:
        found[("port", port)] = (None, port)
    return found


# ==============================================================================
# Points of change
# ==============================================================================
# A change in RTL usually alters one internal signal (a restart term, say)
# whose fan-out carries it to many endpoints. Where the new netlist has a
# net whose inputs all exist in the release, and a release net whose
# replacement by it makes every endpoint in its fan-out equal to the new
# one, only the new net's logic is added and it drives the release net.
def fanout_order(netlist, directions, start):
    """Logic nets in the fan-out of a net, in an order that evaluates."""
    order = []
    seen = {start}
    stack = [(start, False)]
    while stack:
        net, done = stack.pop()
        if done:
            order.append(net)
            continue
        stack.append((net, True))
        for cell, _ in netlist.loads.get(net, ()):
            if kind(directions, cell) not in ("logic", "buffer"):
                continue
            for pin, output in cell.pins.items():
                if direction(directions, cell.master, pin) == "OUTPUT" and output not in seen:
                    seen.add(output)
                    stack.append((output, False))
    order.reverse()
    return order[1:]


def substituted(netlist, directions, functions, values, mask, target, word):
    """Values of the target's fan-out with the target net set to a word."""
    changed = {target: word}
    compiled = {}
    for net in fanout_order(netlist, directions, target):
        cell, pin = netlist.drivers[net]
        inputs = {name: source for name, source in cell.pins.items()
                  if direction(directions, cell.master, name) != "OUTPUT"}
        if (cell.master, pin) not in compiled:
            expression = functions[cell.master][pin]
            compiled[(cell.master, pin)] = eval("lambda " + ", ".join(sorted(inputs)) + ": " + expression)
        arguments = {name: changed.get(source, values[source]) for name, source in inputs.items()}
        changed[net] = compiled[(cell.master, pin)](**arguments) & mask
    return changed


def change_points(old, new, directions, functions, old_values, new_values, mask,
                  old_ids, new_ids, old_ends, new_ends, changed, available):
    """Pairs (release net, new net) that explain changed endpoints."""
    known = set(old_ids.values())
    endpoint_nets = defaultdict(list)
    for key in old_ends:
        if key in new_ends and old_ends[key][1] is not None:
            endpoint_nets[old_ends[key][1]].append(key)
    wanted = {key: new_values.get(new_ends[key][1]) for key in old_ends if key in new_ends}

    # New nets in the fan-out of the new registers, where the change starts
    old_registers = {register_key(cell.name) for cell in old.cells.values() if kind(directions, cell) == "register"}
    stack = [net for cell in new.cells.values()
             if kind(directions, cell) == "register" and register_key(cell.name) not in old_registers
             for pin, net in cell.pins.items() if direction(directions, cell.master, pin) == "OUTPUT"]
    frontier = []
    seen = set(stack)
    while stack:
        net = stack.pop()
        for cell, _ in new.loads.get(net, ()):
            if kind(directions, cell) not in ("logic", "buffer"):
                continue
            for pin, output in cell.pins.items():
                if direction(directions, cell.master, pin) == "OUTPUT" and output not in seen:
                    seen.add(output)
                    stack.append(output)
                    if new_ids[output] not in known and informative(new_values[output], mask):
                        frontier.append(output)

    # Release nets in the fan-in of the changed endpoints
    candidates = set()
    stack = [old_ends[key][1] for key in changed]
    while stack:
        net = stack.pop()
        if net in candidates or net is None:
            continue
        driver = old.drivers.get(net)
        if driver is None or driver[0] is None or kind(directions, driver[0]) != "logic":
            continue
        if net in available:
            candidates.add(net)
        for name, source in driver[0].pins.items():
            if direction(directions, driver[0].master, name) != "OUTPUT":
                stack.append(source)

    remaining = set(changed)
    values = dict(old_values)
    points = []
    while remaining:
        best = None
        for target in frontier:
            word = new_values[target]
            ranked = sorted(candidates, key=lambda net: (values[net] ^ word).bit_count())[:4]
            for net in ranked:
                result = substituted(old, directions, functions, values, mask, net, word)
                fixed = set()
                broken = False
                for changed_net, value in result.items():
                    for key in endpoint_nets.get(changed_net, ()):
                        if value == wanted[key] and informative(value, mask):
                            if key in remaining:
                                fixed.add(key)
                        elif key not in remaining:
                            broken = True
                if broken or not fixed:
                    continue
                if best is None or len(fixed) > len(best[2]):
                    best = (net, target, fixed, result)
        if best is None:
            break
        net, target, fixed, result = best
        values.update(result)
        remaining -= fixed
        frontier.remove(target)
        candidates -= set(result)
        points.append((net, target, sorted(fixed)))
    return points, values


# ==============================================================================
# Patch
# ==============================================================================
class Patch:
    def __init__(self, old, new, routed, directions, old_ids, new_ids):
        self.old = old
        self.new = new
        self.directions = directions
        self.new_ids = new_ids
        self.old_registers = {register_key(cell.name): cell for cell in old.cells.values()
                              if kind(directions, cell) == "register"}
        routed_nets = set(routed.drivers) | set(routed.loads)
        self.known = {}
        for net, ident in old_ids.items():
            if net is None or net.startswith("1'b") or net not in routed_nets:
                continue
            driver = old.drivers.get(net)
            if driver is None or (driver[0] is not None and kind(directions, driver[0]) == "tie"):
                continue
            buffered = driver[0] is not None and kind(directions, driver[0]) == "buffer"
            if ident not in self.known or (self.known[ident][1] and not buffered):
                self.known[ident] = (old.db_net(net), buffered)
        self.cells = {}
        self.nets = {}
        self.order = []

    def resolve(self, net):
        """Database net that carries the patched netlist's net."""
        if net in self.nets:
            return self.nets[net]
        ident = self.new_ids[net]
        if ident in self.known:
            self.nets[net] = self.known[ident][0]
            return self.nets[net]
        driver = self.new.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_patch: net {net} of the patched netlist has no driver")
        cell, pin = driver
        if cell is None:
            self.nets[net] = net
            return net
        category = kind(self.directions, cell)
        if category == "buffer":
            source = [source for name, source in cell.pins.items()
                      if direction(self.directions, cell.master, name) != "OUTPUT"][0]
            self.nets[net] = self.resolve(source)
            return self.nets[net]
        if category in ("gate", "macro"):
            sys.exit(f"eco_patch: {cell.name} of the patched netlist is not in the release")
        if category == "register" and register_key(cell.name) in self.old_registers:
            sys.exit(f"eco_patch: output {pin} of register {cell.name} is not in the release database")
        self.nets[net] = "eco_net_" + net.strip("_").replace("[", "_").replace("]", "")
        self.copy(cell)
        return self.nets[net]

    def copy(self, cell):
        if cell.name in self.cells:
            return
        category = kind(self.directions, cell)
        name = cell.name if category == "register" else "eco_" + cell.name.strip("_")
        self.cells[cell.name] = (db_name(name), cell.master, {})
        self.order.append(cell.name)
        for pin, net in cell.pins.items():
            if pin == "CLK" and category == "register":
                continue
            if direction(self.directions, cell.master, pin) == "OUTPUT":
                if net is not None and net not in self.nets:
                    self.nets[net] = "eco_net_" + net.strip("_").replace("[", "_").replace("]", "")
                if net is not None:
                    self.cells[cell.name][2][pin] = self.nets[net]
            else:
                self.cells[cell.name][2][pin] = self.resolve(net)


# ==============================================================================
# Dead cells
# ==============================================================================
def dead_cells(routed, directions, rewired, used, detached):
    """Cells of the routed netlist that drive no load once the patch is in.

    Rewired pins leave their nets, and a detached driver leaves the net
    that the patch drives instead."""
    loads = {net: len(pins) for net, pins in routed.loads.items()}
    for net in routed.outputs:
        loads[net] = loads.get(net, 0) + 1
    for net in used:
        loads[net] = loads.get(net, 0) + 1
    for instance, pin in rewired:
        loads[routed.cells[instance].pins[pin]] -= 1
    dead = []
    seen = set()

    def outputs(cell):
        return [(pin, net) for pin, net in cell.pins.items()
                if direction(directions, cell.master, pin) == "OUTPUT" and net is not None]

    def retire(cell, ignored):
        if cell.name in seen or kind(directions, cell) not in ("logic", "buffer", "tie"):
            return []
        if any(loads.get(net, 0) > 0 for pin, net in outputs(cell) if (cell.name, pin) not in ignored):
            return []
        seen.add(cell.name)
        dead.append(cell.name)
        sources = []
        for pin, net in cell.pins.items():
            if direction(directions, cell.master, pin) != "OUTPUT" and net is not None:
                loads[net] -= 1
                sources.append(net)
        return sources

    queue = [routed.cells[instance].pins[pin] for instance, pin in rewired]
    for name, pin in detached:
        queue.extend(retire(routed.cells[name], detached))
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0:
            continue
        driver = routed.drivers.get(net)
        if driver is None or driver[0] is None:
            continue
        queue.extend(retire(driver[0], set()))
    return dead


# ==============================================================================
# Main
# ==============================================================================
def tcl_list(items):
    return "\n".join("    {{" + "} {".join(item) + "}}" if isinstance(item, tuple) else "    {" + item + "}"
                     for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--removed", required=True)
    arguments = parser.parse_args()

    directions = read_lefs(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    routed = Netlist(arguments.routed, directions)
    functions = read_functions(arguments.lib)
    solutions = set()
    for netlist in (old, new):
        values, mask = simulate(netlist, directions, functions, Stimulus())
        solutions |= rare_solutions(netlist, directions, functions, values, mask)
    stimulus = Stimulus(sorted(solutions))
    hasher = Hasher(directions)
    old_values, mask = simulate(old, directions, functions, stimulus)
    new_values, _ = simulate(new, directions, functions, stimulus)
    old_ids = hasher.hash_all(old, old_values, mask)
    new_ids = hasher.hash_all(new, new_values, mask)
    print(f"eco_patch: patterns           {stimulus.width} ({len(solutions)} solved rare nets)")

    old_ends = endpoints(old, directions)
    new_ends = endpoints(new, directions)
    gone = sorted(set(old_ends) - set(new_ends))
    if gone:
        sys.exit(f"eco_patch: endpoints of the release missing in the patched netlist: {gone[:5]}")
    changed = []
    added = []
    kept = []
    for key, (cell, net) in sorted(new_ends.items()):
        if key not in old_ends:
            added.append(key)
        elif old_ids.get(old_ends[key][1]) != new_ids.get(net):
            if same_function(old, old_ends[key][1], new, net, directions, functions):
                continue
            if rarely_set(old, old_ends[key][1], new, net, directions, functions, old_values, new_values, mask):
                kept.append(key)
            else:
                changed.append(key)

    # Points of change. Their fan-out then carries functions that are new,
    # and it is never a source of the patch, which could close a loop
    # through the point.
    points, changed_values = change_points(old, new, directions, functions, old_values, new_values, mask,
                                           old_ids, new_ids, old_ends, new_ends, changed,
                                           {net for net, (cell, _) in routed.drivers.items()
                                            if cell is not None and kind(directions, cell) in ("logic", "buffer")})
    explained = {key for _, _, fixed in points for key in fixed}
    for net, value in changed_values.items():
        if value != old_values[net]:
            old_ids[net] = hasher.intern(("moved", net))

    # Changed endpoints first, then the new registers and what feeds them.
    patch = Patch(old, new, routed, directions, old_ids, new_ids)
    redrives = []
    for release_net, new_net, _ in points:
        driver, pin = routed.drivers[release_net]
        redrives.append((db_name(driver.name), pin, old.db_net(release_net), driver.name))
        patch.nets[new_net] = old.db_net(release_net)
        patch.copy(new.drivers[new_net][0])
    rewires = []
    for key in changed:
        if key in explained:
            continue
        owner, pin = key
        cell, net = new_ends[key]
        if cell is None:
            sys.exit(f"eco_patch: output port {pin} changed, which the patch does not handle")
        old_cell = old_ends[key][0]
        rewires.append((db_name(old_cell.name), pin, patch.resolve(net), old_cell.name))
    new_registers = [cell for cell in new.cells.values()
                     if kind(directions, cell) == "register" and register_key(cell.name) not in patch.old_registers]
    for cell in new_registers:
        patch.copy(cell)
    for key in added:
        cell, net = new_ends[key]
        if cell is None or kind(directions, cell) != "register":
            sys.exit(f"eco_patch: new endpoint {key} is not on a new register")

    # Clock of each new register: the release registers on the same clock net
    clocks = []
    old_by_clock = defaultdict(list)
    for cell in old.cells.values():
        if kind(directions, cell) == "register" and cell.pins.get("CLK"):
            old_by_clock[old_ids[cell.pins["CLK"]]].append(db_name(cell.name))
    for cell in new_registers:
        references = old_by_clock.get(new_ids[cell.pins["CLK"]], [])
        module = cell.name.rsplit(".", 1)[0] + "."
        neighbours = [name for name in references if name.startswith(db_name(module))]
        references = neighbours or references
        if not references:
            sys.exit(f"eco_patch: no release register shares the clock of {cell.name}")
        clocks.append((db_name(cell.name), " ".join("{" + name + "}" for name in sorted(references))))

    used = set()
    for _, _, pins in patch.cells.values():
        used.update(pins.values())
    used.update(target for _, _, target, _ in rewires)
    routed_used = {net for net in set(routed.drivers) | set(routed.loads) if routed.db_net(net) in used}
    dead = dead_cells(routed, directions, [(name, pin) for _, pin, _, name in rewires], routed_used,
                      {(name, pin) for _, pin, _, name in redrives})

    new_nets = sorted({net for _, _, pins in patch.cells.values() for net in pins.values()
                       if net.startswith("eco_net_")})
    with open(arguments.tcl, "w") as out:
        out.write("# Functional patch, generated by scripts/eco_patch.py\n")
        out.write(f"# from {arguments.old}, {arguments.new} and {arguments.routed}\n\n")
        out.write("set eco_cells {\n" + tcl_list([(patch.cells[name][0], patch.cells[name][1])
                                                  for name in patch.order]) + "\n}\n\n")
        out.write("set eco_nets {\n" + tcl_list(new_nets) + "\n}\n\n")
        pins = [(patch.cells[name][0], pin, net) for name in patch.order
                for pin, net in sorted(patch.cells[name][2].items())]
        out.write("set eco_pins {\n" + tcl_list(pins) + "\n}\n\n")
        out.write("set eco_redrives {\n" + tcl_list([(inst, pin, net) for inst, pin, net, _ in redrives]) + "\n}\n\n")
        out.write("set eco_rewires {\n" + tcl_list([(inst, pin, net) for inst, pin, net, _ in rewires]) + "\n}\n\n")
        out.write("set eco_clocks {\n" + "\n".join("    {{%s} {%s}}" % item for item in clocks) + "\n}\n\n")
        out.write("set eco_dead {\n" + tcl_list([db_name(name) for name in dead]) + "\n}\n")
    with open(arguments.removed, "w") as out:
        for name in sorted(dead):
            out.write(name + "\n")

    print(f"eco_patch: endpoints changed  {len(changed)}")
    print(f"eco_patch: endpoints kept     {len(kept)}, never toggled, left to the equivalence check")
    for key in kept:
        print(f"eco_patch: kept {key[0]}/{key[1]}")
    print(f"eco_patch: points of change   {len(points)}, explaining {len(explained)} endpoints")
    for release_net, new_net, fixed in points:
        print(f"eco_patch: point {release_net} takes {new_net}, {len(fixed)} endpoints")
    print(f"eco_patch: endpoints new      {len(added)}")
    print(f"eco_patch: registers new      {len(new_registers)}")
    print(f"eco_patch: cells to add       {len(patch.cells)}")
    print(f"eco_patch: nets new           {len(new_nets)}")
    print(f"eco_patch: cells dead         {len(dead)}")
    for key in changed:
        print(f"eco_patch: changed {key[0]}/{key[1]}")
    for cell in new_registers:
        print(f"eco_patch: new register {cell.name}")


if __name__ == "__main__":
    main()
