#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_ports.py  Copy of a netlist with some output ports made wires
# ------------------------------------------------------------------------------
"""Usage: drop_ports.py IN.v OUT.v TOP PORT..

The ports leave the top module's port list and their declarations become
wires, so the logic that drives them stays in place."""
import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"drop_ports: no module {top} in {source}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        pattern = r"\s*,?\s*\\?\b%s\b\s*(?=[,)])" % re.escape(port)
        header, count = re.subn(pattern, "", header, count=1)
        if not count:
            sys.exit(f"drop_ports: port {port} not in the header of {top}")
        declaration = re.compile(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*)\\?%s\s*;" % re.escape(port))
        rest, count = declaration.subn(lambda m: "wire" + m.group(1) + port + ";", rest, count=1)
        if not count:
            sys.exit(f"drop_ports: no output declaration of {port} in {top}")
    header = re.sub(r"\(\s*,", "(", header)

    with open(target, "w") as out:
        out.write(text[:start.start()] + header + rest + text[end:])


if __name__ == "__main__":
    main()
