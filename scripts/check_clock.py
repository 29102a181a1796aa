#!/usr/bin/env python3
"""Judges the core_clk tree from the slow- and fast-corner tables of check_clock.tcl."""

import argparse
import os
import sys

CLOCK = "core_clk"
PORT_SPREAD_SHARE = 0.03
PORT_SPREAD_FLOOR = 0.5


class TableError(Exception):
    pass


def log_errors(table_path):
    log = os.path.splitext(table_path)[0] + ".log"
    try:
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if line.startswith(("Error", "[ERROR"))]
    except OSError:
        return ", and its session wrote no log %s" % log
    return ", see %s%s" % (log, "".join("\n    " + line for line in lines[-3:]))


def read_table(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle]
    except OSError as error:
        raise TableError("%s: %s%s" % (path, error.strerror, log_errors(path)))
    if not lines or lines[-1] != ["end"] or lines[0][0] != "corner":
        raise TableError("%s: incomplete, because its session stopped early%s" % (path, log_errors(path)))

    table = {"corner": lines[0][1], "pattern": lines[0][2], "periods": {}, "pins": {}}
    for number, words in enumerate(lines[1:-1], 2):
        try:
            if words[0] == "clock":
                table["periods"][words[1]] = float(words[2])
            elif words[0] == "pin":
                name, kind, head, tap, matched, levels, port = words[1:]
                table["pins"][name] = {"kind": kind, "head": head, "tap": tap, "matched": matched == "1",
                                       "levels": int(levels), "port": port == "1", "rows": []}
            elif words[0] == "arrival":
                name, clock, source = words[1:4]
                times = [None if word == "-" else float(word) for word in words[4:8]]
                table["pins"][name]["rows"].append((clock, source, times))
            else:
                raise ValueError("unknown row")
        except (ValueError, KeyError, IndexError) as error:
            raise TableError("%s:%d: cannot read %r (%s)" % (path, number, "\t".join(words), error))
    return table


def latency(table, pin, clock):
    """Midway between early and late, of the pin's rise after the clock edge that launched it."""
    early, late = [], []
    for row_clock, source, (rise_early, rise_late, _, _) in pin["rows"]:
        if row_clock != clock or rise_early is None or rise_late is None:
            continue
        edge = 0.0 if source == "^" else table["periods"][clock] / 2
        early.append(rise_early - edge)
        late.append(rise_late - edge)
    return (min(early) + max(late)) / 2 if early else None


def widths(table, pin, clock):
    """Narrowest high and low pulse at the pin, the late edge opening and the early one closing."""
    rises, falls = [], []
    for row_clock, _, (rise_early, rise_late, fall_early, fall_late) in pin["rows"]:
        if row_clock == clock:
            rises += [time for time in (rise_early, rise_late) if time is not None]
            falls += [time for time in (fall_early, fall_late) if time is not None]
    if not rises or not falls:
        return None
    period = table["periods"][clock]
    return (min(falls) - max(rises)) % period, (min(rises) - max(falls)) % period


def stats(values):
    return len(values), sum(values) / len(values), min(values), max(values)


def stats_line(label, values, width=40):
    return "  %-*s %5d  %6.3f  %6.3f  %6.3f" % (width, label, *stats(values))


def clock_of(pin):
    clocks = sorted({row[0] for row in pin["rows"]})
    return clocks[0] if len(clocks) == 1 else ",".join(clocks) or "none"


def report(table):
    """Prints one corner and returns its core_clk figures."""
    corner = table["corner"]
    pins = table["pins"]
    registers = {}
    for name, pin in pins.items():
        if pin["kind"] == "register":
            clock = clock_of(pin)
            time = latency(table, pin, clock) if clock in table["periods"] else None
            if time is not None:
                registers.setdefault(clock, {})[name] = time
    if not registers.get(CLOCK):
        raise TableError("%s: no %s register arrival" % (corner, CLOCK))
    missed = [name for name, pin in pins.items() if pin["kind"] == "register" and pin["rows"]
              and not any(name in times for times in registers.values())]
    if missed:
        raise TableError("%s: no rise arrival read at %d register clock pins, for example %s"
                         % (corner, len(missed), missed[0]))
    unclocked = [name for name, pin in pins.items() if pin["kind"] == "register" and not pin["rows"]]

    print("%s, clock arrival in ns, midway between early and late" % corner)
    print("  %-10s %9s  %6s  %8s  %6s  %6s  %s"
          % ("clock", "registers", "mean", "earliest", "latest", "skew", "skew/mean"))
    figures = {}
    for clock in sorted(registers, key=lambda clock: clock != CLOCK):
        count, mean, low, high = stats(list(registers[clock].values()))
        note = "" if clock == CLOCK else "  (not judged)"
        print("  %-10s %9d  %6.3f  %8.3f  %6.3f  %6.3f  %5.1f %%%s" % (clock, count, mean, low, high, high - low,
                                                                     100 * (high - low) / mean, note))
        if clock == CLOCK:
            figures = {"mean": mean, "earliest": low, "latest": high, "skew": high - low, "share": (high - low) / mean}
    if unclocked:
        print("  %d registers without a clock arrival, for example %s" % (len(unclocked), unclocked[0]))

    # Branches and taps, over the registers of both clocks
    timed = {name: time for times in registers.values() for name, time in times.items()}
    print("  %-40s %5s  %6s  %6s  %6s" % ("branch", "count", "mean", "min", "max"))
    for head in sorted({pins[name]["head"] for name in timed}):
        print(stats_line(head, [time for name, time in timed.items() if pins[name]["head"] == head]))

    matched = [name for name in timed if pins[name]["matched"]]
    if len(matched) < len(timed):
        print("  No cell on the clock path of %d registers matches %s: the first buffer below the branch head "
              "stands in as their tap." % (len(timed) - len(matched), table["pattern"]))
    print("  %-40s %5s  %6s  %6s  %6s  %s" % ("tap", "count", "mean", "min", "max", "levels"))
    for tap in sorted({pins[name]["tap"] for name in timed}):
        group = [name for name in timed if pins[name]["tap"] == tap]
        levels = sorted({pins[name]["levels"] for name in group})
        print(stats_line(tap, [timed[name] for name in group]) + "  %s" % (
            levels[0] if len(levels) == 1 else "%d to %d" % (levels[0], levels[-1])))

    # SRAM clock pins
    for clock in table["periods"]:
        times = [latency(table, pin, clock) for pin in pins.values() if pin["kind"] == "sram"]
        times = [time for time in times if time is not None]
        if times:
            print(stats_line("SRAM clock pins (%s)" % clock, times))
    tied = sorted(name for name, pin in pins.items() if pin["kind"] == "sram" and not pin["rows"])
    if tied:
        print("  %d SRAM clock pins carry no clock: %s" % (len(tied), ", ".join(
            "%s (from %s)" % (name, pins[name]["head"]) for name in tied)))

    # Port registers
    mean = figures["mean"]
    offsets = [time - mean for name, time in registers[CLOCK].items() if pins[name]["port"]]
    if offsets:
        limit = max(PORT_SPREAD_SHARE * table["periods"][CLOCK], PORT_SPREAD_FLOOR)
        worst = max(offsets, key=abs)
        print("  %d %s port registers, arrival minus mean: %+.3f to %+.3f, worst %.3f against %.3f (report only)"
              % (len(offsets), CLOCK, min(offsets), max(offsets), abs(worst), limit))
    else:
        print("  no %s port register found" % CLOCK)

    # Pulse widths
    for kind, label in (("sram", "SRAM clock pins"), ("gate_in", "clock gate CLK"), ("gate_out", "clock gate GCLK")):
        found = []
        for name, pin in pins.items():
            if pin["kind"] == kind and pin["rows"]:
                clock = clock_of(pin)
                pulse = widths(table, pin, clock) if clock in table["periods"] else None
                if pulse is None:
                    raise TableError("%s: no rise and fall arrival at %s" % (corner, name))
                found.append((pulse, table["periods"][clock], name))
        if found:
            high = min(found, key=lambda item: item[0][0] / item[1])
            low = min(found, key=lambda item: item[0][1] / item[1])
            print("  %-16s %3d pins, narrowest high %.3f ns (%.1f %%) at %s, low %.3f ns (%.1f %%) at %s" % (
                label, len(found), high[0][0], 100 * high[0][0] / high[1], high[2],
                low[0][1], 100 * low[0][1] / low[1], low[2]))
    print()
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="table of the slow corner")
    parser.add_argument("--fast", required=True, help="table of the fast corner")
    parser.add_argument("--max-insertion", type=float, required=True, help="mean insertion at the slow corner, ns")
    parser.add_argument("--max-skew", type=float, required=True, help="skew at the slow corner, ns")
    args = parser.parse_args()

    failures = []
    figures = {}
    for side, path in (("slow", args.slow), ("fast", args.fast)):
        try:
            figures[side] = report(read_table(path))
        except TableError as error:
            failures.append(str(error))

    if "slow" in figures:
        slow = figures["slow"]
        if slow["mean"] > args.max_insertion:
            failures.append("%s mean insertion %.3f ns at the slow corner is over %.3f ns"
                            % (CLOCK, slow["mean"], args.max_insertion))
        if slow["skew"] > args.max_skew:
            failures.append("%s skew %.3f ns at the slow corner is over %.3f ns" % (CLOCK, slow["skew"], args.max_skew))
    if len(figures) == 2:
        slow, fast = figures["slow"], figures["fast"]
        print("%s skew/mean: %.1f %% slow, %.1f %% fast" % (CLOCK, 100 * slow["share"], 100 * fast["share"]))
        if fast["share"] > slow["share"]:
            failures.append("%s skew is a larger share of the insertion at the fast corner (%.1f %%) than at the "
                            "slow one (%.1f %%)" % (CLOCK, 100 * fast["share"], 100 * slow["share"]))

    for failure in failures:
        print("FAIL: " + failure)
    print("CLOCK FAIL" if failures else "CLOCK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
