#!/usr/bin/env python3
# Release 1.4's sign-off configuration with the corrected bench, and the mutants and coverage of both benches

import argparse
import csv
import json
import os
import re
import sys
import tomllib


class CompareError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CompareError("cannot read %s: %s" % (path, error))


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise CompareError("%s names %s %d times, not once" % (where, old, text.count(old)))
    return text.replace(old, new)


# Scratch configuration
# It differs from the release's in the design description it names and in the extra bench's copy of
# valga_acq_tb.sv; the description differs in the design bench's copy alone. Both are checked by reading
# them back.
def write_config(args):
    text = read_text(args.config)
    config = tomllib.loads(text)
    design_path = config.get("design")
    if not design_path:
        raise CompareError("%s names no design description" % args.config)
    design = json.loads(read_text(design_path))
    files = design["bench"]["files"]
    if files.count(args.bench) != 1:
        raise CompareError("%s does not list %s once among its bench files" % (design_path, args.bench))
    files[files.index(args.bench)] = args.corrected

    folder = os.path.dirname(args.out)
    scratch_design = os.path.join(folder, "design.json")
    text = replace_once(text, 'design = "%s"' % design_path, 'design = "%s"' % scratch_design, args.config)
    text = replace_once(text, '"%s"' % args.bench, '"%s"' % args.corrected, args.config)

    scratch = tomllib.loads(text)
    scratch["design"] = design_path
    for bench in scratch.get("extra_bench", []):
        bench["files"] = [args.bench if name == args.corrected else name for name in bench["files"]]
    if scratch != config:
        raise CompareError("the scratch configuration differs from %s in more than the bench" % args.config)

    os.makedirs(folder, exist_ok=True)
    with open(scratch_design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    with open(args.out, "w") as handle:
        handle.write(text)
    print("%s: %s with %s in place of %s" % (args.out, args.config, args.corrected, args.bench))


# Mutants, row by row
def read_mutants(folder):
    path = os.path.join(folder, "mutants", "mutants.csv")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or not {"number", "draw", "verdict", "change"} <= set(rows[0]):
        raise CompareError("%s holds no mutants" % path)
    return {(row["number"], row["draw"]): row for row in rows}


def compare_mutants(locked_folder, corrected_folder):
    locked = read_mutants(locked_folder)
    corrected = read_mutants(corrected_folder)
    problems = []
    if sorted(locked) != sorted(corrected) or any(locked[key]["change"] != corrected[key]["change"] for key in locked):
        problems.append("the two runs drew different mutants")
    print("%-8s %-8s %-12s %-12s %s" % ("mutant", "draw", "locked", "corrected", "change"))
    for key in sorted(locked, key=lambda key: int(key[0])):
        row = locked[key]
        other = corrected.get(key, {"verdict": "(missing)"})
        mark = ""
        if row["verdict"] == "caught" and other["verdict"] != "caught":
            mark = "  LOST"
            problems.append("mutant %s (%s) is caught by the locked bench alone" % key)
        print("%-8s %-8s %-12s %-12s %s%s" % (key[0], key[1], row["verdict"], other["verdict"],
                                            row["change"][:100], mark))
    for draw in sorted({key[1] for key in locked}):
        counts = [sum(1 for key, row in rows.items() if key[1] == draw and row["verdict"] == "caught")
                  for rows in (locked, corrected)]
        total = sum(1 for key in locked if key[1] == draw)
        print("draw %s: locked catches %d, corrected %d, of %d rows" % (draw, counts[0], counts[1], total))
    return problems


# Coverage, as sets of what was not reached
def read_uncovered(folder):
    path = os.path.join(folder, "coverage", "uncovered.txt")
    with open(path) as handle:
        rows = {tuple(line.rstrip("\n").split("\t")) for line in handle if line.strip()}
    report = json.loads(read_text(os.path.join(folder, "report.json")))
    check = report["checks"].get("coverage") or {}
    items = {item["name"]: item for item in check.get("items", [])}
    if "lines" not in items or "branches" not in items:
        raise CompareError("%s/report.json has no coverage of lines and branches" % folder)
    return rows, items, check.get("figures", {})


def not_covered(text):
    match = re.search(r"covered; not (.*?); see ", text)
    return set(match.group(1).split(", ")) if match else set()


def compare_coverage(locked_folder, corrected_folder):
    locked, locked_items, locked_figures = read_uncovered(locked_folder)
    corrected, corrected_items, corrected_figures = read_uncovered(corrected_folder)
    problems = []
    for kind in ("lines", "branches"):
        print("%s: locked %s" % (kind, locked_items[kind]["text"]))
        print("%s: corrected %s" % (kind, corrected_items[kind]["text"]))
        missed = [re.search(r"(\d+) of (\d+) covered", items[kind]["text"]) for items in (locked_items, corrected_items)]
        if None in missed or missed[0].group(2) != missed[1].group(2):
            problems.append("%s: the two runs count different totals" % kind)
        elif int(missed[1].group(1)) < int(missed[0].group(1)):
            problems.append("%s: the corrected bench covers fewer" % kind)

        # uncovered.txt gives a case item once, so the report's own list names lines that the file leaves out
        named = [not_covered(items[kind]["text"]) for items in (locked_items, corrected_items)]
        for place in sorted(named[1] - named[0]):
            problems.append("%s: only the corrected bench leaves %s uncovered" % (kind, place))
    print("uncovered: locked %d rows, corrected %d rows" % (len(locked), len(corrected)))
    for row in sorted(corrected - locked):
        problems.append("only the corrected bench leaves %s uncovered" % " ".join(row))
    for row in sorted(locked - corrected):
        print("covered by the corrected bench alone: %s" % " ".join(row))
    return problems


def compare(args):
    problems = []
    for check, compare_check in (("mutants", compare_mutants), ("coverage", compare_coverage)):
        locked = os.path.join(args.locked, check)
        corrected = os.path.join(args.corrected, check)
        print("== %s" % check)
        try:
            for folder in (locked, corrected):
                verdict = read_text(folder + ".log").strip().splitlines()
                if not verdict or not verdict[-1].startswith("SIGNOFF "):
                    raise CompareError("%s.log has no verdict" % folder)
                print("%s: %s" % (folder, verdict[-1]))
            problems += compare_check(locked, corrected)
        except (CompareError, OSError, ValueError, KeyError) as error:
            problems.append("%s: %s" % (check, error))
        print()
    for problem in problems:
        print("FAIL %s" % problem)
    print("mutants and coverage: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Sign-off's mutants and coverage for the locked and corrected bench")
    commands = parser.add_subparsers(dest="command", required=True)
    config = commands.add_parser("config", help="write the scratch configuration and design description")
    config.add_argument("--config", required=True, help="release 1.4's configuration")
    config.add_argument("--bench", required=True, help="the locked valga_acq_tb.sv, as the configuration names it")
    config.add_argument("--corrected", required=True, help="the corrected copy, from the project's root")
    config.add_argument("--out", required=True, help="scratch configuration; design.json goes beside it")
    report = commands.add_parser("compare", help="compare the two benches' mutants and coverage")
    report.add_argument("--locked", required=True, help="folder with the locked bench's sign-off outputs mutants/ and coverage/ and their logs")
    report.add_argument("--corrected", required=True, help="the same for the corrected bench")
    args = parser.parse_args()

    try:
        if args.command == "config":
            write_config(args)
            return 0
        return compare(args)
    except (CompareError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print("FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
