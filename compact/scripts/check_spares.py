#!/usr/bin/env python3
"""Holds the spare cells of a placed layout to their clusters, ties and reach."""

import argparse
import math
import re
import sys

REACH_UM = 150.0
MASTERS = ["nand2_1", "nor2_1", "inv_1", "inv_2", "mux2_1", "a21oi_1", "o21ai_1", "buf_2", "sdfrtp_1"]
LIBRARY = "sky130_fd_sc_hd__"
TIE = "conb_1"
FLOP = "sdfrtp_1"
NOT_LOGIC = re.compile(r"tap|fill|decap|diode")
SPARE = re.compile(r"spare_(\d+)_(\w+)$")


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not kind:
                raise ParseError("%s: macro %s has no SIZE or CLASS" % (path, name))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = {"direction": direction.group(1) if direction else "INPUT",
                                      "use": use.group(1) if use else "SIGNAL"}
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1), "pins": pins}
    if not masters:
        raise ParseError("no macros in the LEF files")
    return masters


# DEF

def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|NETS|REGIONS|GROUPS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def read_def(path, masters):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ParseError("%s: no UNITS" % path)
    layout = {"dbu": int(units.group(1)), "components": {}, "nets": {}, "regions": {}, "groups": {}}
    parts = sections(text)
    for name in ("COMPONENTS", "NETS"):
        if name not in parts:
            raise ParseError("%s: no %s section" % (path, name))

    for statement in statements(parts["COMPONENTS"]):
        match = re.match(r"(\S+)\s+(\S+)(.*)", statement)
        if not match:
            raise ParseError("%s: component line '%s'" % (path, statement[:60]))
        name, master, rest = match.groups()
        if master not in masters:
            raise ParseError("%s: component %s has master %s, which no LEF given defines" % (path, name, master))
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        component = {"name": plain(name), "master": master, "x": None, "y": None, "orient": None}
        if place:
            component.update(x=int(place.group(2)), y=int(place.group(3)), orient=place.group(4))
        layout["components"][plain(name)] = component

    for statement in statements(parts["NETS"]):
        name = plain(statement.split()[0])
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        layout["nets"][name] = connections

    for statement in statements(parts.get("REGIONS", "")):
        name = plain(statement.split()[0])
        boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layout["regions"][name] = [tuple(map(int, box)) for box in boxes]

    for statement in statements(parts.get("GROUPS", "")):
        words = statement.split()
        region = re.search(r"\+\s+REGION\s+(\S+)", statement)
        members = []
        for word in words[1:]:
            if word == "+":
                break
            members.append(plain(word))
        layout["groups"][plain(words[0])] = {"region": plain(region.group(1)) if region else None,
                                             "members": members}
    return layout


# Geometry

def centre(component, masters, dbu):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] / dbu + width / 2, component["y"] / dbu + height / 2


def is_logic(component, masters):
    kind = masters[component["master"]]["class"]
    return (kind.startswith("CORE") and kind not in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")
            and not NOT_LOGIC.search(component["master"]) and not SPARE.match(component["name"])
            and component["x"] is not None)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# Checks

def find_clusters(report, layout, masters, expected):
    clusters = {}
    strays = []
    for name, component in layout["components"].items():
        match = SPARE.match(name)
        if not match:
            continue
        index, role = int(match.group(1)), match.group(2)
        role = TIE if role == "tie" else role
        if role not in [TIE] + MASTERS or component["master"] != LIBRARY + role:
            strays.append(name)
            continue
        clusters.setdefault(index, {})[role] = component
    complete = sorted(index for index, members in clusters.items() if len(members) == len(MASTERS) + 1)
    report.check("clusters.count", complete == list(range(expected)) and len(clusters) == expected and not strays,
                 "%d complete clusters of %d cells, %d expected, numbered %s, %d stray spare cells %s" %
                 (len(complete), len(MASTERS) + 1, expected,
                  "0 to %d" % (expected - 1) if complete == list(range(expected)) else "irregularly",
                  len(strays), strays[:3]))
    unplaced = [m["name"] for members in clusters.values() for m in members.values() if m["x"] is None]
    report.check("clusters.placed", not unplaced, "%d spare cells unplaced %s" % (len(unplaced), unplaced[:3]))
    return {index: members for index, members in clusters.items() if index in complete}


def check_ties(report, layout, masters, clusters, used=()):
    """Every spare stays on its cluster's ties with its outputs open, except those that a metal change
    took into the logic (used): each of those must drive a load and take at least one input off the ties."""
    net_of = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            net_of[connection] = net
    loose = []
    driven = []
    scan = []
    idle = []
    taken = 0
    spare_names = {m["name"] for members in clusters.values() for m in members.values()}
    unknown = sorted(name for name in used if name not in spare_names)
    for index, members in sorted(clusters.items()):
        tie = members[TIE]["name"]
        low, high = "spare_%d_lo" % index, "spare_%d_hi" % index
        if net_of.get((tie, "LO")) != low or net_of.get((tie, "HI")) != high:
            loose.append("%s outputs not on %s and %s" % (tie, low, high))
        for role in MASTERS:
            name = members[role]["name"]
            if name in used:
                taken += 1
                pins = masters[members[role]["master"]]["pins"]
                signal = {pin: info for pin, info in pins.items() if info["use"] not in ("POWER", "GROUND")}
                loads = [pin for pin, info in signal.items() if info["direction"] != "INPUT"
                         and net_of.get((name, pin)) is not None and len(layout["nets"][net_of[(name, pin)]]) > 1]
                fed = [pin for pin, info in signal.items() if info["direction"] == "INPUT"
                       and net_of.get((name, pin)) not in (None, low, high)]
                if not loads or not fed:
                    idle.append("%s %s" % (name, "drives no load" if not loads else "has every input on the ties"))
                continue
            for pin, info in masters[members[role]["master"]]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if info["direction"] == "INPUT":
                    wanted = high if role == FLOP and pin == "RESET_B" else low
                    if net != wanted:
                        loose.append("%s/%s on %s, not %s" % (name, pin, net, wanted))
                elif net is not None and len(layout["nets"][net]) > 1:
                    driven.append("%s/%s drives %s" % (name, pin, net))
            if role == FLOP:
                flop = members[role]["name"]
                if net_of.get((flop, "SCD")) != low or net_of.get((flop, "SCE")) != low:
                    scan.append("%s SCD/SCE not tied low" % flop)
                q = net_of.get((flop, "Q"))
                if q is not None and len(layout["nets"][q]) > 1:
                    scan.append("%s/Q on %s" % (flop, q))
    report.check("ties.inputs", not loose, "%d spare inputs or ties wrong %s" % (len(loose), loose[:3]))
    report.check("ties.outputs", not driven, "%d spare outputs connected %s" % (len(driven), driven[:3]))
    report.check("scan.spare_flops", not scan and bool(clusters),
                 "%d spare flops off the scan chains, %d problems %s" % (len(clusters), len(scan), scan[:3]))
    if used:
        report.check("used.connected", not unknown and not idle and taken == len(set(used)),
                     "%d spares listed as used by a metal change, %d of them spare cells, %d not connected %s%s" %
                     (len(set(used)), taken, len(idle), idle[:3], " not spare cells: %s" % unknown[:3] if unknown else ""))


def check_fences(report, layout, masters, clusters):
    group_of = {}
    for group, info in layout["groups"].items():
        for member in info["members"]:
            group_of[member] = group
    split = []
    outside = []
    count = {}
    for index, members in sorted(clusters.items()):
        groups = {group_of.get(m["name"]) for m in members.values()}
        if len(groups) != 1:
            split.append("cluster %d in %s" % (index, sorted(map(str, groups))))
        group = next(iter(groups))
        region = layout["groups"][group]["region"] if group else None
        count[region or "no fence"] = count.get(region or "no fence", 0) + 1
        for member in members.values():
            region = layout["groups"].get(group_of.get(member["name"]), {}).get("region")
            if region is None:
                continue
            x, y = centre(member, masters, layout["dbu"])
            boxes = layout["regions"].get(region, [])
            if not any(b[0] <= x * layout["dbu"] <= b[2] and b[1] <= y * layout["dbu"] <= b[3] for b in boxes):
                outside.append("%s outside %s" % (member["name"], region))
    report.check("fences.whole_clusters", not split, "%d clusters split across fences %s" % (len(split), split[:3]))
    report.check("fences.inside", not outside, "%d fenced spare cells outside their fence %s" %
                 (len(outside), outside[:3]))
    print("clusters by fence: %s" % ", ".join("%s %d" % (k, v) for k, v in sorted(count.items())))


def check_reach(report, layout, masters, clusters, reach):
    """Reach is the straight distance from a logic cell's centre to the centre of a cluster's cell centres."""
    dbu = layout["dbu"]
    boxes = []
    for index, members in sorted(clusters.items()):
        points = [centre(m, masters, dbu) for m in members.values() if m["x"] is not None]
        if points:
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            boxes.append((index, min(xs), min(ys), max(xs), max(ys)))
    logic = [c for c in layout["components"].values() if is_logic(c, masters)]
    if not boxes or not logic:
        report.check("reach.all_logic", False, "%d placed clusters, %d logic cells" % (len(boxes), len(logic)))
        return
    worst = (-1.0, None, None)
    far = []
    for component in logic:
        x, y = centre(component, masters, dbu)
        best = min((math.hypot(x - (x0 + x1) / 2, y - (y0 + y1) / 2), index)
                   for index, x0, y0, x1, y1 in boxes)
        if best[0] > worst[0]:
            worst = (best[0], component, best[1])
        if best[0] > reach:
            far.append((best[0], component["name"], x, y))
    far.sort(reverse=True)
    report.check("reach.all_logic", not far,
                 "%d of %d logic cells farther than %.0f um from every spare cluster" % (len(far), len(logic), reach))
    for distance, name, x, y in far[:10]:
        print("  out of reach: %s at (%.1f, %.1f) um, %.1f um" % (name, x, y, distance))
    distance, component, index = worst
    x, y = centre(component, masters, dbu)
    print("worst reach: %.1f um from %s (%s) at (%.1f, %.1f) to cluster %d" %
          (distance, component["name"], component["master"], x, y, index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF with the spare cells")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--clusters", type=int, required=True, help="number of spare clusters")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="reach of a spare cluster in um")
    parser.add_argument("--used", action="append", default=[],
                        help="a spare cell (instance name) that a metal change connected; may be repeated")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lef(args.lef)
        layout = read_def(args.def_file, masters)
        clusters = find_clusters(report, layout, masters, args.clusters)
        check_ties(report, layout, masters, clusters, set(args.used))
        check_fences(report, layout, masters, clusters)
        check_reach(report, layout, masters, clusters, args.reach)
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        report.check("inputs", False, "%s: %s" % (type(error).__name__, error))

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
