#!/usr/bin/env python3
"""Holds the placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import statistics
import sys

UTILIZATION = 65.0
UTILIZATION_TOLERANCE = 1.0
DIE_AREA_LIMIT_UM2 = 3.2e6
CORE_MARGIN_UM = (10.12, 5.44)
SITE_UM = 0.46
ROW_UM = 2.72
PIN_MARGIN_UM = 60.0
EDGE_PITCH_UM = 6.9
EDGE_OFFSET_UM = 0.8
PIN_CLEARANCE_UM = 15.0
RESULT_SPAN_UM = 200.0
CORE_CHAINS = 7
CHAIN_SPREAD = 0.05
BUFFERS = r"__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp)_\d+$"
SIGNAL_LAYERS = {"li1", "met1", "met2", "met3", "met4"}

PORT_ORDER = [
    "smp_valid", "smp_ready", "smp_data",
    "core_clk", "core_rst_n",
    "res_valid", "res_ready", "res_data",
    "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata",
    "host_clk", "host_rst_n",
    "test_mode", "scan_en", "scan_in", "scan_out",
]

# The flow adds the spare cells after placement, but the outline was sized with them
SPARE_CELLS = ["conb_1", "nand2_1", "nor2_1", "inv_1", "inv_2", "mux2_1", "a21oi_1", "o21ai_1", "buf_2", "sdfrtp_1"]

# Floorplan candidate that these rows and fences describe
CANDIDATE = "B"

# Macro rows, west to east
# R0 is N in DEF and MX is FS. The middle row's spare width goes to the channel west of WIDE_CHANNEL.
NORTH_ROW = ["u_capture.u_ram0", "u_capture.u_ram1", "u_fft.u_delay1024"]
MIDDLE_ROW = ["u_accum.u_ram", "u_fft.u_delay128", "u_fft.u_delay256", "u_fft.u_delay512"]
WIDE_CHANNEL = "u_fft.u_delay128"
ORIENTATION = {
    "u_capture.u_ram0": "N", "u_capture.u_ram1": "N", "u_fft.u_delay1024": "FS",
    "u_fft.u_delay512": "FS", "u_fft.u_delay256": "FS", "u_fft.u_delay128": "FS", "u_accum.u_ram": "FS",
}

# Fences and the register file
# Steering fences hold the cells named by their pattern and the logic behind them alone.
RESULT_REGION = "result_cluster"
RESULT_FILL = 0.60
PORT_ROWS = 4
FENCES = {"register_file": r"^u_regs\.", "flop_stages": r"^u_fft\.u_(s|p)([5-9]|1[01])(_|\.)"}
FENCE_FILL = 0.45
STAGES = set(range(5, 12))
REGISTER_FILE = "u_regs."
REGISTER_PORTS = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "host_clk", "host_rst_n"]
REGISTERS = r"sky130_fd_sc_hd__s?e?df"


# Pin shapes turn about the pin's placement point
PIN_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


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
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
            }
    if not masters:
        raise ParseError("no macros in the LEF files")
    return masters


# DEF

def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|REGIONS|GROUPS)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.M | re.S):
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
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ParseError("%s: no UNITS or DIEAREA" % path)
    dbu = int(units.group(1))
    layout = {"dbu": dbu, "die": tuple(int(v) for v in die.groups()), "components": {}, "pins": {},
              "nets": {}, "special": {}, "blockages": [], "rows": [], "tracks": {}, "regions": {}, "groups": {}}

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, row.groups())
        layout["rows"].append((x, y, x + count_x * step_x, y))

    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        layout["tracks"][(layer, axis)] = (int(start), int(count), int(step))

    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in parts:
            raise ParseError("%s: no %s section" % (path, name))

    for statement in statements(parts["COMPONENTS"]):
        match = re.match(r"(\S+)\s+(\S+)(.*)", statement)
        name, master, rest = match.groups()
        if master not in masters:
            raise ParseError("%s: component %s has master %s, which no LEF given defines" % (path, name, master))
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        component = {"name": plain(name), "master": master, "status": None, "x": None, "y": None,
                     "orient": None, "halo": tuple(map(int, halo.groups())) if halo else None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)),
                             orient=place.group(4))
        layout["components"][plain(name)] = component

    for statement in statements(parts["PINS"]):
        name = plain(statement.split()[0])
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        shapes = []
        for index, (layer, x1, y1, x2, y2) in enumerate(layers):
            if not places:
                continue
            px, py, orient = places[min(index, len(places) - 1)]
            if orient not in PIN_TURNS:
                raise ParseError("%s: pin %s has orientation %s" % (path, name, orient))
            turn = PIN_TURNS[orient]
            corners = [turn(int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
            xs = [int(px) + c[0] for c in corners]
            ys = [int(py) + c[1] for c in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        layout["pins"][name] = {"net": plain(net.group(1)) if net else name,
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                                "direction": direction.group(1) if direction else "INPUT"}

    for statement in statements(parts["NETS"]):
        name = plain(statement.split()[0])
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        routed = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement)
        layout["nets"][name] = {"connections": connections, "layers": set(routed)}

    for statement in statements(parts.get("SPECIALNETS", "")):
        name = plain(statement.split()[0])
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        layout["special"][name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers}

    for statement in statements(parts.get("BLOCKAGES", "")):
        if statement.startswith("PLACEMENT"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if rect:
                layout["blockages"].append({"soft": "+ SOFT" in statement, "rect": tuple(map(int, rect.groups()))})

    for statement in statements(parts.get("REGIONS", "")):
        name = plain(statement.split()[0])
        rects = [tuple(map(int, r)) for r in
                 re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        kind = re.search(r"\+\s+TYPE\s+(\w+)", statement)
        if not rects:
            raise ParseError("%s: region %s has no box" % (path, name))
        layout["regions"][name] = {"rects": rects, "type": kind.group(1) if kind else None}

    for statement in statements(parts.get("GROUPS", "")):
        members, _, options = statement.partition("+")
        words = members.split()
        region = re.search(r"REGION\s+(\S+)", options)
        layout["groups"][plain(words[0])] = {"members": {plain(w) for w in words[1:]},
                                             "region": plain(region.group(1)) if region else None}
    return layout


# Settings

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# Geometry

def bbox(component, masters):
    master = masters[component["master"]]
    width = master["width"]
    height = master["height"]
    return component["x"], component["y"], width, height


def box_dbu(component, masters, dbu):
    x, y, width, height = bbox(component, masters)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(master, pin, orient):
    """Edge of the placed macro that a pin lies on."""
    x1, y1, x2, y2 = master["pins"][pin]["rects"][0]
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    distance = {"west": cx, "east": master["width"] - cx, "south": cy, "north": master["height"] - cy}
    side = min(distance, key=distance.get)
    flip = {"N": {}, "FS": {"north": "south", "south": "north"}, "FN": {"east": "west", "west": "east"},
            "S": {"north": "south", "south": "north", "east": "west", "west": "east"}}
    if orient not in flip:
        raise ParseError("macro orientation %s is not handled" % orient)
    placed_x = master["width"] - cx if orient in ("FN", "S") else cx
    placed_y = master["height"] - cy if orient in ("FS", "S") else cy
    return flip[orient].get(side, side), placed_x, placed_y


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

def setting_dbu(settings, key, count, dbu):
    try:
        values = tuple(round(float(v) * dbu) for v in settings.get(key, "").split())
    except ValueError:
        values = ()
    if len(values) != count:
        raise ParseError("%s = %r is not %d numbers" % (key, settings.get(key), count))
    return values


def setting_number(settings, key):
    try:
        return float(settings[key])
    except (KeyError, ValueError):
        raise ParseError("%s = %r is not a number" % (key, settings.get(key)))


def outline(rows, dbu):
    """Die and core of the 2:1 outline with the given number of rows."""
    margin_x, margin_y = (round(v * dbu) for v in CORE_MARGIN_UM)
    site, row = round(SITE_UM * dbu), round(ROW_UM * dbu)
    height = rows * row + 2 * margin_y
    width = 2 * height
    core_x1 = margin_x + (width - 2 * margin_x) // site * site
    return (0, 0, width, height), (margin_x, margin_y, core_x1, margin_y + rows * row)


def row_count(core, dbu):
    return divmod(core[3] - core[1], round(ROW_UM * dbu))


def microns(box, dbu):
    return " ".join("%.2f" % (v / dbu) for v in box)


def check_candidate(report, settings):
    """Only the candidate whose rows and fences are written here can pass."""
    value = settings.get("FLOORPLAN_CANDIDATE")
    override = os.environ.get("FLOORPLAN_CANDIDATE")
    # The setting is made with ?=, so the flow takes the environment's value where there is one
    used = override if override else value
    report.check("settings.floorplan_candidate", used == CANDIDATE,
                 "FLOORPLAN_CANDIDATE = %s in the settings, %s in the environment, the check holds %s" %
                 (value or "unset", override or "unset", CANDIDATE))


def check_settings(report, settings, layout):
    dbu = layout["dbu"]
    report.check("settings.max_routing_layer", settings.get("MAX_ROUTING_LAYER") == "met4",
                 "MAX_ROUTING_LAYER = %s" % settings.get("MAX_ROUTING_LAYER"))
    report.check("settings.min_routing_layer", settings.get("MIN_ROUTING_LAYER") == "met1",
                 "MIN_ROUTING_LAYER = %s" % settings.get("MIN_ROUTING_LAYER"))
    die = setting_dbu(settings, "DIE_AREA", 4, dbu)
    core = setting_dbu(settings, "CORE_AREA", 4, dbu)
    placed = layout["die"]

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    placed_width, placed_height = placed[2] - placed[0], placed[3] - placed[1]
    report.check("die.aspect", width == 2 * height and placed_width == 2 * placed_height,
                 "DIE_AREA %.2f x %.2f um, DEF %.2f x %.2f um, exactly 2:1 with the long side south" %
                 (width / dbu, height / dbu, placed_width / dbu, placed_height / dbu))
    report.check("die.setting", die == placed,
                 "DIE_AREA = %s, DEF die %s" % (settings["DIE_AREA"], microns(placed, dbu)))
    area = max(width * height, placed_width * placed_height) / dbu / dbu
    report.check("die.area", area <= DIE_AREA_LIMIT_UM2,
                 "%.0f um2 (%.3f mm2), at most %.3f mm2" % (area, area / 1e6, DIE_AREA_LIMIT_UM2 / 1e6))

    # Core from the die
    margin_x, margin_y = (round(v * dbu) for v in CORE_MARGIN_UM)
    site = round(SITE_UM * dbu)
    sites = (die[2] - die[0] - 2 * margin_x) // site
    derived = (die[0] + margin_x, die[1] + margin_y, die[0] + margin_x + sites * site, die[3] - margin_y)
    report.check("outline.core", core == derived,
                 "CORE_AREA = %s, die less the %.2f/%.2f um margins gives %s (%d sites of %.2f um)" %
                 (settings["CORE_AREA"], CORE_MARGIN_UM[0], CORE_MARGIN_UM[1], microns(derived, dbu), sites, SITE_UM))

    # Rows
    rows, rest = row_count(core, dbu)
    placed_rows = len({r[1] for r in layout["rows"]})
    report.check("outline.rows", rest == 0 and rows == placed_rows,
                 "core height %.2f um is %.3f rows of %.2f um, DEF has %d rows" %
                 ((core[3] - core[1]) / dbu, (core[3] - core[1]) / (ROW_UM * dbu), ROW_UM, placed_rows))
    rule_die, rule_core = outline(rows, dbu)
    report.check("outline.die", rule_die == die and rule_core == core,
                 "%d rows give die %s and core %s by the outline rule" %
                 (rows, microns(rule_die, dbu), microns(rule_core, dbu)))


def core_box(settings, layout):
    return setting_dbu(settings, "CORE_AREA", 4, layout["dbu"])


def keepout_area(layout, masters, halo, core):
    """Area of the macros with their keep-outs, within the core, in um2."""
    dbu = layout["dbu"]
    total = 0
    for component in layout["components"].values():
        if not masters[component["master"]]["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = box_dbu(component, masters, dbu)
        x0, y0 = max(box[0] - halo[0], core[0]), max(box[1] - halo[1], core[1])
        x1, y1 = min(box[2] + halo[0], core[2]), min(box[3] + halo[1], core[3])
        total += max(0, x1 - x0) * max(0, y1 - y0)
    return total / dbu / dbu


def check_utilization(report, settings, layout, masters):
    dbu = layout["dbu"]
    core = core_box(settings, layout)
    rows = layout["rows"]
    inside = all(core[0] <= r[0] and r[2] <= core[2] and core[1] <= r[1] < core[3] for r in rows)
    report.check("floorplan.rows", bool(rows) and inside and min(r[0] for r in rows) == core[0]
                 and min(r[1] for r in rows) == core[1],
                 "%d rows inside CORE_AREA %s" % (len(rows), settings["CORE_AREA"]))
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    plain_flops = 0
    for component in layout["components"].values():
        master = masters[component["master"]]
        cell_area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            area["macros"] += cell_area
        elif "WELLTAP" in master["class"] or "tapvpwrvgnd" in component["master"]:
            area["taps"] += cell_area
        else:
            area["cells"] += cell_area
        if re.match(r"sky130_fd_sc_hd__e?df", component["master"]):
            plain_flops += 1
    clusters = int(settings["SPARE_CLUSTERS"])
    spares = 0.0
    for cell in SPARE_CELLS:
        master = masters.get("sky130_fd_sc_hd__" + cell)
        if master is None:
            raise ParseError("spare cell sky130_fd_sc_hd__%s is in no LEF given" % cell)
        spares += clusters * master["width"] * master["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    own = 100.0 * sum(area.values()) / core_area
    utilization = 100.0 * (sum(area.values()) + spares) / core_area
    report.check("floorplan.scan_swapped", plain_flops == 0, "%d flops without scan on the floorplan" % plain_flops)
    report.check("floorplan.taps", area["taps"] > 0, "%.0f um2 of taps" % area["taps"])
    report.check("floorplan.utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "%.2f%% with %d spare cells (checked), %.2f%% on the floorplan alone (cells %.0f, taps %.0f, "
                 "macros %.0f, spares %.0f um2 over %.0f um2), target %.1f%% +- %.1f" %
                 (utilization, clusters * len(SPARE_CELLS), own, area["cells"], area["taps"], area["macros"],
                  spares, core_area, UTILIZATION, UTILIZATION_TOLERANCE))

    # Outline that the target gives
    # Taps follow the rows, so each outline gets the floorplan's taps in proportion to its free core.
    # The floorplan's own core comes from its rows rather than CORE_AREA, so that a changed setting
    # does not rescale the taps.
    halo = setting_dbu(settings, "MACRO_PLACE_HALO", 2, dbu)
    row_height = round(ROW_UM * dbu)
    own_core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
                max(r[1] for r in rows) + row_height)
    keepouts = keepout_area(layout, masters, halo, own_core)
    own_free = (own_core[2] - own_core[0]) * (own_core[3] - own_core[1]) / dbu / dbu - keepouts
    count, _ = row_count(core, dbu)
    figures = {}
    for trial in (count - 1, count, count + 1):
        trial_core = outline(trial, dbu)[1]
        trial_area = (trial_core[2] - trial_core[0]) * (trial_core[3] - trial_core[1]) / dbu / dbu
        taps = area["taps"] * (trial_area - keepouts) / own_free
        figures[trial] = 100.0 * (area["cells"] + spares + area["macros"] + taps) / trial_area
    nearest = min(figures, key=lambda trial: abs(figures[trial] - UTILIZATION))
    report.check("outline.sizing", nearest == count,
                 "%s; %d rows are nearest %.1f%%, CORE_AREA has %d" %
                 (", ".join("%d rows %.2f%%" % (t, figures[t]) for t in sorted(figures)), nearest, UTILIZATION, count))


def find_macros(layout, masters):
    macros = {}
    for component in layout["components"].values():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macros[component["name"]] = component
    units = {}
    for unit in NORTH_ROW + MIDDLE_ROW:
        found = [name for name in macros if name.startswith(unit + ".")]
        if len(found) != 1:
            raise ParseError("expected one macro under %s, found %d" % (unit, len(found)))
        units[unit] = macros[found[0]]
    return macros, units


def check_macros(report, settings, layout, floorplan, masters):
    dbu = layout["dbu"]
    core = core_box(settings, layout)
    halo_dbu = setting_dbu(settings, "MACRO_PLACE_HALO", 2, dbu)
    macros, units = find_macros(layout, masters)
    report.check("macros.count", len(macros) == 7, "%d SRAMs" % len(macros))

    boxes = {}
    for unit, component in units.items():
        box = box_dbu(component, masters, dbu)
        boxes[unit] = box
        expected = ORIENTATION[unit]
        report.check("macros.%s.orientation" % unit, component["orient"] == expected,
                     "%s, expected %s" % (component["orient"], expected))
        report.check("macros.%s.fixed" % unit, component["status"] == "FIXED", str(component["status"]))
        report.check("macros.%s.grid" % unit, component["x"] % 5 == 0 and component["y"] % 5 == 0,
                     "origin (%d, %d) on the 5 nm grid" % (component["x"], component["y"]))
        report.check("macros.%s.inside" % unit, core[0] <= box[0] and core[1] <= box[1] and
                     box[2] <= core[2] and box[3] <= core[3], "inside the core")
        top = box[3] / dbu
        steps = (top - EDGE_OFFSET_UM) / EDGE_PITCH_UM
        report.check("macros.%s.top_edge" % unit, abs(steps - round(steps)) * EDGE_PITCH_UM < 0.006
                     or box[3] == core[3], "top edge at %.3f um" % top)
        report.check("macros.%s.halo" % unit, component["halo"] is not None and
                     min(component["halo"][0], component["halo"][2]) >= halo_dbu[0] and
                     min(component["halo"][1], component["halo"][3]) >= halo_dbu[1],
                     "HALO %s, setting %s um" % (component["halo"], settings["MACRO_PLACE_HALO"]))

    names = list(units)
    clash = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check("macros.overlap", not clash, "overlapping pairs: %s" % clash)

    # Same macros on the floorplan
    # The fences are read from the floorplan and the registers from the placement, so both must
    # come from one floorplan.
    _, planned = find_macros(floorplan, masters)
    moved = sorted(unit for unit in units if (units[unit]["x"], units[unit]["y"], units[unit]["orient"]) !=
                   (planned[unit]["x"], planned[unit]["y"], planned[unit]["orient"]))
    report.check("macros.floorplan_match", not moved,
                 "%d of %d SRAMs placed or turned otherwise than on the floorplan %s" % (len(moved), len(units), moved))

    # Rows in data-flow order
    # Every gap is a lower bound. Macro positions are rounded to the 5 nm grid, so the bounds allow
    # that much.
    channel = setting_number(settings, "FLOORPLAN_CHANNEL")
    north_gap = setting_number(settings, "FLOORPLAN_NORTH_GAP")
    row_gap = setting_number(settings, "FLOORPLAN_ROW_GAP")
    rounding = 0.005
    core_width = (core[2] - core[0]) / dbu
    for row_name, row in (("north", NORTH_ROW), ("middle", MIDDLE_ROW)):
        needed = channel * (len(row) + 1) + sum(masters[units[u]["master"]]["width"] for u in row)
        report.check("macros.%s_row_width" % row_name, needed <= core_width,
                     "row needs %.2f um with %d channels of %.2f um, core is %.2f um wide" %
                     (needed, len(row) + 1, channel, core_width))
        tops = sorted({boxes[u][3] / dbu for u in row})
        ordered = all(boxes[a][2] <= boxes[b][0] for a, b in zip(row, row[1:]))
        report.check("macros.%s_row" % row_name, len(tops) == 1 and ordered,
                     "west to east %s, top edges at %s um" % (" ".join(row), " ".join("%.2f" % t for t in tops)))
        gaps = [(boxes[b][0] - boxes[a][2]) / dbu for a, b in zip(row, row[1:])]
        west = (boxes[row[0]][0] - core[0]) / dbu
        report.check("macros.%s_row_channels" % row_name, min([west] + gaps) >= channel - rounding,
                     "west channel %.2f um, channels %s um, FLOORPLAN_CHANNEL %.2f um" %
                     (west, " ".join("%.2f" % g for g in gaps), channel))
        for a, b in zip(row, row[1:]):
            gap = (boxes[a][2] + halo_dbu[0], max(boxes[a][1], boxes[b][1]), boxes[b][0] - halo_dbu[0],
                   min(boxes[a][3], boxes[b][3]))
            covered = gap[0] < gap[2] and any(block["soft"] and inside(gap, block["rect"])
                                              for block in layout["blockages"])
            report.check("macros.channel.%s.%s" % (a, b), covered, "soft placement blockage over the channel")

    # Spare width of the middle row
    # The width that the middle row leaves, cut to whole sites, widens the channel west of
    # WIDE_CHANNEL alone. Every other channel, the west one and the strip at the east end stay narrower.
    site = round(SITE_UM * dbu)
    widths = sum(round(masters[units[u]["master"]]["width"] * dbu) for u in MIDDLE_ROW)
    spare = (core[2] - core[0] - round(channel * dbu) * (len(MIDDLE_ROW) + 1) - widths) // site * site
    edges = [core[0]] + [v for u in MIDDLE_ROW for v in (boxes[u][0], boxes[u][2])] + [core[2]]
    spaces = [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
    wide = spaces[MIDDLE_ROW.index(WIDE_CHANNEL)]
    others = spaces[:MIDDLE_ROW.index(WIDE_CHANNEL)] + spaces[MIDDLE_ROW.index(WIDE_CHANNEL) + 1:]
    report.check("macros.middle_row_wide_channel",
                 abs(wide - round(channel * dbu) - spare) <= round(rounding * dbu) and all(s < wide for s in others),
                 "%.2f um west of %s, FLOORPLAN_CHANNEL %.2f um plus %.2f um of spare width; other spaces of the "
                 "row west to east %s um" % (wide / dbu, WIDE_CHANNEL, channel, spare / dbu,
                                              " ".join("%.2f" % (s / dbu) for s in others)))

    north_top = max(boxes[u][3] for u in NORTH_ROW)
    north_bottom = min(boxes[u][1] for u in NORTH_ROW)
    middle_top = max(boxes[u][3] for u in MIDDLE_ROW)
    middle_bottom = min(boxes[u][1] for u in MIDDLE_ROW)
    report.check("macros.rows_stacked", north_bottom > middle_top, "north row above the middle row")

    # Gaps of the rows
    # A row's top edge rounds down to the 6.9 um grid, which widens the gap above it by less than one step.
    gap = (core[3] - north_top) / dbu
    report.check("macros.north_gap", north_gap - rounding <= gap < north_gap + EDGE_PITCH_UM,
                 "%.2f um from the north row's top to the core's, FLOORPLAN_NORTH_GAP %.2f um plus less than %.1f um"
                 % (gap, north_gap, EDGE_PITCH_UM))
    gap = (north_bottom - middle_top) / dbu
    report.check("macros.row_gap", row_gap - rounding <= gap < row_gap + EDGE_PITCH_UM,
                 "%.2f um from the north row's bottom to the middle row's top, FLOORPLAN_ROW_GAP %.2f um plus less "
                 "than %.1f um" % (gap, row_gap, EDGE_PITCH_UM))
    band = (middle_bottom - halo_dbu[1] - core[1]) / dbu
    report.check("macros.south_band", band > 0, "%.2f um high below the middle row's keep-out, %.3f mm2" %
                 (band, band * core_width / 1e6))

    # Keep-outs
    # Rows stop at every keep-out, so no cell can be legalized into one. Cells fixed before placement
    # (taps, SRAM address drivers) must already stand outside them.
    keepouts = [(boxes[u][0] - halo_dbu[0], boxes[u][1] - halo_dbu[1], boxes[u][2] + halo_dbu[0],
                 boxes[u][3] + halo_dbu[1]) for u in units]
    row_height = min((masters[c["master"]]["height"] for c in layout["components"].values()
                      if not masters[c["master"]]["class"].startswith("BLOCK")), default=0)
    rows_in = [r for r in layout["rows"] if any(overlaps((r[0], r[1], r[2], r[1] + round(row_height * dbu)), k)
                                                 for k in keepouts)]
    report.check("macros.keepout_rows", not rows_in, "%d row pieces inside a macro keep-out" % len(rows_in))
    intruders = []
    for component in layout["components"].values():
        if component["status"] != "FIXED" or masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        box = box_dbu(component, masters, dbu)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(component["name"])
    report.check("macros.keepout_cells", not intruders, "%d fixed cells inside a macro keep-out %s" %
                 (len(intruders), intruders[:5]))

    # Connected pins face free space
    connected = set()
    for net in layout["nets"].values():
        if len(net["connections"]) >= 2:
            connected.update(net["connections"])
    blocked = []
    for unit, component in units.items():
        master = masters[component["master"]]
        for pin, data in master["pins"].items():
            if data["use"] != "SIGNAL" or (component["name"], pin) not in connected:
                continue
            side, px, py = pin_side(master, pin, component["orient"])
            x = boxes[unit][0] / dbu + px
            y = boxes[unit][1] / dbu + py
            step = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}[side]
            edge = {"west": boxes[unit][0] / dbu, "east": boxes[unit][2] / dbu,
                    "south": boxes[unit][1] / dbu, "north": boxes[unit][3] / dbu}[side]
            if step[0]:
                probe = (min(edge, edge + step[0] * PIN_CLEARANCE_UM), y - 0.1, max(edge, edge + step[0] * PIN_CLEARANCE_UM), y + 0.1)
            else:
                probe = (x - 0.1, min(edge, edge + step[1] * PIN_CLEARANCE_UM), x + 0.1, max(edge, edge + step[1] * PIN_CLEARANCE_UM))
            probe = tuple(round(v * dbu) for v in probe)
            outside = probe[0] < core[0] or probe[1] < core[1] or probe[2] > core[2] or probe[3] > core[3]
            hits = [other for other in units if other != unit and overlaps(probe, boxes[other])]
            if outside or hits:
                blocked.append("%s/%s" % (unit, pin))
    report.check("macros.pins_face_space", not blocked, "%d connected pins without %.0f um of free core: %s" %
                 (len(blocked), PIN_CLEARANCE_UM, blocked[:6]))


def expected_pins(layout):
    ports = [name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    order = []
    for base in PORT_ORDER:
        if base in ports:
            order.append(base)
            continue
        bits = sorted((int(m.group(1)), name) for name in ports
                      for m in [re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)] if m)
        if not bits:
            raise ParseError("port %s is missing" % base)
        order.extend(name for _, name in bits)
    return ports, order


def check_pins(report, layout):
    x0, y0, x1, y1 = layout["die"]
    ports, order = expected_pins(layout)
    report.check("pins.listed", sorted(ports) == sorted(order),
                 "%d ports, %d in the specification's order" % (len(ports), len(order)))
    wrong_side = []
    wrong_layer = []
    position = {}
    for name in ports:
        shapes = layout["pins"][name]["shapes"]
        if not shapes:
            wrong_side.append(name + " (unplaced)")
            continue
        for layer, sx1, sy1, sx2, sy2 in shapes:
            if layer not in SIGNAL_LAYERS:
                wrong_layer.append("%s on %s" % (name, layer))
            if sy1 != y0 or sy2 >= y1 or sx1 <= x0 or sx2 >= x1:
                wrong_side.append(name)
        position[name] = min((s[1] + s[3]) / 2 for s in shapes)
    report.check("pins.south_edge", not wrong_side, "%d pins off the south edge %s" % (len(wrong_side), wrong_side[:5]))
    report.check("pins.layers", not wrong_layer, "%d pins above met4 %s" % (len(wrong_layer), wrong_layer[:5]))
    placed = sorted(position, key=position.get)
    mismatch = next((i for i, (a, b) in enumerate(zip(placed, order)) if a != b), None)
    report.check("pins.order", placed == order,
                 "west to east as specified" if mismatch is None else
                 "position %d holds %s where %s belongs" % (mismatch, placed[mismatch], order[mismatch]))

    # Even spacing
    # Each pin stands on the met2 track nearest its share of the edge between the two margins.
    dbu = layout["dbu"]
    track = layout["tracks"].get(("met2", "X"))
    if track is None:
        raise ParseError("no met2 tracks across the die in the DEF")
    start, _, step = track
    margin = round(PIN_MARGIN_UM * dbu)
    pitch = (x1 - x0 - 2 * margin) / (len(order) - 1)
    stray = []
    worst = 0.0
    for index, name in enumerate(order):
        shapes = layout["pins"][name]["shapes"]
        if not shapes:
            stray.append(name + " (unplaced)")
            continue
        x = (shapes[0][1] + shapes[0][3]) / 2
        error = abs(x - (x0 + margin + index * pitch))
        worst = max(worst, error)
        if error > step or (x - start) % step:
            stray.append(name)
    report.check("pins.pitch", not stray,
                 "%d pins %.4f um apart from %.2f to %.2f um, at most %.3f um from their place (one met2 track is "
                 "%.2f um), %d off %s" % (len(order), pitch / dbu, (x0 + margin) / dbu, (x1 - margin) / dbu,
                                         worst / dbu, step / dbu, len(stray), stray[:5]))


def check_layers(report, layout):
    signal_met5 = [name for name, net in layout["nets"].items() if "met5" in net["layers"]]
    report.check("layers.signal_met5", not signal_met5, "%d signal nets routed on met5 %s" % (len(signal_met5), signal_met5[:5]))
    supply_met5 = [name for name, net in layout["special"].items() if "met5" in net["layers"]]
    bad = [name for name in supply_met5 if layout["special"][name]["use"] not in ("POWER", "GROUND")]
    report.check("layers.met5_supply_only", not bad and bool(supply_met5),
                 "met5 carries %s" % (" ".join(sorted(supply_met5)) or "nothing"))
    supply_pins = [name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    on_met5 = all(pin_layer == "met5" for name in supply_pins for pin_layer, *_ in layout["pins"][name]["shapes"])
    report.check("layers.supply_pins", bool(supply_pins) and on_met5,
                 "supply pins %s on met5" % " ".join(sorted(supply_pins)))


# Scan

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for name, net in layout["nets"].items():
            for inst, pin in net["connections"]:
                self.net_of[(inst, pin)] = name
                if inst == "PIN":
                    port = layout["pins"].get(pin)
                    if port and port["direction"] == "INPUT" and port["use"] == "SIGNAL":
                        self.driver[name] = ("PIN", pin)
                elif inst in layout["components"]:
                    master = masters[layout["components"][inst]["master"]]
                    if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                        self.driver[name] = (inst, pin)

    def master(self, inst):
        return self.layout["components"][inst]["master"]

    def source(self, inst, pin, through_gates=False, limit=100):
        """Walks back from an input pin through buffers (and clock gates) to a port or another cell."""
        for _ in range(limit):
            net = self.net_of.get((inst, pin))
            if net is None or net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN":
                return ("PIN", pin)
            master = self.master(inst)
            if re.search(BUFFERS, master):
                pin = "A"
            elif through_gates and re.search(r"__s?dlclkp_\d+$", master):
                pin = "CLK"
            else:
                return (inst, pin)
        return None


def check_scan(report, layout, masters):
    netlist = Netlist(layout, masters)
    flops = {name for name, c in layout["components"].items() if re.match(r"sky130_fd_sc_hd__se?df", c["master"])}
    plain_flops = [name for name, c in layout["components"].items() if re.match(r"sky130_fd_sc_hd__e?df", c["master"])]
    report.check("scan.all_flops", not plain_flops and bool(flops),
                 "%d scan flops, %d flops without scan" % (len(flops), len(plain_flops)))

    domain = {}
    for flop in flops:
        root = netlist.source(flop, "CLK", through_gates=True)
        domain[flop] = root[1] if root and root[0] == "PIN" else None
    unclocked = [f for f, d in domain.items() if d not in ("core_clk", "host_clk")]
    report.check("scan.clocks", not unclocked, "%d scan flops not on core_clk or host_clk %s" %
                 (len(unclocked), sorted(unclocked)[:3]))

    enable_missing = [f for f in flops if netlist.source(f, "SCE") != ("PIN", "scan_en")]
    report.check("scan.enable", not enable_missing, "%d scan flops whose SCE does not come from scan_en %s" %
                 (len(enable_missing), sorted(enable_missing)[:3]))

    chains = []
    seen = set()
    for index in range(CORE_CHAINS + 1):
        port = "scan_out[%d]" % index
        net = layout["pins"].get(port, {}).get("net")
        gate = netlist.driver.get(net)
        problem = None
        chain = []
        if gate is None or gate[0] == "PIN":
            problem = "%s has no driver" % port
        else:
            while gate and gate[0] != "PIN" and re.search(BUFFERS, netlist.master(gate[0])):
                gate = netlist.source(gate[0], "A")
                gate = gate if gate else None
            if not gate or not re.search(r"__and2_\d+$", netlist.master(gate[0])):
                problem = "%s is not driven through an AND" % port
            else:
                inputs = {p: netlist.source(gate[0], p) for p in ("A", "B")}
                enable = [p for p, s in inputs.items() if s == ("PIN", "scan_en")]
                data = [s for p, s in inputs.items() if s != ("PIN", "scan_en")]
                if len(enable) != 1 or not data or data[0] is None or data[0][0] not in flops:
                    problem = "the AND at %s does not take scan_en and a scan flop" % port
                else:
                    flop = data[0][0]
                    while flop is not None:
                        if flop in seen or flop in chain:
                            problem = "flop %s is met twice" % flop
                            break
                        chain.append(flop)
                        previous = netlist.source(flop, "SCD")
                        if previous == ("PIN", "scan_in[%d]" % index):
                            break
                        if previous is None or previous[0] not in flops or previous[1] not in ("Q",):
                            problem = "chain breaks at %s/SCD" % flop
                            break
                        flop = previous[0]
        chain.reverse()
        seen.update(chain)
        chains.append(chain)
        report.check("scan.chain%d.traced" % index, problem is None,
                     problem or "%d flops from scan_in[%d] to scan_out[%d] through the AND" % (len(chain), index, index))
        if chain:
            domains = {domain.get(f) for f in chain}
            wanted = "host_clk" if index == CORE_CHAINS else "core_clk"
            report.check("scan.chain%d.domain" % index, domains == {wanted}, "clocks %s" % sorted(map(str, domains)))
            report.check("scan.chain%d.end" % index, "stage1_q" not in chain[-1],
                         "ends on %s" % chain[-1])

    report.check("scan.coverage", seen == flops, "%d of %d scan flops in the chains" % (len(seen & flops), len(flops)))
    lengths = [len(c) for c in chains[:CORE_CHAINS]]
    spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths)) if lengths and min(lengths) else 1.0
    report.check("scan.balance", spread <= CHAIN_SPREAD,
                 "core chains %s flops, spread %.1f%% (at most %.0f%%); host chain %d" %
                 (" ".join(map(str, lengths)), 100 * spread, 100 * CHAIN_SPREAD, len(chains[-1])))


# Result registers

def check_results(report, layout, masters):
    """The registers behind res_data and res_valid stand in one cluster beside the res_ready pin."""
    netlist = Netlist(layout, masters)
    dbu = layout["dbu"]
    ports = [name for name in layout["pins"] if name == "res_valid" or re.fullmatch(r"res_data\[\d+\]", name)]
    registers = set()
    for port in ports:
        driver = netlist.driver.get(layout["pins"][port]["net"])
        if driver and driver[0] != "PIN" and re.search(BUFFERS, netlist.master(driver[0])):
            driver = netlist.source(driver[0], "A")
        if driver and driver[0] != "PIN" and re.match(r"sky130_fd_sc_hd__s?e?df", netlist.master(driver[0])):
            registers.add(driver[0])
    report.check("results.registers", len(ports) == 65 and len(registers) == 65,
                 "%d result ports driven by %d registers" % (len(ports), len(registers)))
    shapes = layout["pins"].get("res_ready", {}).get("shapes")
    placed = [layout["components"][name] for name in registers if layout["components"][name]["x"] is not None]
    if not shapes or not placed:
        report.check("results.cluster", False, "res_ready or its registers are not placed")
        return
    xs = [(shapes[0][1] + shapes[0][3]) / 2] + [c["x"] for c in placed]
    ys = [(shapes[0][2] + shapes[0][4]) / 2] + [c["y"] for c in placed]
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    report.check("results.cluster", span <= RESULT_SPAN_UM,
                 "res_ready and its %d registers span %.0f um (half perimeter), at most %.0f" %
                 (len(placed), span, RESULT_SPAN_UM))


# Fences and the register file

def inside(box, rect):
    return rect[0] <= box[0] and rect[1] <= box[1] and box[2] <= rect[2] and box[3] <= rect[3]


def scan_area(master, masters):
    """Area of a cell in um2, a flop counted as the scan twin that it becomes."""
    twin = re.sub(r"__(e?)df", r"__s\1df", master)
    if re.search(r"__e?df", master) and twin in masters:
        master = twin
    return masters[master]["width"] * masters[master]["height"]


def check_regions(report, settings, floorplan, layout, masters):
    dbu = layout["dbu"]
    core = core_box(settings, floorplan)
    halo = setting_dbu(settings, "MACRO_PLACE_HALO", 2, dbu)
    channel = round(setting_number(settings, "FLOORPLAN_CHANNEL") * dbu)
    site = round(SITE_UM * dbu)
    row = round(ROW_UM * dbu)
    _, units = find_macros(floorplan, masters)
    planned = {unit: box_dbu(component, masters, dbu) for unit, component in units.items()}
    band = (core[0], core[1], core[2], min(planned[u][1] for u in MIDDLE_ROW) - halo[1])
    placed = {name: component for name, component in layout["components"].items()
              if component["x"] is not None and re.match(REGISTERS, component["master"])}

    # Fences on the floorplan
    wanted = [RESULT_REGION] + sorted(FENCES)
    report.check("regions.set", sorted(floorplan["regions"]) == sorted(wanted),
                 "floorplan regions %s, wanted %s" % (" ".join(sorted(floorplan["regions"])) or "none",
                                                       " ".join(sorted(wanted))))
    fences = {name: region["rects"] for name, region in floorplan["regions"].items()}
    members = {}
    for name in wanted:
        region = floorplan["regions"].get(name)
        group = floorplan["groups"].get(name)
        members[name] = group["members"] if group and group["region"] == name else set()
        unknown = [member for member in members[name] if member not in floorplan["components"]]
        report.check("regions.%s" % name, region is not None and region["type"] == "FENCE" and
                     bool(members[name]) and not unknown,
                     "missing" if region is None else "%s um of type %s, its group %s, %d cells, %d of them unknown" %
                     ("; ".join(microns(rect, dbu) for rect in region["rects"]), region["type"],
                      "missing" if group is None else "on region %s" % group["region"], len(members[name]),
                      len(unknown)))
        if region is None:
            continue
        report.check("regions.%s.inside_band" % name, all(inside(rect, band) for rect in region["rects"]),
                     "south band %s um below the middle row's keep-out" % microns(band, dbu))
        limit = RESULT_FILL if name == RESULT_REGION else FENCE_FILL
        area = sum(scan_area(floorplan["components"][member]["master"], masters) for member in members[name]
                   if member in floorplan["components"])
        room = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in region["rects"]) / dbu / dbu
        report.check("regions.%s.fill" % name, area > 0 and area <= limit * room + 1e-6,
                     "%.0f um2 of cells with scan flops in %.0f um2, %.2f%% full, at most %.0f%%" %
                     (area, room, 100 * area / room if room else 0, 100 * limit))

        # Registers of the group after global placement
        registers = [member for member in members[name] if member in placed]
        outside = sorted(member for member in registers if not any(
            inside(box_dbu(placed[member], masters, dbu), rect) for rect in region["rects"]))
        report.check("regions.%s.placed" % name, bool(registers) and not outside,
                     "%d of %d placed registers of the group outside the fence %s" %
                     (len(outside), len(registers), outside[:3]))

    names = sorted(fences)
    clash = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
             if any(overlaps(p, q) for p in fences[a] for q in fences[b])]
    report.check("regions.overlap", bool(fences) and not clash, "overlapping fences: %s" % clash)

    # Cells of the steering fences by name
    for name, pattern in sorted(FENCES.items()):
        held = set().union(*(group["members"] for other, group in floorplan["groups"].items() if other != name))
        named = {cell for cell, component in floorplan["components"].items() if re.match(pattern, cell)
                 and component["status"] != "FIXED" and cell not in held}
        stray = sorted(cell for cell in members[name] if cell.startswith("u_") and not re.match(pattern, cell))
        left = sorted(named - members[name])
        detail = "%d cells named for the fence, %d of them outside its group %s, %d cells of other units in it %s" % (
            len(named), len(left), left[:3], len(stray), stray[:3])
        ok = bool(named) and not left and not stray
        if name == "flop_stages":
            stages = {int(re.match(pattern, cell).group(2)) for cell in members[name] if re.match(pattern, cell)}
            ok = ok and stages == STAGES
            detail += ", stages %s" % (" ".join(map(str, sorted(stages))) or "none")
        report.check("regions.%s.members" % name, ok, detail)

    # Places of the fences
    # The result cluster stands beside res_ready, above the rows that the port buffers keep. The
    # flop stages start at its east edge, and the register file ends one channel east of its last
    # pin, at the east end of the fences.
    outer = {name: (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects),
                    max(r[3] for r in rects)) for name, rects in fences.items()}
    result = outer.get(RESULT_REGION)
    shapes = floorplan["pins"].get("res_ready", {}).get("shapes")
    ready = (shapes[0][1] + shapes[0][3]) / 2 if shapes else None
    report.check("regions.result_cluster.place", result is not None and ready is not None and
                 result[0] <= ready <= result[2] and result[1] == core[1] + PORT_ROWS * row,
                 "fence %s um, res_ready at x = %s um, fence bottom wanted %d rows above the core's" %
                 (microns(result, dbu) if result else "missing", "%.2f" % (ready / dbu) if shapes else "none",
                  PORT_ROWS))

    stages = outer.get("flop_stages")
    report.check("regions.flop_stages.place", result is not None and stages is not None and stages[0] == result[2],
                 "fence %s um, result cluster's east edge at x = %s um" %
                 (microns(stages, dbu) if stages else "missing", "%.2f" % (result[2] / dbu) if result else "none"))

    pins = [(pin["shapes"][0][1] + pin["shapes"][0][3]) / 2 for name, pin in floorplan["pins"].items()
            if name.startswith("reg_") and pin["shapes"]]
    registers = outer.get("register_file")
    east = max((box[2] for box in outer.values()), default=None)
    report.check("regions.register_file.place", registers is not None and bool(pins) and
                 min(pins) <= registers[0] and abs(registers[2] - max(pins) - channel) <= site / 2 and
                 registers[2] == east,
                 "fence %s um, reg_* pins from x = %s um, FLOORPLAN_CHANNEL %.2f um, fences end at x = %s um" %
                 (microns(registers, dbu) if registers else "missing",
                  "%.2f to %.2f" % (min(pins) / dbu, max(pins) / dbu) if pins else "none", channel / dbu,
                  "%.2f" % (east / dbu) if east is not None else "none"))

    _, units = find_macros(layout, masters)
    boxes = {unit: box_dbu(component, masters, dbu) for unit, component in units.items()}
    middle_bottom = min(boxes[u][1] for u in MIDDLE_ROW)

    # Register file
    # The host port's registers sit in the south band, across from their pins.
    ports = [pin for name, pin in layout["pins"].items() if re.sub(r"\[\d+\]$", "", name) in REGISTER_PORTS]
    pins = [(pin["shapes"][0][1] + pin["shapes"][0][3]) / 2 for pin in ports if pin["shapes"]]
    registers = [placed[name] for name in placed if name.startswith(REGISTER_FILE)]
    if not registers or not pins or len(pins) != len(ports):
        for item in ("x", "south_band"):
            report.check("regions.register_file.%s" % item, False, "%d placed %s registers, %d of %d port pins placed" %
                         (len(registers), REGISTER_FILE.rstrip("."), len(pins), len(ports)))
        return
    cells = [box_dbu(component, masters, dbu) for component in registers]
    median = statistics.median((box[0] + box[2]) / 2 for box in cells)
    report.check("regions.register_file.x", min(pins) <= median <= max(pins),
                 "median x of %d u_regs registers %.2f um, port pins from %.2f to %.2f um; registers spread over "
                 "x %.2f to %.2f um, y %.2f to %.2f um" %
                 (len(registers), median / dbu, min(pins) / dbu, max(pins) / dbu, min(b[0] for b in cells) / dbu,
                  max(b[2] for b in cells) / dbu, min(b[1] for b in cells) / dbu, max(b[3] for b in cells) / dbu))
    # A register is in the south band below the lowest macro of the middle row within a channel of it
    middle = [boxes[u] for u in MIDDLE_ROW]

    def band_top(box):
        x = (box[0] + box[2]) / 2
        near = [m[1] for m in middle if m[0] - channel <= x <= m[2] + channel]
        return min(near) if near else middle_bottom

    above = sorted(component["name"] for component, box in zip(registers, cells) if box[3] > band_top(box))
    report.check("regions.register_file.south_band", not above,
                 "%d of %d u_regs registers above the middle row's macros over them (lowest bottom %.2f um), "
                 "top register edge at %.2f um %s" %
                 (len(above), len(registers), middle_bottom / dbu, max(box[3] for box in cells) / dbu, above[:3]))


# Free strips

def check_free(report, settings, floorplan, layout, masters):
    """No register stands in the north row's band, which lies furthest from the clock pin."""
    dbu = layout["dbu"]
    core = core_box(settings, layout)
    halo = setting_dbu(settings, "MACRO_PLACE_HALO", 2, dbu)

    # Soft blockages on the floorplan
    # East of the north row the blockage starts at the row's bottom keep-out.
    _, units = find_macros(floorplan, masters)
    boxes = {unit: box_dbu(component, masters, dbu) for unit, component in units.items()}
    north_top = max(boxes[u][3] for u in NORTH_ROW)
    north_east = max(boxes[u][2] for u in NORTH_ROW)
    north_bottom = min(boxes[u][1] for u in NORTH_ROW)
    blocked = {"north_gap": (core[0], north_top, core[2], core[3]),
               "north_east": (north_east + halo[0], north_bottom - halo[1], core[2], core[3])}
    for name, area in blocked.items():
        covered = any(block["soft"] and inside(area, block["rect"]) for block in floorplan["blockages"])
        report.check("free.%s.blockage" % name, covered, "soft placement blockage over %s um on the floorplan" %
                     microns(area, dbu))

    # Registers after placement
    # No register's centre lies in the north row's band, from the row's lowest keep-out edge up, which
    # takes in the north gap and the area east of the row. The flow moves registers by the same rule
    # after global placement. The channel between the rows below it holds logic as it does elsewhere.
    _, units = find_macros(layout, masters)
    boxes = {unit: box_dbu(component, masters, dbu) for unit, component in units.items()}
    north_top = max(boxes[u][3] for u in NORTH_ROW)
    north_east = max(boxes[u][2] for u in NORTH_ROW)
    north_bottom = min(boxes[u][1] for u in NORTH_ROW)
    registers = {name: box_dbu(component, masters, dbu) for name, component in layout["components"].items()
                 if component["x"] is not None and re.match(REGISTERS, component["master"])}
    areas = {"north_gap": (core[0], north_top, core[2], core[3]),
             "north_east": (north_east + halo[0], north_bottom - halo[1], core[2], core[3]),
             "north_row": (core[0], north_bottom - halo[1], core[2], core[3])}
    for name, area in areas.items():
        found = sorted(register for register, box in registers.items()
                       if area[0] <= (box[0] + box[2]) / 2 < area[2] and area[1] <= (box[1] + box[3]) / 2 < area[3])
        spares = sum(register.startswith("spare_") for register in registers)
        detail = "%d of %d placed registers (%d spare flops) in %s um %s" % (
            len(found), len(registers), spares, microns(area, dbu), found[:3])
        report.check("free.%s.registers" % name, bool(registers) and not found, detail)


GROUPS = ["settings", "utilization", "macros", "pins", "layers", "scan", "results", "regions", "free"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan after scan swap and taps")
    parser.add_argument("--placed", required=True, help="DEF after placement and stitching")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--only", action="append", choices=GROUPS, help="run only this group of checks")
    args = parser.parse_args()
    groups = set(args.only or GROUPS)

    report = Report()
    try:
        settings = read_settings(args.config)
        for key in ("DIE_AREA", "CORE_AREA", "MACRO_PLACE_HALO", "MAX_ROUTING_LAYER", "FLOORPLAN_CHANNEL",
                    "FLOORPLAN_NORTH_GAP", "FLOORPLAN_ROW_GAP"):
            if key not in settings:
                raise ParseError("%s: %s is not set" % (args.config, key))
        check_candidate(report, settings)
        masters = read_lef(args.lef)
        floorplan = read_def(args.floorplan, masters)
        placed = read_def(args.placed, masters)
        if "settings" in groups:
            check_settings(report, settings, placed)
        if "utilization" in groups:
            check_utilization(report, settings, floorplan, masters)
        if "macros" in groups:
            check_macros(report, settings, placed, floorplan, masters)
        if "pins" in groups:
            check_pins(report, placed)
        if "layers" in groups:
            check_layers(report, placed)
        if "scan" in groups:
            check_scan(report, placed, masters)
        if "results" in groups:
            check_results(report, placed, masters)
        if "regions" in groups:
            check_regions(report, settings, floorplan, placed, masters)
        if "free" in groups:
            check_free(report, settings, floorplan, placed, masters)
    except (OSError, ParseError, KeyError, ValueError) as error:
        report.check("inputs", False, "%s: %s" % (type(error).__name__, error))

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
