#!/usr/bin/env python3
# File lists and runs of the grade's benches, each run with the copy's core period added last

import argparse
import glob
import json
import os
import sys
import tomllib


class PlanError(Exception):
    pass


def load_design(copy):
    path = os.path.join(copy, "design.json")
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise PlanError("cannot read %s: %s" % (path, error))
    periods = [clock.get("period_ns") for clock in design.get("clocks") or [] if clock.get("port") == "core_clk"]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise PlanError("%s gives no single core_clk period" % path)
    return design, periods[0]


def load_extra_benches(config):
    try:
        with open(config, "rb") as handle:
            return tomllib.load(handle).get("extra_bench", [])
    except (OSError, ValueError) as error:
        raise PlanError("cannot read %s: %s" % (config, error))


def existing(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise PlanError("missing %s" % ", ".join(missing))
    return paths


def same_file(path, others):
    return any(os.path.exists(other) and os.path.samefile(path, other) for other in others)


def main():
    parser = argparse.ArgumentParser(description="Writes the file lists and run table of the grade's benches")
    parser.add_argument("--copy", required=True, help="root of the grade's copy")
    parser.add_argument("--config", required=True, help="sign-off configuration that holds the extra benches")
    parser.add_argument("--out", required=True, help="folder for the file lists and runs.tsv")
    parser.add_argument("--netlist", help="a netlist in place of the RTL; only the extra benches then run")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models for the netlist")
    args = parser.parse_args()

    try:
        copy = os.path.abspath(args.copy)
        design, period = load_design(copy)
        extra = load_extra_benches(args.config)
        in_copy = lambda names: [os.path.join(copy, name) for name in names]
        models = sorted(glob.glob(os.path.join(copy, "model", "sram", "*.v")))
        cells = sorted(glob.glob(os.path.join(copy, "tb", "cells", "*.v")))
        if not models:
            raise PlanError("no SRAM models in %s/model/sram" % copy)
        header = ["+incdir+" + os.path.join(copy, "tb"), "--timescale", design["bench"].get("timescale") or "1ns/1ps"]

        # Benches: the design's own on the RTL, then each extra bench
        benches = []
        if args.netlist:
            if not os.path.isfile(args.netlist) or os.path.getsize(args.netlist) == 0:
                raise PlanError("no netlist %s" % args.netlist)
            design_part = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="] + existing(args.cells) + models + \
                [os.path.abspath(args.netlist)]
        else:
            design_part = existing(in_copy(design["files"])) + models + cells
            benches.append(("design", design["bench"]["top"], existing(in_copy(design["bench"]["files"])),
                            design["bench"]["plusargs"]))
        for number, bench in enumerate(extra, 1):
            files = existing([os.path.abspath(name) for name in bench["files"]])
            # The RTL has every model of tb/cells already, and a netlist takes the kit's
            files = [name for name in files if not same_file(name, cells)]
            benches.append(("extra%d" % number, bench["top"], files, bench["plusargs"]))
        if not any(runs for _, _, _, runs in benches):
            raise PlanError("no runs")

        # One file list for each bench, one line for each run
        os.makedirs(args.out, exist_ok=True)
        table = []
        for name, top, files, runs in benches:
            listing = os.path.join(os.path.abspath(args.out), name + ".f")
            with open(listing, "w") as handle:
                handle.write("\n".join(header + design_part + files) + "\n")
            for run in runs:
                if "\t" in run or "period_ns" in run:
                    raise PlanError("run %r sets its own period or holds a tab" % run)
                table.append("\t".join([name, top, listing, "%s +period_ns=%s" % (run, period)]))
        with open(os.path.join(args.out, "runs.tsv"), "w") as handle:
            handle.write("\n".join(table) + "\n")
    except (PlanError, KeyError, TypeError) as error:
        print("FAIL %s" % error)
        return 1
    print("%d runs at core_clk %s ns" % (len(table), period))
    return 0


if __name__ == "__main__":
    sys.exit(main())
