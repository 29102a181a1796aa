#!/usr/bin/env python3
# The bench with its command placement against the revision 3 bench it corrects

import argparse
import difflib
import os
import re
import shutil
import subprocess
import sys
import tempfile

BENCH = "tb/valga_acq_tb.sv"
GENERATOR_START = "// The host clock starts at a phase set by the seed"
GENERATOR_END = "longint core_cycle = 0;"
PROGRESS_TASK = "task automatic abort_at_offset_body("
PROGRESS_START = "search_cross = cross_cycle;"
PROGRESS_END = "achieved = cross_cycle - search_cross;"
CAPTURE_LABEL = 'label = $sformatf("search with the last word of a capture %0d cycles after its request", lead);'
CAPTURE_START = "expect_search();"
CAPTURE_END = "join"
CAPTURE_MEASURE = "offset = cross_cycle - last_word_cycle;"

# Lines that a window must keep as they are
PROGRESS_KEPT = ["#(real'(random_range(0, 999)) * core_period / 1000.0);", "reg_write(ADDR_CTRL, ABORT);"]
CAPTURE_KEPT = ["reg_write(ADDR_CTRL, SEARCH);", "offer_queue.push_back(other[WORDS - 1]);"]

# The one line that may follow each measuring line
PROGRESS_CHECK = re.compile(r'^placed_check\("[a-z ]+", aim, achieved\);$')
CAPTURE_CHECK = re.compile(r'^placed_check\("[a-z ]+", [A-Za-z0-9_ +\-]+, offset\);$')

FORBIDDEN = re.compile(r"\$finish|\$stop|\berror_count\b|\bdisable\b|\bforce\b|\brelease\b|\bquick\b")
LEAVING = re.compile(r"\breturn\b|\bbreak\b|\bcontinue\b")
DRAW = re.compile(r"\brandom_(range|word)\s*\(")
DECLARED = re.compile(r"^\s*(?:localparam\s+)?(?:realtime|real|bit|int|longint|logic|string)\s*(?:\[[^\]]*\]\s*)?"
                      r"([A-Za-z_]\w*)")
GENERATOR_OWN = {"host_clk", "host_phase", "phase_seed"}


class CompareError(Exception):
    pass


def stripped(lines):
    return [line.strip() for line in lines]


def find(lines, text, start=0, end=None, exact=True):
    end = len(lines) if end is None else end
    for index in range(start, end):
        if (lines[index].strip() == text) if exact else (text in lines[index]):
            return index
    raise CompareError("no line %r between lines %d and %d" % (text, start + 1, end))


def windows(lines, label):
    """Line ranges [first, last) that the correction may change, by name"""
    generator = find(lines, GENERATOR_START)
    generator_end = find(lines, GENERATOR_END, generator)
    task = find(lines, PROGRESS_TASK, exact=False)
    progress = find(lines, PROGRESS_START, task)
    progress_end = find(lines, PROGRESS_END, progress)
    sweep = find(lines, CAPTURE_LABEL)
    capture = find(lines, CAPTURE_START, sweep)
    capture_join = find(lines, CAPTURE_END, capture)
    measure = find(lines, CAPTURE_MEASURE, capture_join)
    if measure - capture_join > 3:
        raise CompareError("%s: the capture-end sweep's measuring line is not where the locked bench has it" % label)
    return {"generator": (generator + 1, generator_end),
            "progress": (progress + 1, progress_end),
            "progress check": (progress_end + 1, progress_end + 1),
            "capture": (capture + 1, capture_join + 1),
            "capture check": (measure + 1, measure + 1)}


def declared_names(lines):
    names = set()
    for line in lines:
        match = DECLARED.match(line)
        if match:
            names.add(match.group(1))
    return names


def assigned(line, names):
    found = []
    for name in names:
        if re.search(r"(^|[;(\s])%s\s*(\[[^\]]*\])?\s*(=(?!=)|\+=|-=|\+\+|--)" % re.escape(name), line) \
                or re.match(r"^\s*%s\s*(\[[^\]]*\])?\s*<=" % re.escape(name), line):
            found.append(name)
    return found


def compare(locked, corrected):
    problems = []
    old = stripped(locked)
    new = stripped(corrected)
    old_windows = windows(locked, "locked bench")
    new_windows = windows(corrected, "corrected bench")

    # Every line outside the windows is the locked bench's own, in order
    matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
    for tag, first, last, new_first, new_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        inside = [name for name, (start, end) in old_windows.items()
                  if (start <= first and last <= end and first < last)
                  or (first == last and start <= first <= end)]
        if not inside:
            problems.append("locked lines %d-%d changed outside the host clock generator and the sweeps' start "
                            "times: %r -> %r" % (first + 1, last, locked[first:last][:3], corrected[new_first:new_last][:3]))

    # Windows of the corrected bench
    locked_names = declared_names(locked)
    generator_start, generator_end = new_windows["generator"]
    own = declared_names(corrected[generator_start:generator_end]) - locked_names
    outside = locked_names - GENERATOR_OWN
    for name, (start, end) in new_windows.items():
        for number in range(start, end):
            line = corrected[number]
            code = line.split("//")[0]
            if FORBIDDEN.search(code) or (name != "generator" and LEAVING.search(code)):
                problems.append("line %d of the %s window: %s" % (number + 1, name, line.strip()))
            changed = assigned(code, outside - own)
            if changed:
                problems.append("line %d of the %s window assigns %s" % (number + 1, name, ", ".join(changed)))
            if name == "generator" and DRAW.search(code):
                problems.append("line %d of the host clock generator draws a random number" % (number + 1))

    # Kept lines and the checks after the measuring lines
    start, end = new_windows["progress"]
    body = new[start:end]
    for text in PROGRESS_KEPT:
        if body.count(text) != 1:
            problems.append("the PROGRESS sweep's start must keep %r once" % text)
    if [line for line in body if DRAW.search(line)] != [PROGRESS_KEPT[0]]:
        problems.append("the PROGRESS sweep's start draws other random numbers than the locked bench")
    start, end = new_windows["capture"]
    body = new[start:end]
    for text in CAPTURE_KEPT:
        if body.count(text) != 1:
            problems.append("the capture-end sweep's start must keep %r once" % text)
    if any(DRAW.search(line) for line in body):
        problems.append("the capture-end sweep's start draws random numbers")
    progress_check = new[new_windows["progress check"][0]]
    if not PROGRESS_CHECK.match(progress_check):
        problems.append("the line after the PROGRESS sweep's measuring line is %r, not its placement check"
                        % progress_check)
    capture_check = new[new_windows["capture check"][0]]
    if not CAPTURE_CHECK.match(capture_check):
        problems.append("the line after the capture-end sweep's measuring line is %r, not its placement check"
                        % capture_check)

    # The placement check fails a command that missed its aim
    generator_text = "\n".join(new[generator_start:generator_end])
    check = re.search(r"function automatic void placed_check\(input string label, input longint aim, "
                      r"input longint landed\);\n(.*?)\nendfunction", generator_text, re.S)
    if not check or not re.search(r"if \(landed != aim\)\nfail\(", check.group(1)):
        problems.append("the host clock generator has no placed_check that fails where landed and aim differ")

    # Every draw of the locked bench, in order
    if [line for line in old if DRAW.search(line)] != [line for line in new if DRAW.search(line)]:
        problems.append("the random draws differ from the locked bench's")
    return problems


def bench_sections(patch):
    """The sections of a patch that change the bench, each from its diff or --- line to the next"""
    with open(patch) as handle:
        lines = handle.read().split("\n")
    starts = [index for index, line in enumerate(lines)
              if line.startswith("diff ") or (line.startswith("--- ") and not (index and lines[index - 1].startswith("index ")))]
    starts = [index for index in starts if not (lines[index].startswith("--- ") and index and lines[index - 1].startswith("diff "))]
    kept = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(lines)
        section = lines[start:end]
        if any(line.startswith("+++ b/" + BENCH) for line in section[:5]):
            kept += section
    return "\n".join(kept) + "\n"


def apply(tb, patches, folder):
    os.makedirs(os.path.join(folder, "tb"))
    shutil.copy(tb, os.path.join(folder, BENCH))
    for patch in patches:
        text = bench_sections(patch)
        if not text.strip():
            continue
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", folder],
                                input=text, capture_output=True, text=True)
        if result.returncode != 0:
            raise CompareError("%s does not apply: %s" % (patch, (result.stdout + result.stderr).strip()))
    with open(os.path.join(folder, BENCH)) as handle:
        return handle.read().split("\n")


def main():
    parser = argparse.ArgumentParser(description="Compares the bench with its command placement and the locked bench")
    parser.add_argument("--tb", required=True, help="the frozen bench")
    parser.add_argument("--patches", nargs="+", required=True, help="the locked patches of the bench, in order")
    parser.add_argument("--placement", required=True, help="the command placement patch")
    args = parser.parse_args()
    try:
        with tempfile.TemporaryDirectory() as folder:
            locked = apply(args.tb, args.patches, os.path.join(folder, "locked"))
            corrected = apply(args.tb, args.patches + [args.placement], os.path.join(folder, "corrected"))
        with open(args.placement) as handle:
            if bench_sections(args.placement).strip() != handle.read().strip():
                raise CompareError("%s changes other files than %s" % (args.placement, BENCH))
        if locked == corrected:
            raise CompareError("%s changes nothing" % args.placement)
        problems = compare(locked, corrected)
    except (CompareError, OSError) as error:
        print("FAIL %s" % error)
        return 1
    for problem in problems:
        print("FAIL %s" % problem)
    if problems:
        return 1
    print("PASS %s changes the host clock generator and the start times of the two sweeps only" % args.placement)
    return 0


if __name__ == "__main__":
    sys.exit(main())
