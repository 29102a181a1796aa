#!/usr/bin/env python3
"""Holds the area of the hold buffers in a DEF to a share of its standard-cell area."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_floorplan  # noqa: E402

# Hold repair names each buffer that it inserts hold1, hold2 and so on
HOLD_NAME = re.compile(r"hold\d+$")
LIMIT_PERCENT = 1.0


def physical_only(name, master):
    return master["class"] in ("CORE SPACER", "CORE WELLTAP") or re.search(r"__(lpflow_)?decap\w*_\d+$", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--lef", required=True, action="append", help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent of the standard-cell area")
    args = parser.parse_args()

    try:
        masters = check_floorplan.read_lef(args.lef)
        with open(args.def_file) as handle:
            parts = check_floorplan.sections(handle.read())
        if "COMPONENTS" not in parts:
            raise check_floorplan.ParseError("%s: no COMPONENTS section" % args.def_file)

        cell_area = 0.0
        hold_area = 0.0
        hold_cells = {}
        components = 0
        for statement in check_floorplan.statements(parts["COMPONENTS"]):
            words = statement.split()
            name, master_name = check_floorplan.plain(words[0]), words[1]
            if master_name not in masters:
                raise check_floorplan.ParseError("%s: %s has master %s, which no LEF given defines" %
                                                 (args.def_file, name, master_name))
            components += 1
            master = masters[master_name]
            if master["class"].startswith("BLOCK") or physical_only(master_name, master):
                continue
            area = master["width"] * master["height"]
            cell_area += area
            if HOLD_NAME.match(name):
                hold_area += area
                hold_cells[master_name] = hold_cells.get(master_name, 0) + 1
        if cell_area == 0:
            raise check_floorplan.ParseError("%s: no standard cells among %d components" % (args.def_file, components))
    except (OSError, KeyError, ValueError, check_floorplan.ParseError) as error:
        print("check_hold_area.py: %s" % error, file=sys.stderr)
        return 1

    share = 100.0 * hold_area / cell_area
    count = sum(hold_cells.values())
    print("%d hold buffers, %.1f um2 of %.1f um2 of standard cells (fill, decap and tap left out): %.2f%%, limit %.1f%%" %
          (count, hold_area, cell_area, share, args.limit))
    for master_name in sorted(hold_cells):
        print("  %s: %d" % (master_name, hold_cells[master_name]))
    if share >= args.limit:
        print("hold-buffer area over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
