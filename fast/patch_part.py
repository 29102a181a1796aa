#!/usr/bin/env python3
# The part of a git patch whose files lie under given folders, and a check that the rest of it
# gives exactly a derivative's own files

import argparse
import filecmp
import os
import posixpath
import re
import shutil
import subprocess
import sys
import tempfile

FOLDER = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, FOLDER)

import untouched  # noqa: E402


def sections(text):
    """Each file's section of a git patch, with the names it gives that file after -p1"""
    if not text.startswith("diff --git "):
        raise untouched.PatchError("the patch does not begin with a diff --git header")
    parts = re.split(r"(?m)^(?=diff --git )", text)[1:]
    named = []
    for part in parts:
        names = {posixpath.normpath(name) for name, _ in untouched.touched(part)}
        named.append((part, sorted(names)))
    return named


def split(text, keep):
    kept, rest = [], []
    for part, names in sections(text):
        inside = [untouched.under(name, keep) for name in names]
        if all(inside):
            kept.append((part, names))
        elif not any(inside):
            rest.append((part, names))
        else:
            raise untouched.PatchError("a section renames %s across the kept folders" % " to ".join(names))
    return kept, rest


def check_files(rest, derivative, files, root):
    # The frozen files, the rest of the patch applied to them, and each result against the own file
    names = sorted({name for _, section_names in rest for name in section_names})
    own = sorted(posixpath.relpath(posixpath.normpath(name), posixpath.normpath(derivative)) for name in files)
    problems = []
    for name in sorted(set(names) - set(own)):
        problems.append("%s/%s is missing, the patch changes %s" % (derivative, name, name))
    for name in sorted(set(own) - set(names)):
        problems.append("%s/%s replaces a file that the patch leaves alone" % (derivative, name))
    with tempfile.TemporaryDirectory() as work:
        for name in names:
            if os.path.isfile(os.path.join(root, name)):
                os.makedirs(os.path.dirname(os.path.join(work, name)) or work, exist_ok=True)
                shutil.copy2(os.path.join(root, name), os.path.join(work, name))
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", work],
                                input="".join(part for part, _ in rest), capture_output=True, text=True)
        if result.returncode != 0:
            problems.append("the patch does not apply to the frozen files: %s" % result.stdout.strip()[-300:])
        for name in sorted(set(names) & set(own)):
            made = os.path.join(work, name)
            if not os.path.isfile(made) or not filecmp.cmp(made, os.path.join(root, derivative, name), shallow=False):
                problems.append("%s/%s differs from the patch's %s" % (derivative, name, name))
    return names, problems


def main():
    parser = argparse.ArgumentParser(description="Prints the sections of a patch under the kept folders, or checks "
                                     "that the other sections give a derivative's own files")
    parser.add_argument("patch")
    parser.add_argument("--keep", action="append", required=True, help="a folder or file whose sections are kept")
    parser.add_argument("--derivative", help="with the derivative's own files: check them against the other sections")
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()
    root = os.getcwd()
    try:
        with open(args.patch, "rb") as handle:
            text = handle.read().decode("utf-8", "surrogateescape")
        kept, rest = split(text, tuple(args.keep))
        if not args.derivative:
            if not kept:
                raise untouched.PatchError("no section under %s" % ", ".join(args.keep))
            sys.stdout.write("".join(part for part, _ in kept))
            return 0
        names, problems = check_files(rest, args.derivative, args.files, root)
    except (OSError, untouched.PatchError) as error:
        print("PATCH PART FAIL %s: %s" % (args.patch, error))
        return 1
    if problems:
        for problem in problems:
            print(problem)
        print("PATCH PART FAIL %s: %d problem(s) with the files of %s/" % (args.patch, len(problems), args.derivative))
        return 1
    print("PATCH PART PASS %s: %d file(s) of %s/ equal the patch's, which keeps only %s" %
          (args.patch, len(names), args.derivative, ", ".join(args.keep)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
