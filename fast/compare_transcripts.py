#!/usr/bin/env python3
# Transcripts of release 1.4's locked bench and of its corrected copy, run by run

import argparse
import os
import re
import sys

# Lines that Verilator adds at the end of a run: the $finish with its source line, and the run report with
# wall time. They are not part of the bench's transcript.
RUNTIME_LINES = [
    re.compile(r"^- .*: Verilog \$finish$"),
    re.compile(r"^- S i m u l a t i o n   R e p o r t: "),
    re.compile(r"^- Verilator: "),
]

# Sweeps that the placement correction changes, by test
SWEEPS = {
    "abort": "PROGRESS",
    "dropped_progress": "PROGRESS",
    "registers": "capture end",
    "dropped_end": "capture end",
}

# First line of each sweep, in either bench
SWEEP_START = {
    "PROGRESS": re.compile(r"^search before the PROGRESS sweep: "),
    "capture end": re.compile(r"^(placed search: |search with the last word of a capture |"
                              r"search commands about the last word of a capture)"),
}

# Sweep results, shown side by side
SWEEP_RESULT = {
    "PROGRESS": re.compile(r"^PROGRESS sweep: first record "),
    "capture end": re.compile(r"^end of a capture: "),
}

# End-of-run lines that count the sweep's own events, and may differ in their numbers alone
COUNTED = [
    re.compile(r"^aborts: \d+ took effect, \d+ ignored, BUSY read 0 at most \d+ ns after the acknowledge$"),
    re.compile(r"^FIGURE cycles \d+$"),
]
END_LINE = re.compile(r"^BENCH (PASS$|FAIL)")
PLACED = re.compile(r"^placed (\w+): aim (-?\d+), landed (-?\d+)$")


class CompareError(Exception):
    pass


def read_runs(folder):
    path = os.path.join(folder, "runs.tsv")
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        raise CompareError("cannot read %s: %s" % (path, error))
    if not rows or any(len(row) != 4 for row in rows):
        raise CompareError("%s holds no runs or a malformed row" % path)
    return [(bench, top, run) for bench, top, _, run in rows]


def run_name(bench, run):
    words = [word.lstrip("+") for word in run.split() if not word.startswith("+period_ns=")]
    return "%s %s" % (bench, ",".join(words))


def test_of(run):
    for word in run.split():
        if word.startswith("+test="):
            return word[len("+test="):]
    return "workload"


def transcript(path):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    return [line for line in lines if not any(pattern.match(line) for pattern in RUNTIME_LINES)]


def verdict(folder, index):
    log = os.path.join(folder, "run%d.log" % index)
    status = log + ".rc"
    if not os.path.isfile(log):
        return "FAIL", "no log", None
    lines = transcript(log)
    try:
        with open(status) as handle:
            code = int(handle.read().strip())
    except (OSError, ValueError):
        return "FAIL", "no exit status", lines
    if code != 0:
        return "FAIL", "exit %d" % code, lines
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        return "FAIL", "BENCH FAIL", lines
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return "FAIL", "no BENCH PASS", lines
    return "PASS", "", lines


def first_difference(locked, corrected, offset=0):
    for number, (left, right) in enumerate(zip(locked, corrected)):
        if left != right:
            return offset + number + 1, left, right
    if len(locked) != len(corrected):
        number = min(len(locked), len(corrected))
        return (offset + number + 1, locked[number] if number < len(locked) else "(end)",
                corrected[number] if number < len(corrected) else "(end)")
    return None


def sweep_start(lines, sweep):
    for number, line in enumerate(lines):
        if SWEEP_START[sweep].match(line):
            return number
    return None


# The end-of-run lines begin at the first count or verdict behind the sweep. The gate probe's own summary
# follows the verdict in the extra bench.
def tail_start(lines, start):
    for number in range(start, len(lines)):
        if END_LINE.match(lines[number]) or any(pattern.match(lines[number]) for pattern in COUNTED):
            return number
    return None


def numbers_out(line):
    if any(pattern.match(line) for pattern in COUNTED):
        return re.sub(r"\d+", "N", line)
    return line


# A note for the table alone: a difference in numbers only, such as the cycle of a record, is still a difference
def numbers_only(locked, corrected):
    digits = lambda lines: [re.sub(r"\d+", "N", line) for line in lines]
    return " (numbers only)" if digits(locked) == digits(corrected) else ""


def compare(locked, corrected, sweep):
    if locked is None or corrected is None:
        return "DIFFERENT: a transcript is missing"
    if locked == corrected:
        return "equal"
    if sweep is None:
        number, left, right = first_difference(locked, corrected)
        return "DIFFERENT at line %d%s: %r / %r" % (number, numbers_only(locked, corrected), left, right)

    # Equal up to the sweep, and in the end-of-run lines after it
    starts = [sweep_start(lines, sweep) for lines in (locked, corrected)]
    if None in starts:
        return "DIFFERENT: no %s sweep in the %s transcript" % (sweep, "locked" if starts[0] is None else "corrected")
    difference = first_difference(locked[:starts[0]], corrected[:starts[1]])
    if difference:
        return "DIFFERENT at line %d, before the sweep%s: %r / %r" % (
            difference[0], numbers_only(locked[:starts[0]], corrected[:starts[1]]), difference[1], difference[2])
    ends = [tail_start(locked, starts[0]), tail_start(corrected, starts[1])]
    if None in ends:
        return "DIFFERENT: the sweep has no end-of-run lines after it"
    difference = first_difference([numbers_out(line) for line in locked[ends[0]:]],
                                  [numbers_out(line) for line in corrected[ends[1]:]], ends[0])
    if difference:
        return "DIFFERENT at locked line %d, after the sweep: %r / %r" % difference
    return "equal outside sweep"


def sweep_summary(lines, sweep):
    if lines is None:
        return "(none)", 0, 0
    results = [line for line in lines if SWEEP_RESULT[sweep].match(line)]
    placed = [PLACED.match(line) for line in lines]
    placed = [match for match in placed if match]
    missed = [match for match in placed if match.group(2) != match.group(3)]
    return (results[-1] if results else "(no result line)"), len(placed), len(missed)


def main():
    parser = argparse.ArgumentParser(description="Compares the locked and corrected benches' transcripts")
    parser.add_argument("folder", help="folder with locked/ and corrected/, each with runs.tsv and runN.log(.rc)")
    parser.add_argument("--title", default="", help="name of the simulator, for the table")
    args = parser.parse_args()

    try:
        runs = read_runs(os.path.join(args.folder, "locked"))
        if read_runs(os.path.join(args.folder, "corrected")) != runs:
            raise CompareError("the two benches' run lists differ")
    except CompareError as error:
        print("FAIL %s" % error)
        return 1

    rows = []
    sweeps = []
    failures = 0
    for index, (bench, _, run) in enumerate(runs, 1):
        locked_verdict, locked_reason, locked = verdict(os.path.join(args.folder, "locked"), index)
        corrected_verdict, corrected_reason, corrected = verdict(os.path.join(args.folder, "corrected"), index)
        sweep = SWEEPS.get(test_of(run))
        outcome = compare(locked, corrected, sweep)
        if locked_verdict != "PASS" or corrected_verdict != "PASS" or outcome.startswith("DIFFERENT"):
            failures += 1
        rows.append((run_name(bench, run), " ".join([locked_verdict, locked_reason]).strip(),
                     " ".join([corrected_verdict, corrected_reason]).strip(), outcome))
        if sweep:
            sweeps.append((run_name(bench, run), sweep, sweep_summary(locked, sweep), sweep_summary(corrected, sweep)))

    # Table of runs
    widths = [max(len(row[column]) for row in rows + [("run", "locked", "corrected", "")]) for column in range(3)]
    print("%s: locked bench against corrected bench, %d runs" % (args.title or args.folder, len(rows)))
    print()
    print("  ".join(["run".ljust(widths[0]), "locked".ljust(widths[1]), "corrected".ljust(widths[2]), "transcripts"]))
    for row in rows:
        print("  ".join([row[0].ljust(widths[0]), row[1].ljust(widths[1]), row[2].ljust(widths[2]), row[3]]))

    # Sweep results
    print()
    for name, sweep, locked, corrected in sweeps:
        same = "same" if locked[0] == corrected[0] else "differs"
        print("%s, %s sweep (%s):" % (name, sweep, same))
        print("  locked:    %s" % locked[0])
        print("  corrected: %s" % corrected[0])
        print("  corrected placed %d commands, %d off their aim" % (corrected[1], corrected[2]))
    print()
    print("%d runs, %d with a failing run or an unexpected difference" % (len(rows), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
