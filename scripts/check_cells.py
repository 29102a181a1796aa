#!/usr/bin/env python3
"""Holds every instance of a netlist or DEF to the approved cells: the kit's cells less the don't-use list, and the SRAMs."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import check_floorplan  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

DONT_USE = os.path.join(HERE, "..", "flow", "dont_use.py")


class CellError(Exception):
    pass


def liberty_cells(path):
    with open(path, encoding="utf-8") as handle:
        return set(re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', handle.read(), re.M))


def physical_cells(lef_paths, known):
    """Kit cells that have a layout and no Liberty view: only supply pins, such as fill and taps."""
    masters = check_floorplan.read_lef(lef_paths)
    physical = set()
    for name, master in masters.items():
        if name in known:
            continue
        if all(pin["use"] in ("POWER", "GROUND") for pin in master["pins"].values()):
            physical.add(name)
    return physical


def instances(path):
    if path.endswith(".def"):
        with open(path) as handle:
            parts = check_floorplan.sections(handle.read())
        if "COMPONENTS" not in parts:
            raise CellError("%s: no COMPONENTS section" % path)
        found = {}
        for statement in check_floorplan.statements(parts["COMPONENTS"]):
            words = statement.split()
            found[check_floorplan.plain(words[0])] = words[1]
        return found
    netlist = Netlist(path)
    return {instance.name: instance.cell for instance in netlist.instances.values()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the installed Liberty that the don't-use list comes from")
    parser.add_argument("--lef", required=True, action="append", help="the kit's cell LEF")
    parser.add_argument("--macro", action="append", default=[], help="an approved macro")
    parser.add_argument("files", nargs="+", help="netlists (.v) and DEF files")
    args = parser.parse_args()

    failed = 0
    try:
        result = subprocess.run([sys.executable, DONT_USE, args.liberty], capture_output=True, text=True)
        if result.returncode != 0:
            raise CellError("dont_use.py failed: %s" % result.stderr.strip())
        barred = set(result.stdout.split())
        if not barred:
            raise CellError("dont_use.py gave an empty list")
        known = liberty_cells(args.liberty)
        physical = physical_cells(args.lef, known)
        approved = (known - barred) | physical | set(args.macro)
        print("%d approved cells: %d of the kit's %d with Liberty, %d fill and tap cells, %d macros; %d barred" %
              (len(approved), len(known - barred), len(known), len(physical), len(args.macro), len(barred)))

        for path in args.files:
            cells = instances(path)
            if not cells:
                raise CellError("%s: no instances" % path)
            counts = {}
            for cell in cells.values():
                counts[cell] = counts.get(cell, 0) + 1
            wrong = sorted(cell for cell in counts if cell not in approved)
            print("%s: %d instances of %d cells" % (path, len(cells), len(counts)))
            for cell in wrong:
                reason = "on the don't-use list" if cell in barred else "not a kit cell or approved macro"
                names = sorted(name for name, master in cells.items() if master == cell)
                print("  %s: %d instances, %s (%s)" % (cell, counts[cell], reason, ", ".join(names[:3])))
            failed += len(wrong)
    except (OSError, CellError, NetlistError, check_floorplan.ParseError) as error:
        print("check_cells.py: %s" % error, file=sys.stderr)
        return 1

    print("%d cells outside the approved list" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
