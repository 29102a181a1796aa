#!/usr/bin/env python3
"""Groups the worst path to each endpoint by unit and register, from a timing report.

Reads a full path report (one path per endpoint, as fast/endpoints.tcl writes it) and prints, for
each group of endpoints (a register's bits, a macro pin bus, an output port bus), how many lie below
zero and below the bound, the group's worst slack, and its worst path's start and end. Groups are
listed by unit, worst first. Exits non-zero when the report holds no path or a path that cannot be
read.
"""

import argparse
import re
import sys
from collections import defaultdict


def group_of(name):
    """Register, macro pin bus or port bus that an endpoint or startpoint belongs to."""
    name = name.replace("\\", "")
    pin = ""
    if "/" in name:
        name, pin = name.rsplit("/", 1)
    name = name.split("$", 1)[0]
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_reg$", "", name)
    if pin and not re.match(r"^(D|DE|SCD|SCE|RESET_B|SET_B|GATE|CLK)$", pin):
        name = name + "/" + re.sub(r"\[\d+\]", "", pin)
    return name


def unit_of(group):
    return group.split(".", 1)[0] if "." in group else "ports"


def paths(lines):
    start = end = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("Startpoint:"):
            start = text.split()[1]
        elif text.startswith("Endpoint:"):
            end = text.split()[1]
        elif re.search(r"\bslack\s+\((VIOLATED|MET)\)", text):
            fields = text.split()
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"line {number}: unread slack: {text}")
            if start is None or end is None:
                sys.exit(f"line {number}: slack without a start and end")
            yield slack, start, end
            start = end = None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--bound", type=float, required=True)
    args = parser.parse_args()

    with open(args.report) as file:
        found = list(paths(file.readlines()))
    if not found:
        sys.exit(f"no path in {args.report}")

    groups = defaultdict(lambda: {"below_zero": 0, "below_bound": 0, "worst": None})
    for slack, start, end in found:
        if slack >= args.bound:
            continue
        group = groups[group_of(end)]
        group["below_bound"] += 1
        if slack < 0:
            group["below_zero"] += 1
        if group["worst"] is None or slack < group["worst"][0]:
            group["worst"] = (slack, start.replace("\\", ""), end.replace("\\", ""))

    units = defaultdict(list)
    for name, group in groups.items():
        units[unit_of(name)].append((group["worst"][0], name, group))

    total_zero = sum(group["below_zero"] for group in groups.values())
    total_bound = sum(group["below_bound"] for group in groups.values())
    print(f"{total_zero} endpoints below 0 ns and {total_bound} below {args.bound:+.2f} ns, in {len(groups)} groups")
    for unit in sorted(units, key=lambda name: min(entry[0] for entry in units[name])):
        entries = sorted(units[unit], key=lambda entry: entry[0])
        print(f"\n{unit}: {sum(e[2]['below_zero'] for e in entries)} below 0, "
              f"{sum(e[2]['below_bound'] for e in entries)} below {args.bound:+.2f}")
        for worst, name, group in entries:
            slack, start, end = group["worst"]
            print(f"  {slack:+7.3f}  {name}  ({group['below_zero']} below 0, {group['below_bound']} under bound)"
                  f"  worst from {group_of(start)}")


if __name__ == "__main__":
    main()
