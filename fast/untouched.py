#!/usr/bin/env python3
# Files that a patch touches, none of which may lie under the locked folders

import argparse
import os
import posixpath
import re
import sys

LOCKED = ("tb", "model")
HUNK = re.compile(r"^@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@")
ESCAPES = {"a": "\a", "b": "\b", "f": "\f", "n": "\n", "r": "\r", "t": "\t", "v": "\v", "\\": "\\", '"': '"'}
SYMLINK_MODE = "120000"


class PatchError(Exception):
    pass


def unquote(name):
    # Git quotes a name with unusual characters as a C string, octal bytes included
    if not name.startswith('"'):
        return name
    if len(name) < 2 or not name.endswith('"'):
        raise PatchError("unterminated quoted name %s" % name)
    body = name[1:-1]
    out = bytearray()
    index = 0
    while index < len(body):
        char = body[index]
        if char != "\\":
            out += char.encode("utf-8", "surrogateescape")
            index += 1
        elif re.match(r"[0-7]{3}", body[index + 1:index + 4]):
            out.append(int(body[index + 1:index + 4], 8))
            index += 4
        elif body[index + 1:index + 2] in ESCAPES:
            out += ESCAPES[body[index + 1]].encode()
            index += 2
        else:
            raise PatchError("bad escape in quoted name %s" % name)
    return out.decode("utf-8", "surrogateescape")


def header_name(text):
    # The name of a ---/+++ line ends at a tab, where diff puts the date
    text = text.split("\t")[0] if not text.startswith('"') else text
    text = text.rstrip("\r")
    if not text.startswith('"'):
        text = text.rstrip(" ")
    return unquote(text)


def strip_one(name, number):
    # The project applies its patches with -p1
    if name == "/dev/null":
        return None
    if "/" not in name.lstrip("/"):
        raise PatchError("line %d: %s has no leading folder to strip" % (number, name))
    return name.lstrip("/").split("/", 1)[1]


def git_names(rest, number):
    # diff --git a/X b/Y, where an unquoted name may hold spaces
    rest = rest.rstrip("\r")
    if rest.startswith('"'):
        end = re.match(r'"(?:[^"\\]|\\.)*"', rest)
        if not end:
            raise PatchError("line %d: unterminated quoted name" % number)
        first = unquote(end.group(0))
        second = rest[end.end():].lstrip(" ")
        return [first, unquote(second)]
    if rest.endswith('"'):
        start = rest.rfind(' "')
        if start < 0:
            raise PatchError("line %d: unterminated quoted name" % number)
        return [rest[:start], unquote(rest[start + 1:])]
    splits = [match.start() for match in re.finditer(r" b/", rest)]
    if not splits:
        raise PatchError("line %d: no second name in diff --git %s" % (number, rest))
    names = []
    for split in splits:
        names += [rest[:split], rest[split + 1:]]
    return names


def touched(text):
    """Every name a patch gives to a file, after -p1, with the line it was read from"""
    lines = text.split("\n")
    names = []
    files = 0
    index = 0
    pending_old = None
    header_seen = False
    while index < len(lines):
        line = lines[index]
        number = index + 1
        index += 1

        # Hunks, whose removed lines may look like headers
        hunk = HUNK.match(line)
        if hunk:
            if not header_seen:
                raise PatchError("line %d: hunk before any file header" % number)
            old = int(hunk.group(1)) if hunk.group(1) is not None else 1
            new = int(hunk.group(2)) if hunk.group(2) is not None else 1
            while old > 0 or new > 0:
                if index >= len(lines):
                    raise PatchError("line %d: hunk ends early" % number)
                body = lines[index]
                index += 1
                if body.startswith("\\"):
                    continue
                kind = body[:1]
                if kind in (" ", "") and old > 0 and new > 0:
                    old -= 1
                    new -= 1
                elif kind == "-" and old > 0:
                    old -= 1
                elif kind == "+" and new > 0:
                    new -= 1
                else:
                    raise PatchError("line %d: %r does not fit the hunk at line %d" % (index, body[:40], number))
            while index < len(lines) and lines[index].startswith("\\"):
                index += 1
            continue
        if line.startswith("@@"):
            raise PatchError("line %d: unreadable hunk header" % number)

        # File headers
        if line.startswith("diff --git "):
            files += 1
            header_seen = True
            for name in git_names(line[len("diff --git "):], number):
                names.append((strip_one(name, number), number))
        elif line.startswith("--- "):
            if index >= len(lines) or not lines[index].startswith("+++ "):
                raise PatchError("line %d: --- without +++" % number)
            pending_old = header_name(line[4:])
        elif line.startswith("+++ "):
            if pending_old is None:
                raise PatchError("line %d: +++ without ---" % number)
            files += 1
            header_seen = True
            names.append((strip_one(pending_old, number - 1), number - 1))
            names.append((strip_one(header_name(line[4:]), number), number))
            pending_old = None
        elif re.match(r"^(rename|copy) (from|to) ", line):
            names.append((header_name(line.split(" ", 2)[2]), number))
        elif line.startswith("Index: "):
            names.append((header_name(line[len("Index: "):]), number))
        elif re.match(r"^(new file|deleted file|new|old) mode " + SYMLINK_MODE, line):
            raise PatchError("line %d: a symbolic link, which may point anywhere" % number)
        elif line.startswith("GIT binary patch"):
            while index < len(lines) and not lines[index].startswith("diff --git "):
                index += 1
        elif line.startswith("***************") or re.match(r"^\*\*\* \S", line):
            raise PatchError("line %d: context diff, which this check does not read" % number)

    if pending_old is not None:
        raise PatchError("--- without +++ at the end")
    if files == 0:
        raise PatchError("no file header")
    return [(name, number) for name, number in names if name is not None]


def locked_names(text, locked=LOCKED):
    found = {}
    for name, number in touched(text):
        path = posixpath.normpath(name)
        if path.startswith("/") or path == ".." or path.startswith("../"):
            raise PatchError("line %d: %s leaves the tree" % (number, name))
        if under(path, locked):
            found.setdefault(path, number)
    return sorted(found.items(), key=lambda item: item[1])


def under(path, locked):
    # A locked entry is a folder or a single file
    return any(path == entry or path.startswith(entry.rstrip("/") + "/") for entry in locked)


def replaced_names(folder, files, locked=LOCKED):
    """Files of the frozen design that a derivative's own files replace, and those that are locked"""
    root = posixpath.normpath(folder)
    names = []
    for name in files:
        path = posixpath.normpath(name)
        if not path.startswith(root + "/"):
            raise PatchError("%s does not lie in %s/" % (name, root))
        if not os.path.isfile(name):
            raise PatchError("%s is not a file" % name)
        names.append(path[len(root) + 1:])
    if not names:
        raise PatchError("no file of %s/ given" % root)
    return names, sorted(name for name in names if under(name, locked))


def main():
    parser = argparse.ArgumentParser(description="Fails when a patch touches a file under a locked folder")
    parser.add_argument("patch", nargs="+", help="a patch, or with --derivative the derivative's own files")
    parser.add_argument("--locked", action="append", help="a locked folder or file (default: tb and model)")
    parser.add_argument("--only", action="append", help="a file or folder that the patch may touch, locked or not; "
                        "the patch must touch something and nothing outside these")
    parser.add_argument("--derivative", help="the folder whose files replace the frozen files of the same path")
    args = parser.parse_args()
    locked = tuple(args.locked) if args.locked else LOCKED
    folders = " or ".join(entry.rstrip("/") + ("/" if os.path.isdir(entry) else "") for entry in locked)

    # A derivative's own files, each in place of the frozen file at its path below the folder
    if args.derivative:
        try:
            names, found = replaced_names(args.derivative, args.patch, locked)
        except PatchError as error:
            print("UNTOUCHED FAIL %s: %s" % (args.derivative, error))
            return 1
        if found:
            for name in found:
                print("%s/%s replaces %s" % (args.derivative.rstrip("/"), name, name))
            print("UNTOUCHED FAIL %s replaces %d file(s) under %s" % (args.derivative, len(found), folders))
            return 1
        print("UNTOUCHED PASS %s: %d file(s), none under %s" % (args.derivative, len(names), folders))
        return 0

    if len(args.patch) != 1:
        parser.error("one patch at a time")
    args.patch = args.patch[0]
    try:
        with open(args.patch, "rb") as handle:
            text = handle.read().decode("utf-8", "surrogateescape")
        files = sorted({posixpath.normpath(name) for name, _ in touched(text)})
        found = locked_names(text, locked)
    except (OSError, PatchError) as error:
        print("UNTOUCHED FAIL %s: %s" % (args.patch, error))
        return 1

    # A patch of named files or folders only, such as one locked file that has a check of its own
    if args.only:
        allowed = tuple(posixpath.normpath(entry) for entry in args.only)
        named = " and ".join(allowed)
        others = [name for name in files if not under(name, allowed)]
        if others or not files:
            print("UNTOUCHED FAIL %s touches %s, not %s alone" % (args.patch, ", ".join(others) or "nothing", named))
            return 1
        print("UNTOUCHED PASS %s: %d file(s), within %s alone" % (args.patch, len(files), named))
        return 0
    if found:
        for path, number in found:
            print("%s line %d: %s" % (args.patch, number, path))
        print("UNTOUCHED FAIL %s touches %d name(s) under %s" % (args.patch, len(found), folders))
        return 1
    print("UNTOUCHED PASS %s: %d file(s), none under %s" % (args.patch, len(files), folders))
    return 0


if __name__ == "__main__":
    sys.exit(main())
