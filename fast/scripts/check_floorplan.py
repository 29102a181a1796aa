#!/usr/bin/env python3
"""Holds the placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_UM = 60.0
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

NORTH_ROW = ["u_capture.u_ram0", "u_capture.u_ram1"]
MIDDLE_ROW = ["u_fft.u_delay1024", "u_fft.u_delay512", "u_fft.u_delay256", "u_fft.u_delay128", "u_accum.u_ram"]
ORIENTATION = {"u_capture.u_ram0": "N", "u_capture.u_ram1": "N", "u_accum.u_ram": "N"}
MIRRORED = "FS"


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
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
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
              "nets": {}, "special": {}, "blockages": [], "rows": []}

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, row.groups())
        layout["rows"].append((x, y, x + count_x * step_x, y))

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

def check_settings(report, settings, layout):
    report.check("settings.max_routing_layer", settings.get("MAX_ROUTING_LAYER") == "met4",
                 "MAX_ROUTING_LAYER = %s" % settings.get("MAX_ROUTING_LAYER"))
    report.check("settings.min_routing_layer", settings.get("MIN_ROUTING_LAYER") == "met1",
                 "MIN_ROUTING_LAYER = %s" % settings.get("MIN_ROUTING_LAYER"))
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    report.check("die.aspect", width == 2 * height,
                 "die %.2f x %.2f um, long side south" % (width / layout["dbu"], height / layout["dbu"]))
    die_setting = [float(v) for v in settings.get("DIE_AREA", "").split()]
    report.check("die.setting", len(die_setting) == 4 and
                 [round(v * layout["dbu"]) for v in die_setting] == list(layout["die"]),
                 "DIE_AREA = %s" % settings.get("DIE_AREA"))


def core_box(settings, layout):
    values = [float(v) for v in settings["CORE_AREA"].split()]
    return tuple(round(v * layout["dbu"]) for v in values)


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
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100.0 * sum(area.values()) / core_area
    report.check("floorplan.scan_swapped", plain_flops == 0, "%d flops without scan on the floorplan" % plain_flops)
    report.check("floorplan.taps", area["taps"] > 0, "%.0f um2 of taps" % area["taps"])
    report.check("floorplan.utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "%.2f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2), target %.1f%% +- %.1f" %
                 (utilization, area["cells"], area["taps"], area["macros"], core_area, UTILIZATION,
                  UTILIZATION_TOLERANCE))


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


def check_macros(report, settings, layout, masters):
    dbu = layout["dbu"]
    core = core_box(settings, layout)
    halo = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
    halo_dbu = (round(halo[0] * dbu), round(halo[1] * dbu))
    macros, units = find_macros(layout, masters)
    report.check("macros.count", len(macros) == 7, "%d SRAMs" % len(macros))

    boxes = {}
    for unit, component in units.items():
        box = box_dbu(component, masters, dbu)
        boxes[unit] = box
        expected = ORIENTATION.get(unit, MIRRORED)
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

    # Rows in data-flow order
    core_width = (core[2] - core[0]) / dbu
    needed = CHANNEL_UM * (len(MIDDLE_ROW) + 1) + sum(masters[units[u]["master"]]["width"] for u in MIDDLE_ROW)
    middle = MIDDLE_ROW if needed <= core_width else MIDDLE_ROW[:-1]
    north = NORTH_ROW if needed <= core_width else NORTH_ROW + MIDDLE_ROW[-1:]
    in_middle = boxes[MIDDLE_ROW[-1]][3] == boxes[MIDDLE_ROW[0]][3]
    report.check("macros.middle_row_width", in_middle == (needed <= core_width),
                 "row needs %.2f um, core is %.2f um wide, u_accum.u_ram in the %s row" %
                 (needed, core_width, "middle" if in_middle else "north"))
    for row_name, row in (("north", north), ("middle", middle)):
        tops = {boxes[u][3] for u in row}
        ordered = all(boxes[a][2] <= boxes[b][0] for a, b in zip(row, row[1:]))
        gaps = [(boxes[b][0] - boxes[a][2]) / dbu for a, b in zip(row, row[1:])]
        west = (boxes[row[0]][0] - core[0]) / dbu
        report.check("macros.%s_row" % row_name, len(tops) == 1 and ordered and
                     all(g >= CHANNEL_UM - 0.005 for g in gaps) and (west >= CHANNEL_UM - 0.005 or west == 0),
                     "west to east %s, west channel %.2f um, channels %s um" %
                     (" ".join(row), west, " ".join("%.2f" % g for g in gaps)))
        for a, b in zip(row, row[1:]):
            gap = (boxes[a][2] + halo_dbu[0], max(boxes[a][1], boxes[b][1]), boxes[b][0] - halo_dbu[0],
                   min(boxes[a][3], boxes[b][3]))
            covered = any(block["soft"] and block["rect"][0] <= gap[0] and block["rect"][2] >= gap[2] and
                          block["rect"][1] <= gap[1] and block["rect"][3] >= gap[3] for block in layout["blockages"])
            report.check("macros.channel.%s.%s" % (a, b), covered, "soft placement blockage over the channel")
    report.check("macros.rows_stacked", min(boxes[u][1] for u in north) > max(boxes[u][3] for u in middle),
                 "north row above the middle row")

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


GROUPS = ["settings", "utilization", "macros", "pins", "layers", "scan", "results"]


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
        for key in ("DIE_AREA", "CORE_AREA", "MACRO_PLACE_HALO", "MAX_ROUTING_LAYER"):
            if key not in settings:
                raise ParseError("%s: %s is not set" % (args.config, key))
        masters = read_lef(args.lef)
        floorplan = read_def(args.floorplan, masters)
        placed = read_def(args.placed, masters)
        if "settings" in groups:
            check_settings(report, settings, placed)
        if "utilization" in groups:
            check_utilization(report, settings, floorplan, masters)
        if "macros" in groups:
            check_macros(report, settings, placed, masters)
        if "pins" in groups:
            check_pins(report, placed)
        if "layers" in groups:
            check_layers(report, placed)
        if "scan" in groups:
            check_scan(report, placed, masters)
        if "results" in groups:
            check_results(report, placed, masters)
    except (OSError, ParseError, KeyError, ValueError) as error:
        report.check("inputs", False, "%s: %s" % (type(error).__name__, error))

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
