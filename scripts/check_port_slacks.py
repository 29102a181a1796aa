#!/usr/bin/env python3
"""Compares the setup and hold slack at every port between two timing runs of the block."""

import argparse
import sys


class ParseError(Exception):
    pass


def read_slacks(path):
    """Messages the run recorded on reading its constraints, and {port: (setup, hold)}."""
    messages = None
    found = []
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "reference":
                continue
            if words[0] == "messages" and len(words) == 2:
                messages = int(words[1])
            elif words[0] == "message":
                found.append(" ".join(words[1:]))
            elif words[0] == "port" and len(words) == 4:
                values = []
                for word in words[2:]:
                    try:
                        values.append(None if word == "INF" else float(word))
                    except ValueError:
                        raise ParseError("%s:%d: %r is no slack" % (path, number, word))
                slacks[words[1]] = tuple(values)
            else:
                raise ParseError("%s:%d: line not understood: %s" % (path, number, line.rstrip()))
    if messages is None:
        raise ParseError("%s: no count of messages" % path)
    if len(found) != messages:
        raise ParseError("%s: %d messages counted, %d listed" % (path, messages, len(found)))
    if not slacks:
        raise ParseError("%s: no port slacks" % path)
    return found, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="slack table of the reference run")
    parser.add_argument("compared", help="slack table of the run compared with it")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ns")
    parser.add_argument("--quiet-read", action="store_true",
                        help="the compared run must have read its constraints without a warning or error")
    parser.add_argument("--skip", action="append", default=[], help="port left out of the comparison")
    parser.add_argument("--bound", action="store_true",
                        help="the reference slacks are upper bounds, as from a table of each endpoint's worst path")
    args = parser.parse_args()

    try:
        _, reference = read_slacks(args.reference)
        messages, compared = read_slacks(args.compared)
    except (OSError, ValueError, ParseError) as error:
        print("check_port_slacks.py: %s" % error, file=sys.stderr)
        return 1

    faults = []
    if args.quiet_read:
        for message in messages:
            faults.append("%s: %s" % (args.compared, message))
    for port in sorted(set(args.skip) - set(reference)):
        faults.append("skipped port %s is no port" % port)
    if set(reference) != set(compared):
        faults.append("ports differ: %d only in %s, %d only in %s" %
                      (len(set(reference) - set(compared)), args.reference,
                       len(set(compared) - set(reference)), args.compared))

    # A table of each endpoint's worst path misses a port whose path is not the worst at its endpoint,
    # so it can only bound the port's least slack from above. Slacks below the bound are listed.
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    below = []
    timed = 0
    for port in sorted(set(reference) & set(compared) - set(args.skip)):
        for index, check in enumerate(("setup", "hold")):
            first, second = reference[port][index], compared[port][index]
            if first is None or second is None:
                if first is not second:
                    faults.append("%s %s: %s against %s" % (port, check, "INF" if first is None else first,
                                                           "INF" if second is None else second))
                continue
            timed += 1
            difference = second - first
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if args.bound and difference < -args.tolerance:
                below.append("%s %s: %.4f against %.4f ns, %+.4f" % (port, check, first, second, difference))
            elif abs(difference) > args.tolerance:
                faults.append("%s %s: %.4f against %.4f ns, %+.4f" % (port, check, first, second, difference))

    for check, (difference, port) in worst.items():
        print("%s: largest difference %+.4f ns%s" % (check, difference, " at %s" % port if port else ""))
    print("%d ports, %d slacks compared, %d left out, tolerance %.4f ns" %
          (len(reference), timed, len(args.skip), args.tolerance))
    for line in below:
        print("below the bound: %s" % line)
    for fault in faults[:20]:
        print("fault: %s" % fault)
    if len(faults) > 20:
        print("fault: %d more" % (len(faults) - 20))
    if timed == 0:
        print("fault: no slack compared")
        faults.append("none compared")
    print("PORT SLACKS %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
