#!/usr/bin/env python3
"""Takes the clock tree out of a final netlist for the equivalence check against the RTL."""

# The layout's clock tree holds cells that synthesis never made: clock buffers and inverter pairs,
# the bank gates with their copies per region, the free-running gate and resized register file
# gates. The copy written here keeps the logic and changes only the clock network, in three ways:
#
#   1. A clock buffer or inverter that the synthesized netlist lacks is removed, and every pin it
#      drove is joined to the net ahead of it. A pin behind an odd number of inverters stops the run.
#   2. A clock gate that the synthesized netlist lacks is removed, and the pins behind it are clocked
#      from its clock input, when either its enable is constant high, or its test enable is held low
#      in the check and it clocks only flip-flops whose load enable DE is its own enable net
#      (through buffers and inverter pairs) and which hold their state when DE is low. Then an
#      edge that the gate stops would have found DE low, and an edge that it passes finds DE high.
#      Anything else stops the run.
#   3. A clock gate that synthesis made keeps its place and gets back its synthesized master, when
#      the two masters are clock gates of one kind with the same pins and state table.
#
# The gates' latches are not kept, so the copy says nothing about the first edge after power-up,
# nor about glitches.

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import dont_use  # noqa: E402


class NetlistError(Exception):
    pass


# Library

class Library:
    def __init__(self, path):
        with open(path) as file:
            library = dont_use.parse(file.read())
        self.cells = {}
        for group in library.groups("cell"):
            self.cells[group.args[0]] = self.describe(group)

    @staticmethod
    def describe(group):
        cell = dont_use.Cell(group)
        pins = {}
        for pin in group.groups("pin"):
            pins[pin.args[0]] = pin.attributes
        entry = {"inputs": list(cell.inputs), "outputs": dict(cell.outputs), "pins": pins,
                 "kind": "other", "clock_gate": None, "flop": None}
        if cell.is_clock_gate:
            roles = {}
            for name, attributes in pins.items():
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                             "clock_gate_out_pin"):
                    if attributes.get(role) == "true":
                        roles[role.split("_")[2]] = name
            tables = [(table.args, table.attributes.get("table")) for table in group.groups("statetable")]
            entry["kind"] = "clock_gate"
            entry["clock_gate"] = {"type": group.attributes["clock_gating_integrated_cell"], "roles": roles,
                                   "signature": (group.attributes["clock_gating_integrated_cell"],
                                                 tuple(sorted((name, attributes.get("direction"))
                                                              for name, attributes in pins.items())),
                                                 repr(tables))}
        elif group.groups("ff"):
            flop = group.groups("ff")[0]
            entry["kind"] = "flop"
            entry["flop"] = {"state": flop.args[0], "clock": flop.attributes.get("clocked_on"),
                             "next": flop.attributes.get("next_state")}
        elif cell.is_combinational and len(cell.inputs) == 1 and len(cell.outputs) == 1:
            function = dont_use.Expression(next(iter(cell.outputs.values())))
            single = cell.inputs[0]
            values = [function.evaluate({single: level}) for level in (False, True)]
            if values == [False, True]:
                entry["kind"] = "buffer"
            elif values == [True, False]:
                entry["kind"] = "inverter"
        elif cell.is_combinational and not cell.inputs:
            entry["kind"] = "tie"
            entry["ties"] = {pin: dont_use.Expression(function).evaluate({})
                             for pin, function in cell.outputs.items()}
        return entry

    def cell(self, master):
        return self.cells.get(master)


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
INSTANCE = re.compile(r"^[ \t]*(\\\S+|[A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1"}


class Instance:
    def __init__(self, name, master, pins, span):
        self.name = name
        self.master = master
        self.pins = pins
        self.span = span


def net_text(tokens, position):
    """A net reference in a pin connection, as written, and the position after it."""
    name = tokens[position]
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        name = name + " " + "".join(tokens[position:close + 1]) if name.startswith("\\") else \
            name + "".join(tokens[position:close + 1])
        position = close + 1
    return name, position


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            self.text = file.read()
        if len(re.findall(r"^\s*module\b", self.text, re.M)) != 1:
            raise NetlistError("%s: expected exactly one module" % path)
        if re.search(r"^\s*assign\b", self.text, re.M):
            raise NetlistError("%s: assign statements are not read" % path)
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", self.text, re.S)
        self.body_start = header.end()
        self.ports = {}
        for direction, bounds, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]*);",
                                                   self.text, re.M):
            for name in names.split(","):
                name = name.strip()
                if bounds:
                    high, low = (int(value) for value in re.findall(r"-?\d+", bounds))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, bit)] = direction
                else:
                    self.ports[name] = direction
        self.instances = {}
        for match in INSTANCE.finditer(self.text, self.body_start):
            master, name = match.group(1), match.group(2)
            if master in KEYWORDS:
                continue
            end = self.text.index(";", match.end())
            while self.text[match.end():end].count("(") > self.text[match.end():end].count(")"):
                end = self.text.index(";", end + 1)
            tokens = [token for token in TOKEN.findall(self.text[match.end():end])
                      if not token.startswith("//") and not token.startswith("/*")]
            pins = {}
            position = 0
            while position < len(tokens):
                if tokens[position] in (",", ")"):
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise NetlistError("instance %s: connections by order are not read" % name)
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise NetlistError("instance %s: cannot read pin %s" % (name, pin))
                position += 3
                if tokens[position] == ")":
                    pins[pin] = None
                elif tokens[position] == "{":
                    parts = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        part, position = net_text(tokens, position)
                        parts.append(part)
                    pins[pin] = tuple(parts)
                    position += 1
                    if tokens[position] != ")":
                        raise NetlistError("instance %s: cannot read pin %s" % (name, pin))
                else:
                    pins[pin], position = net_text(tokens, position)
                    if tokens[position] != ")":
                        raise NetlistError("instance %s: cannot read pin %s" % (name, pin))
                position += 1
            key = name.rstrip()
            if key in self.instances:
                raise NetlistError("instance %s appears twice" % key)
            self.instances[key] = Instance(key, master, pins, (match.start(), end + 1))


def written(connection):
    if connection is None:
        return ""
    if isinstance(connection, tuple):
        return "{%s}" % ", ".join(written(net) for net in connection)
    return connection + " " if connection.startswith("\\") else connection


def plain(name):
    """An escaped identifier and the same name written plainly are one name."""
    return name[1:].rstrip() if name.startswith("\\") else name


def instance_masters(path):
    with open(path) as file:
        text = file.read()
    masters = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) not in KEYWORDS:
            masters[plain(match.group(2))] = match.group(1)
    return masters


# Clock network

class ClockTree:
    def __init__(self, netlist, library, synthesized, clocks, held):
        self.netlist = netlist
        self.library = library
        self.synthesized = synthesized
        self.held = held
        self.driver = {}
        self.loads = {}
        for instance in netlist.instances.values():
            cell = library.cell(instance.master)
            for pin, connection in instance.pins.items():
                if connection is None:
                    continue
                if isinstance(connection, tuple):
                    for net in connection:
                        self.loads.setdefault(net, []).append((instance, pin))
                    continue
                net = connection
                if cell is not None and pin in cell["outputs"]:
                    if net in self.driver:
                        raise NetlistError("net %s has two drivers" % net)
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for clock in clocks:
            if netlist.ports.get(clock) != "input":
                raise NetlistError("clock %s is not an input port" % clock)
        self.removed = {}
        self.resized = {}
        self.report = []
        self.walk(clocks)

    def cell(self, instance):
        return self.library.cell(instance.master)

    # Sources of data nets, through every buffer and inverter
    def source(self, net):
        inverted = False
        for _ in range(256):
            if net not in self.driver:
                return net, inverted
            instance, pin = self.driver[net]
            cell = self.cell(instance)
            if cell["kind"] not in ("buffer", "inverter"):
                return net, inverted
            inverted ^= cell["kind"] == "inverter"
            net = instance.pins[cell["inputs"][0]]
        raise NetlistError("net %s is buffered too deep" % net)

    def value(self, net):
        """The constant that a net holds in the check, or None."""
        if net in ("1'b0", "1'b1"):
            return net == "1'b1"
        root, inverted = self.source(net)
        if root in self.held:
            return self.held[root] ^ inverted
        if root in self.driver:
            instance, pin = self.driver[root]
            cell = self.cell(instance)
            if cell["kind"] == "tie":
                return cell["ties"][pin] ^ inverted
        return None

    # Clock cells
    def walk(self, clocks):
        seen = set()
        pending = list(clocks)
        self.gates = []
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if cell is None:
                    continue
                if cell["kind"] in ("buffer", "inverter"):
                    if plain(instance.name) not in self.synthesized:
                        self.removed[instance.name] = cell["kind"]
                    pending.append(next(instance.pins[output] for output in cell["outputs"]))
                elif cell["kind"] == "clock_gate" and pin == cell["clock_gate"]["roles"]["clock"]:
                    if instance not in self.gates:
                        self.gates.append(instance)
                    pending.append(instance.pins[cell["clock_gate"]["roles"]["out"]])

    def behind(self, net, inverted=False):
        """The pins that a net reaches through removed buffers and inverters."""
        pins = []
        for instance, pin in self.loads.get(net, []):
            if instance.name in self.removed and self.removed[instance.name] in ("buffer", "inverter"):
                cell = self.cell(instance)
                output = instance.pins[next(iter(cell["outputs"]))]
                pins.extend(self.behind(output, inverted ^ (cell["kind"] == "inverter")))
            else:
                pins.append((instance, pin, inverted))
        return pins

    def settle_gates(self):
        for gate in sorted(self.gates, key=lambda instance: instance.name):
            cell = self.cell(gate)
            roles = cell["clock_gate"]["roles"]
            if plain(gate.name) in self.synthesized:
                self.restore_master(gate, cell)
                continue
            if cell["clock_gate"]["type"] != "latch_posedge_precontrol":
                raise NetlistError("gate %s: %s is not a latch gate on the rising edge" %
                                   (gate.name, gate.master))
            enable = gate.pins[roles["enable"]]
            if self.value(enable) is True:
                self.removed[gate.name] = "gate"
                self.report.append("free gate %s removed, its enable is constant high" % gate.name)
                continue
            if self.value(gate.pins[roles["test"]]) is not False:
                raise NetlistError("gate %s: test enable %s is not held low" % (gate.name, gate.pins[roles["test"]]))
            flops = 0
            for instance, pin, inverted in self.behind(gate.pins[roles["out"]]):
                self.check_flop(gate, enable, instance, pin, inverted)
                flops += 1
            if flops == 0:
                raise NetlistError("gate %s clocks nothing" % gate.name)
            self.removed[gate.name] = "gate"
            self.report.append("bank gate %s removed, %d flip-flops load on its enable %s" %
                               (gate.name, flops, self.source(enable)[0]))

    def check_flop(self, gate, enable, instance, pin, inverted):
        cell = self.cell(instance)
        where = "gate %s: %s/%s" % (gate.name, instance.name, pin)
        if cell is None or cell["kind"] != "flop" or cell["flop"]["clock"] != pin:
            raise NetlistError("%s is not the clock pin of a flip-flop" % where)
        if inverted:
            raise NetlistError("%s is reached through an odd number of inverters" % where)
        if "DE" not in instance.pins:
            raise NetlistError("%s has no load enable DE" % where)
        if self.source(instance.pins["DE"]) != self.source(enable):
            raise NetlistError("%s loads on %s, the gate opens on %s" %
                               (where, self.source(instance.pins["DE"])[0], self.source(enable)[0]))

        # With DE low and the held pins at their values, the next state must be the state
        function = dont_use.Expression(cell["flop"]["next"])
        state = cell["flop"]["state"]
        fixed = {"DE": False}
        for name in function.pins() - {state, "DE"}:
            level = self.value(instance.pins.get(name)) if instance.pins.get(name) else None
            if level is not None:
                fixed[name] = level
        free = sorted(function.pins() - set(fixed))
        for levels in itertools.product((False, True), repeat=len(free)):
            values = dict(fixed, **dict(zip(free, levels)))
            if function.evaluate(values) != values[state]:
                raise NetlistError("%s (%s) does not hold its state with DE low" % (where, instance.master))

    def restore_master(self, gate, cell):
        master = self.synthesized[plain(gate.name)]
        if master == gate.master:
            return
        original = self.library.cell(master)
        if original is None or original["kind"] != "clock_gate" or \
                original["clock_gate"]["signature"] != cell["clock_gate"]["signature"]:
            raise NetlistError("gate %s: %s and the synthesized %s are not the same kind of gate" %
                               (gate.name, gate.master, master))
        self.resized[gate.name] = master
        self.report.append("gate %s back from %s to %s" % (gate.name, gate.master, master))

    # Rewiring
    def resolve(self, net):
        inverted = False
        for _ in range(256):
            if net not in self.driver or self.driver[net][0].name not in self.removed:
                return net, inverted
            instance, pin = self.driver[net]
            cell = self.cell(instance)
            if cell["kind"] == "clock_gate":
                net = instance.pins[cell["clock_gate"]["roles"]["clock"]]
            else:
                inverted ^= cell["kind"] == "inverter"
                net = instance.pins[cell["inputs"][0]]
        raise NetlistError("net %s is buffered too deep" % net)

    def write(self, path):
        for net, direction in self.netlist.ports.items():
            if direction == "output" and net in self.driver and self.driver[net][0].name in self.removed:
                raise NetlistError("output %s is driven by the removed %s" % (net, self.driver[net][0].name))
        edits = []
        changed = 0
        for instance in self.netlist.instances.values():
            if instance.name in self.removed:
                edits.append((instance.span, ""))
                continue
            cell = self.cell(instance)
            pins = dict(instance.pins)
            for pin, connection in instance.pins.items():
                if connection is None or (cell is not None and pin in cell["outputs"]):
                    continue
                nets = []
                for net in connection if isinstance(connection, tuple) else (connection,):
                    new, inverted = self.resolve(net)
                    if inverted:
                        raise NetlistError("%s/%s is behind an odd number of removed inverters" % (instance.name, pin))
                    nets.append(new)
                pins[pin] = tuple(nets) if isinstance(connection, tuple) else nets[0]
            master = self.resized.get(instance.name, instance.master)
            if pins != instance.pins or master != instance.master:
                changed += 1
                connections = ",\n    ".join(".%s(%s)" % (pin, written(net)) for pin, net in pins.items())
                name = instance.name + " " if instance.name.startswith("\\") else instance.name
                edits.append((instance.span, " %s %s (%s);" % (master, name, connections)))
        text = self.netlist.text
        pieces = []
        position = 0
        for (start, end), replacement in sorted(edits):
            pieces.append(text[position:start])
            pieces.append(replacement)
            position = end
        pieces.append(text[position:])
        with open(path, "w") as file:
            file.write("".join(pieces))
        kinds = {}
        for kind in self.removed.values():
            kinds[kind] = kinds.get(kind, 0) + 1
        self.report.append("removed: %d buffers, %d inverters, %d gates; %d cells rewired or resized" %
                           (kinds.get("buffer", 0), kinds.get("inverter", 0), kinds.get("gate", 0), changed))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--synthesized", required=True, help="netlist of synthesis, whose cells stay")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--held", action="append", default=[], help="PORT=0|1, an input held in the check")
    parser.add_argument("--report")
    options = parser.parse_args(argv[1:])
    try:
        held = {}
        for word in options.held:
            port, _, level = word.partition("=")
            if level not in ("0", "1"):
                raise NetlistError("--held %s: give PORT=0 or PORT=1" % word)
            held[port] = level == "1"
        library = Library(options.liberty)
        netlist = Netlist(options.netlist)
        for port in held:
            if netlist.ports.get(port) != "input":
                raise NetlistError("held %s is not an input port" % port)
        tree = ClockTree(netlist, library, instance_masters(options.synthesized), options.clock, held)
        tree.settle_gates()
        tree.write(options.copy)
    except (OSError, NetlistError, dont_use.LibertyError) as error:
        print("eq_netlist.py: %s" % error, file=sys.stderr)
        return 1
    text = "\n".join(tree.report) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as file:
            file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
