#!/usr/bin/env python3
"""Writes the least setup and hold slack at each port from sign-off's per-endpoint timing table."""

import argparse
import math
import re
import sys


class ParseError(Exception):
    pass


SIDES = {"max": 0, "min": 1}


def read_table(path):
    """{port: [setup, hold]} of one table, None where no path was timed."""
    directions = {}
    records = []
    worst = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = "%s:%d" % (path, number)
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise ParseError("%s: line after the end record" % where)
            if not re.fullmatch(r"[a-z_]+", fields[0]):
                raise ParseError("%s: line not understood: %s" % (where, line.rstrip()))
            kind = fields[0]
            try:
                if kind == "slack":
                    if len(fields) != 7 or fields[1] not in SIDES or fields[3] not in ("0", "1") \
                            or not fields[5] or not fields[6]:
                        raise ValueError
                    records.append((fields[1], fields[3] == "1", float(fields[4]), fields[5], fields[6]))
                elif kind == "port":
                    if len(fields) < 3 or fields[2] not in ("input", "output", "tristate", "bidirect"):
                        raise ValueError
                    directions[fields[1]] = fields[2]
                elif kind == "worst":
                    if len(fields) != 3 or fields[1] not in SIDES or fields[1] in worst:
                        raise ValueError
                    worst[fields[1]] = float(fields[2])
                elif kind == "end":
                    ended = True
            except ValueError:
                raise ParseError("%s: %s record not understood: %s" % (where, kind, line.rstrip()))

    if not ended:
        raise ParseError("%s: no end record, the table is cut short" % path)
    if not directions:
        raise ParseError("%s: no port records" % path)
    for side in SIDES:
        slacks = [slack for record_side, _, slack, _, _ in records if record_side == side]
        if side not in worst or not slacks:
            raise ParseError("%s: no %s slacks" % (path, side))
        if not math.isclose(min(slacks), worst[side], abs_tol=1e-6):
            raise ParseError("%s: least %s slack %.6f differs from the worst record %.6f" %
                             (path, side, min(slacks), worst[side]))

    # The table holds the worst path of each endpoint alone, so an input is given the least slack
    # of the endpoints whose worst path starts at it. Another endpoint's path from the input can be
    # tighter without showing up here.
    slacks = {port: [None, None] for port in directions}
    for side, at_port, slack, end, start in records:
        if at_port and end not in directions:
            raise ParseError("%s: endpoint %s is no port" % (path, end))
        for port in ([end] if at_port else []) + [start]:
            if port in slacks:
                current = slacks[port][SIDES[side]]
                slacks[port][SIDES[side]] = slack if current is None else min(current, slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("output", help="port slack table to write")
    args = parser.parse_args()

    try:
        slacks = read_table(args.table)
    except (OSError, ParseError) as error:
        print("signoff_port_slacks.py: %s" % error, file=sys.stderr)
        return 1

    lines = ["# least slack at each port from %s" % args.table, "messages 0"]
    for port in sorted(slacks):
        lines.append("port %s %s" % (port, " ".join("INF" if value is None else "%.6f" % value
                                                     for value in slacks[port])))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    timed = sum(value is not None for pair in slacks.values() for value in pair)
    print("%s: %d ports, %d slacks" % (args.output, len(slacks), timed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
