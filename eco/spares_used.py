#!/usr/bin/env python3
"""Spare cells that a metal change connected, read from the change's manifest.

python3 eco/spares_used.py build/compact/metal/patch/metal_patch.json

The manifest is the metal_patch.json that eco/metal_patch.py or eco/status_metal.py writes beside the
patch. Its "spares" object maps each spare cell that the patch takes to the cell kind it serves as, and
"spares_used" counts them. The names are printed one per line, sorted, for the spares check's --used.
A missing or unreadable manifest, a missing or malformed "spares" object, a name that is not a spare
cell's, or a count that disagrees with the object stops with an error and prints nothing.
"""

import argparse
import json
import re
import sys

SPARE = re.compile(r"spare_\d+_\w+")


def spares_used(path):
    try:
        with open(path) as file:
            manifest = json.load(file)
    except (OSError, ValueError) as error:
        raise ValueError("cannot read the manifest %s: %s" % (path, error))
    if not isinstance(manifest, dict):
        raise ValueError("%s holds no manifest object" % path)
    spares = manifest.get("spares")
    if not isinstance(spares, dict):
        raise ValueError("%s has no \"spares\" object" % path)
    count = manifest.get("spares_used")
    if not isinstance(count, int) or isinstance(count, bool):
        raise ValueError("%s has no whole \"spares_used\" count" % path)
    if count != len(spares):
        raise ValueError("%s counts %d spares used but names %d" % (path, count, len(spares)))
    wrong = sorted(name for name in spares if not isinstance(name, str) or not SPARE.fullmatch(name))
    if wrong:
        raise ValueError("%s names cells that are not spare cells: %s" % (path, ", ".join(wrong[:3])))
    return sorted(spares)


def main():
    parser = argparse.ArgumentParser(description="spare cells that a metal change connected, from its manifest")
    parser.add_argument("manifest", help="metal_patch.json of the metal change")
    args = parser.parse_args()
    try:
        names = spares_used(args.manifest)
    except ValueError as error:
        sys.exit("spares used: error: %s" % error)
    for name in names:
        print(name)


if __name__ == "__main__":
    main()
