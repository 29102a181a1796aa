#!/usr/bin/env python3
"""Copies a flat gate netlist with the named output ports turned into internal wires."""

import re
import sys


def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError("no module header found")
    if re.search(r"\bmodule\b", text[header.end():]):
        raise ValueError("the netlist holds more than one module")

    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            raise ValueError("port %s is not in the module header" % port)
    kept = [name for name in names if name not in ports]
    text = text[:header.start(2)] + ", ".join(kept) + text[header.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text)
        if count != 1:
            raise ValueError("expected one output declaration of %s, found %d" % (port, count))
        wires = re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), text, re.M)
        if len(wires) != 1:
            raise ValueError("%s is declared as a wire as well as an output" % port)

    return text


def main(argv):
    if len(argv) < 4:
        print("usage: drop_ports.py NETLIST COPY PORT...", file=sys.stderr)
        return 2
    try:
        with open(argv[1], encoding="utf-8") as handle:
            text = drop_ports(handle.read(), argv[3:])
        with open(argv[2], "w", encoding="utf-8") as handle:
            handle.write(text)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print("drop_ports.py: %s: %s" % (argv[1], error), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
