#!/usr/bin/env python3
"""Status mend of a metal-only ECO on the spares, alone or after a generated patch.

The held status word must not load while the core domain is in reset. Its registers load through DE
pins, which the generator does not change, so we AND the bank's load enable with the core reset, in
the free spare inverter nearest the bank and the free NAND nearest that, and move every DE pin of the
bank, and the select of the new bit's hold mux, onto the result. The reset is taken at the root of
the tree that clears the status handshake, so when the reset strikes, the AND falls before the
cleared flops can raise the enable. Nothing is added, removed or moved.
"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from metal_patch import Drive

LIBRARY = "sky130_fd_sc_hd__"
BUFFER = re.compile(r"__(buf|clkbuf)_\d+$")
INSTANCE = re.compile(r"\n\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                       re.M)
NET_LINE = re.compile(r"^set net \[(?:metal_patch_net|odb::dbNet_create \$block) \{(.+)\}\]$")
CONNECT_LINE = re.compile(r"^metal_patch_connect \{(.+)\} (\w+) \$net$")
WIRE_CAP = 0.21e-3
MARGIN = 0.8


def fail(message):
    sys.exit("status mend: error: " + message)


def plain(name):
    return name.strip()[1:].strip() if name.strip().startswith("\\") else name.strip()


def read_netlist(path):
    instances = {}
    with open(path) as file:
        text = file.read()
    for match in INSTANCE.finditer(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances


def read_registers(paths):
    """Register name to instance, from the synthesis records of the start."""
    registers = {}
    for path in paths:
        with open(path) as file:
            for line in file:
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 3 and fields[1] == "kept":
                    registers[fields[0]] = fields[2]
    return registers


def read_positions(path):
    """Lower-left corner of each placed component, in microns."""
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    body = text[start:text.index("\nEND COMPONENTS", start)]
    return {plain(name.replace("\\", "")): (master, int(x) / units, int(y) / units)
            for name, master, x, y in COMPONENT.findall(body)}


def read_patch(path):
    """Pins that the generated patch connects to each net, in order."""
    pins = collections.defaultdict(list)
    net = None
    with open(path) as file:
        for line in file:
            line = line.strip()
            match = NET_LINE.match(line)
            if match:
                net = match.group(1)
                continue
            match = CONNECT_LINE.match(line)
            if match:
                if net is None:
                    fail("%s connects a pin before naming a net" % path)
                pins[net].append((match.group(1), match.group(2)))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", help="folder of the generated patch that the mend follows, if any")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--start-def", required=True, help="DEF of the start database")
    parser.add_argument("--start-registers", action="append", required=True, help="register record of the start")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells at the slow corner")
    parser.add_argument("--bank", default="u_regs.status_hold_q", help="registers of the held status word")
    parser.add_argument("--reset-register", default="u_regs.status_req_core",
                        help="register whose reset net qualifies the load")
    parser.add_argument("--max-slew", type=float, default=1.0, help="transition limit, ns")
    parser.add_argument("--input-slew", type=float, default=0.5, help="input transition taken for the reach, ns")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    instances = read_netlist(args.start)
    registers = read_registers(args.start_registers)
    positions = read_positions(args.start_def)
    if args.patch:
        with open(os.path.join(args.patch, "metal_patch.json")) as file:
            manifest = json.load(file)
        patch_pins = read_patch(os.path.join(args.patch, "metal_patch.tcl"))
        with open(os.path.join(args.patch, "metal_patch.tcl")) as file:
            generated = [line for line in file.read().splitlines() if not line.startswith("# Generated by")]
        with open(os.path.join(args.patch, "metal_patch.estimate")) as file:
            estimate = file.read().rstrip("\n")
        source = "%s/metal_patch.tcl, which eco/metal_patch.py generated, and %s" % (args.patch, args.start)
    else:
        spares = [name for name in positions if re.fullmatch(r"spare_\d+_\w+", name) and "conb" not in positions[name][0]]
        manifest = {"start": args.start, "spares_used": 0, "spares_by_master": {}, "spares_by_cluster": {},
                    "spares_left": len(spares), "new_registers": {}, "spares": {}}
        patch_pins = {}
        generated = ["#", "# Source it in the router with the start's final block loaded. It only connects and disconnects",
                     "# pins of cells that are already placed.", "",
                     "set block [ord::get_db_block]", "set metal_patch_touched {}", "set metal_patch_nets {}",
                     "set metal_patch_flops [dict create]", "set metal_patch_spares [list]"]
        estimate = "no change but the status mend, %d spares free" % len(spares)
        source = args.start

    # Bank registers of the start and their load enables
    bank = sorted(name for name in registers if re.fullmatch(re.escape(args.bank) + r"\[\d+\]", name))
    if not bank:
        fail("no register of %s in the start" % args.bank)
    moved = []
    enables = set()
    for name in bank:
        instance = registers[name]
        if instance not in instances or "DE" not in instances[instance][1]:
            fail("%s (%s) has no DE pin in the start netlist" % (name, instance))
        moved.append((instance, "DE"))
        enables.add(instances[instance][1]["DE"])

    # The enables form one buffer tree, and the AND takes the net of its strongest driver
    drivers = {}
    for instance, (master, pins) in instances.items():
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (instance, master, pins)
    tops = set()
    for net in enables:
        while net in drivers and BUFFER.search(drivers[net][1]) and drivers[net][2].get("A") in enables:
            net = drivers[net][2]["A"]
        tops.add(net)
    if len(tops) != 1:
        fail("the load enables %s of %s come from %d nets" % (sorted(enables), args.bank, len(tops)))
    drive = Drive(args.liberty, args.max_slew, args.input_slew)

    def strength(net):
        instance, master, pins = drivers[net]
        return max(drive.reach_cap.get((master, pin), 0.0) for pin, name in pins.items() if name == net)

    enable = max(sorted(enables), key=strength)

    # The new bit's hold mux, whose select is the load enable
    for register, spare in manifest["new_registers"].items():
        if not re.fullmatch(re.escape(args.bank) + r"\[\d+\]", register):
            continue
        data = [net for net, pins in patch_pins.items() if (spare, "D") in pins]
        if len(data) != 1:
            fail("the patch gives %s (%s) %d data nets" % (register, spare, len(data)))
        mux = [inst for inst, pin in patch_pins[data[0]] if pin == "X" and manifest["spares"].get(inst) == "mux2_1"]
        selects = [net for net, pins in patch_pins.items() if mux and (mux[0], "S") in pins]
        if len(mux) != 1 or len(selects) != 1 or selects[0] not in enables:
            fail("the hold of %s (%s) is not a mux selected by the load enable" % (register, spare))
        moved.append((mux[0], "S"))
        bank.append(register)

    # Core reset at the root of the tree that reaches the status request's register
    # In scan mode test_mode passes core_rst_n straight into that tree, and a leaf of it left the port's
    # path to the held word 0.3 ns inside the 12.0 ns bound on the reset inputs.
    if args.reset_register not in registers:
        fail("no register %s in the start" % args.reset_register)
    reset_instance = registers[args.reset_register]
    reset = instances[reset_instance][1].get("RESET_B")
    if reset is None:
        fail("%s (%s) has no RESET_B pin" % (args.reset_register, reset_instance))
    while reset in drivers and BUFFER.search(drivers[reset][1]):
        reset = drivers[reset][2]["A"]

    # The free inverter nearest the bank, the stronger master first, and the free NAND nearest it
    def centre(name):
        master, x, y = positions[name]
        return x, y

    def nearest(kinds, point):
        found = []
        for name in positions:
            match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
            if match and name not in used and match.group(2) in kinds:
                x, y = centre(name)
                found.append((kinds.index(match.group(2)), abs(x - point[0]) + abs(y - point[1]), name))
        if not found:
            fail("no free spare of %s" % " or ".join(kinds))
        kind, distance, name = min(found)
        return distance, kind, name

    points = [centre(inst) for inst, _ in moved]
    middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    used = set(manifest["spares"])
    distance, _, inverter = nearest(["inv_2", "inv_1"], middle)
    _, _, nand = nearest(["nand2_1"], centre(inverter))

    # Reach at the slow corner of the two new nets and of the two start nets that gain the NAND
    loads = collections.defaultdict(list)
    for instance, (master, pins) in instances.items():
        for pin, net in pins.items():
            if (master, pin) not in drive.reach_cap:
                loads[net].append((instance, pin))

    def master_of(name):
        if name in positions:
            return positions[name][0]
        return instances[name][0]

    def output_of(net):
        instance, master, pins = drivers[net]
        return instance, [pin for pin, name in pins.items() if name == net][0]

    connections = []
    moved_set = set(moved)
    for (driver, pin), pins in (((nand, "Y"), [(inverter, "A")]), ((inverter, "Y"), moved),
                                (output_of(enable), [load for load in loads[enable] if load not in moved_set] + [(nand, "A")]),
                                (output_of(reset), loads[reset] + [(nand, "B")])):
        spots = [centre(driver)] + [centre(inst) for inst, _ in pins]
        wire = (max(x for x, _ in spots) - min(x for x, _ in spots)) + (max(y for _, y in spots) - min(y for _, y in spots))
        total = sum(drive.pin_cap[(master_of(inst), name)] for inst, name in pins) + WIRE_CAP * wire
        reach = drive.reach_cap[(master_of(driver), pin)]
        if total > MARGIN * reach:
            fail("%s/%s would drive %.1f fF over %.0f um, beyond %.0f%% of its reach (%.1f fF)"
                 % (driver, pin, 1000 * total, wire, 100 * MARGIN, 1000 * reach))
        connections.append({"driver": "%s/%s" % (driver, pin), "wire_um": round(wire, 1),
                            "load_ff": round(1000 * total, 1), "reach_ff": round(1000 * reach, 1)})

    # Patch text, after the generated one
    lines = ["# Generated by eco/status_metal.py from %s; do not edit" % source] + generated
    lines += ["",
              "# Status mend: %s loads only outside the core reset" % args.bank,
              "# The metal-only stage sources this with the abort ECO's procedures loaded.",
              "proc status_mend_net {name} {",
              "  set net [[ord::get_db_block] findNet $name]",
              "  if {$net eq \"NULL\"} { error \"status mend: no net $name\" }",
              "  return $net",
              "}",
              "proc status_mend_connect {instance pin net} {",
              "  set inst [[ord::get_db_block] findInst $instance]",
              "  if {$inst eq \"NULL\"} { error \"status mend: no instance $instance\" }",
              "  set iterm [$inst findITerm $pin]",
              "  if {$iterm eq \"NULL\"} { error \"status mend: no pin $instance/$pin\" }",
              "  if {[$iterm getNet] ne \"NULL\"} { lappend ::metal_patch_touched [[$iterm getNet] getName] }",
              "  set kept [$inst isDoNotTouch]",
              "  $inst setDoNotTouch 0",
              "  disconnect_kept $iterm",
              "  connect_kept $iterm $net",
              "  $inst setDoNotTouch $kept",
              "  lappend ::metal_patch_touched [$net getName]",
              "}",
              "set net [status_mend_net {%s}]" % enable,
              "status_mend_connect {%s} A $net" % nand,
              "set net [status_mend_net {%s}]" % reset,
              "status_mend_connect {%s} B $net" % nand,
              "set net [odb::dbNet_create $block {eco_status_net_1}]",
              "lappend metal_patch_nets {eco_status_net_1}",
              "status_mend_connect {%s} Y $net" % nand,
              "status_mend_connect {%s} A $net" % inverter,
              "set net [odb::dbNet_create $block {eco_status_net_2}]",
              "lappend metal_patch_nets {eco_status_net_2}",
              "status_mend_connect {%s} Y $net" % inverter]
    lines += ["status_mend_connect {%s} %s $net" % (inst, pin) for inst, pin in moved]
    lines += ["lappend metal_patch_spares {%s} {%s}" % (nand, inverter),
              "set metal_patch_touched [lsort -unique $metal_patch_touched]"]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "metal_patch.tcl"), "w") as file:
        file.write("\n".join(lines) + "\n")

    # Manifest and estimate, with the mend's two spares
    manifest["spares"][nand] = "nand2_1"
    inverter_master = positions[inverter][0].replace(LIBRARY, "")
    manifest["spares"][inverter] = "inv" if inverter_master == "inv_1" else inverter_master
    manifest["spares_used"] += 2
    manifest["spares_left"] -= 2
    for master in ("nand2_1", inverter_master):
        manifest["spares_by_master"][master] = manifest["spares_by_master"].get(master, 0) + 1
    for name in (nand, inverter):
        cluster = name.split("_")[1]
        manifest["spares_by_cluster"][cluster] = manifest["spares_by_cluster"].get(cluster, 0) + 1
    manifest["status_mend"] = {"bank": bank, "enable": enable, "reset": reset, "reset_register": args.reset_register,
                               "nand": nand, "inverter": inverter, "pins_moved": ["%s/%s" % pin for pin in moved],
                               "distance_um": round(distance, 1), "connections": connections}
    with open(os.path.join(args.out, "metal_patch.json"), "w") as file:
        json.dump(manifest, file, indent=1)
    estimate += ("\nstatus mend: %s and %s, the inverter %.0f um from the bank, AND of %s with %s onto %d pins"
                 % (nand, inverter, distance, enable, reset, len(moved)))
    estimate += "\nstatus mend: %d spares used in all, %d left" % (manifest["spares_used"], manifest["spares_left"])
    with open(os.path.join(args.out, "metal_patch.estimate"), "w") as file:
        file.write(estimate + "\n")
    print(estimate)
    for connection in connections:
        print("status mend: %(driver)s drives %(load_ff).1f fF over %(wire_um).0f um, reach %(reach_ff).1f fF"
              % connection)


if __name__ == "__main__":
    main()
