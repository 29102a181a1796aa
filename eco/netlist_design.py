#!/usr/bin/env python3
"""Rewrites a copied design description so that its relative paths name the copy."""

import json
import sys


def prefixed(path, prefix):
    if path.startswith("/") or path.startswith(prefix):
        return path
    return prefix + path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_design.py DESIGN_JSON PREFIX/")
    name, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
    with open(name) as file:
        design = json.load(file)

    design["files"] = [prefixed(path, prefix) for path in design["files"]]
    design["inc"] = [prefixed(path, prefix) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(path, prefix) for path in bench.get(key, [])]
    if design.get("model"):
        design["model"] = prefixed(design["model"], prefix)
    flow = design.get("flow", {})
    if "sdc" in flow:
        flow["sdc"] = [prefixed(path, prefix) for path in flow["sdc"]]

    with open(name, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
