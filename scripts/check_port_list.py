#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_port_list.py  Ports of one module in two netlists
# ------------------------------------------------------------------------------
"""Usage: check_port_list.py REFERENCE.v CANDIDATE.v [MODULE]

Compares the ports of MODULE (jlte_top by default) in two Verilog netlists
by name, direction and range, and lists every difference. Port order is not
compared, since each netlist writer orders the header its own way. Exits 1
on a difference, and 2 on a file that cannot be read or parsed or that
lacks the module."""

import re
import sys

DIRECTIONS = ("input", "output", "inout")
NET_TYPES = {"wire", "reg", "logic", "tri", "wand", "wor", "var"}
SIGNING = {"signed", "unsigned"}

# Comments, escaped names, strings and plain text. An unterminated comment
# or string, or a lone backslash, falls through to the last three.
CHUNK = re.compile(r'//[^\n]*|/\*.*?\*/|\\\S+|"(?:[^"\\\n]|\\.)*"|[^/\\"]+|/(?!\*)|/\*|"|\\', re.S)
ATTRIBUTE = re.compile(r"\(\*(?!\s*\)).*?\*\)", re.S)
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*|\x00\d+\x00")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
MODULE = re.compile(r"\b(?:macro)?module\s+(%s)" % NAME.pattern)
END = re.compile(r"\bendmodule\b")
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
DECLARATION = re.compile(r"(?:^|;)\s*(input|output|inout)\b([^;]*)")


class Unreadable(Exception):
    pass


# ==============================================================================
# Reading
# ==============================================================================
def clean(text):
    """Drops comments, strings and attributes, and puts a placeholder for
    each escaped name, so that no ';' or ',' inside one splits a statement."""
    parts = []
    escaped = []
    for chunk in CHUNK.findall(text):
        if chunk.startswith("//") or (chunk.startswith("/*") and len(chunk) > 2):
            parts.append(" ")
        elif chunk == "/*":
            raise Unreadable("a block comment is not closed")
        elif chunk == '"':
            raise Unreadable("a string is not closed")
        elif chunk == "\\":
            raise Unreadable("a backslash starts no name")
        elif chunk.startswith('"'):
            parts.append(" ")
        elif chunk.startswith("\\"):
            parts.append(f"\x00{len(escaped)}\x00 ")
            escaped.append(chunk)
        else:
            parts.append(chunk)
    return ATTRIBUTE.sub(" ", "".join(parts)), escaped


def closing(text, start, pair="()"):
    """Index just past the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == pair[0]:
            depth += 1
        elif text[index] == pair[1]:
            depth -= 1
            if depth == 0:
                return index + 1
    raise Unreadable(f"a '{pair[0]}' is not closed")


def split_top(text):
    """Splits at the commas outside brackets."""
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item.strip() for item in items]


def read_module(path, module):
    try:
        with open(path, encoding="ascii") as source:
            text, escaped = clean(source.read())
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError as error:
        raise Unreadable(f"{path} holds a byte that is not ASCII at offset {error.start}")
    except Unreadable as error:
        raise Unreadable(f"{path}: {error}")

    def name_of(token):
        if token.startswith("\x00"):
            token = escaped[int(token.strip("\x00"))][1:]
            return token if SIMPLE.fullmatch(token) else "\\" + token
        return token

    found = [match for match in MODULE.finditer(text) if name_of(match.group(1)) == module]
    if not found:
        raise Unreadable(f"{path} has no module {module}")
    if len(found) > 1:
        raise Unreadable(f"{path} defines module {module} {len(found)} times")
    end = END.search(text, found[0].end())
    if not end:
        raise Unreadable(f"{path}: module {module} has no endmodule")
    try:
        return parse_ports(text[found[0].end():end.start()], name_of)
    except Unreadable as error:
        raise Unreadable(f"{path}, module {module}: {error}")


# ==============================================================================
# Ports
# ==============================================================================
def parse_declaration(words, name_of):
    """Direction, range and names of 'input wire signed [7:0] a, b'."""
    direction, rest = words
    rest = rest.strip()
    while True:
        word = SIMPLE.match(rest)
        if not word or word.group(0) not in NET_TYPES | SIGNING:
            break
        rest = rest[word.end():].strip()
    bounds = None
    packed = RANGE.match(rest)
    if packed:
        bounds = (int(packed.group(1)), int(packed.group(2)))
        rest = rest[packed.end():].strip()
    if rest.startswith("["):
        raise Unreadable(f"the range of '{direction} {words[1].strip()}' is not two numbers")
    names = []
    for item in split_top(rest):
        if not NAME.fullmatch(item):
            raise Unreadable(f"'{item}' in '{direction} {words[1].strip()}' is not a plain port name")
        names.append(name_of(item))
    return direction, bounds, names


def parse_ports(body, name_of):
    """{name: (direction, (msb, lsb) or None)} from the header and body."""
    position = len(body) - len(body.lstrip())
    if body.startswith("#", position):
        open_at = body.find("(", position)
        if open_at < 0:
            raise Unreadable("the parameter list has no '('")
        position = closing(body, open_at)
        position += len(body[position:]) - len(body[position:].lstrip())

    header = []
    if body.startswith("(", position):
        end = closing(body, position)
        header = split_top(body[position + 1:end - 1])
        if header == [""]:
            header = []
        position = end
    semicolon = body.find(";", position)
    if semicolon < 0 or body[position:semicolon].strip():
        raise Unreadable("the header does not end in ';'")
    statements = body[semicolon:]

    if re.search(r"\b(?:function|task)\b", statements):
        raise Unreadable("the body holds a function or task, which a netlist does not")

    ports = {}
    order = []

    def declare(direction, bounds, names):
        for name in names:
            if name in ports:
                raise Unreadable(f"port {name} is declared twice")
            ports[name] = (direction, bounds)

    # Header, ANSI or a plain list of names
    ansi = bool(header) and SIMPLE.match(header[0]) is not None \
        and SIMPLE.match(header[0]).group(0) in DIRECTIONS
    current = None
    for item in header:
        word = SIMPLE.match(item)
        if ansi and word and word.group(0) in DIRECTIONS:
            direction, bounds, names = parse_declaration((word.group(0), item[word.end():]), name_of)
            current = (direction, bounds)
        elif ansi and NAME.fullmatch(item):
            names = [name_of(item)]
        elif not ansi and NAME.fullmatch(item):
            order.append(name_of(item))
            continue
        else:
            raise Unreadable(f"the header entry '{item}' is not a port name or declaration")
        declare(*current, names)

    # Body declarations
    for match in DECLARATION.finditer(statements):
        direction, bounds, names = parse_declaration(match.groups(), name_of)
        if ansi:
            raise Unreadable(f"the body declares '{direction} {', '.join(names)}' after an ANSI header")
        for name in names:
            if name not in order:
                raise Unreadable(f"'{direction} {name}' is not in the header")
        declare(direction, bounds, names)

    undeclared = [name for name in order if name not in ports]
    if undeclared:
        raise Unreadable(f"no direction is declared for the header ports {', '.join(undeclared[:5])}")
    if len(set(order)) != len(order):
        raise Unreadable("the header names a port twice")
    return ports


# ==============================================================================
# Comparison
# ==============================================================================
def describe(port):
    direction, bounds = port
    return direction if bounds is None else f"{direction} [{bounds[0]}:{bounds[1]}]"


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    reference, candidate = sys.argv[1:3]
    module = sys.argv[3] if len(sys.argv) == 4 else "jlte_top"
    try:
        expected = read_module(reference, module)
        actual = read_module(candidate, module)
    except Unreadable as error:
        print(f"check-port-list: {error}")
        sys.exit(2)

    differences = []
    for name in sorted(set(expected) | set(actual)):
        if name not in actual:
            differences.append(f"port {name} ({describe(expected[name])}) is only in {reference}")
        elif name not in expected:
            differences.append(f"port {name} ({describe(actual[name])}) is only in {candidate}")
        elif expected[name] != actual[name]:
            differences.append(f"port {name} is {describe(expected[name])} in {reference} "
                               f"but {describe(actual[name])} in {candidate}")
    for line in differences:
        print(f"check-port-list: {line}")
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"check-port-list: {count} in the ports of {module}")
        sys.exit(1)
    print(f"check-port-list: {module} has the same {len(expected)} ports in {reference} and {candidate}")


if __name__ == "__main__":
    main()
