#!/usr/bin/env python3
# Power of a sign-off run by group, unit, part of the clock tree and register bank, with load enables and gates
import argparse
import collections
import json
import os
import random
import re
import sys
import tomllib

UNITS = ("u_peak", "u_fft", "u_accum", "u_regs", "u_seq", "u_capture", "u_wipeoff",
         "u_core_reset", "u_host_reset")
CLOCK_PORTS = ("core_clk", "host_clk")
SEARCH_GATES = re.compile(r"^(u_fft_gate\.u_cell|u_accum_gate\.u_cell|core_clk_free_gate)$")
CLOCK_PARTS = (
    ("root", re.compile(r"^\w+_root$")),
    ("trunk (heads, stages, drives)", re.compile(r"_(head|stage|drive)_\d+$")),
    ("taps", re.compile(r"_tap_\d+$")),
    ("gate buffers", re.compile(r"^clockgate__\d+_buffer$")),
    ("leaves", re.compile(r"^clkbuf_leaf_")),
    ("builder levels", re.compile(r"^clkbuf_")),
)
TOP_ROWS = (
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|max_cap|antbuf|antload)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan chain buffers", re.compile(r"^scan_(en_buffer|in_buffer|out_buffer|out_gate)_[\d_]+$")),
    ("fillers, taps, diodes", re.compile(r"^(FILLER|TAP|ANTENNA)_")),
)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "GCLK", "HI", "LO"}
QUIET_PORTS = {"core_clk", "host_clk", "core_rst_n", "host_rst_n", "scan_en", "test_mode"}
CONE_DEPTH = 5
CONE_NETS = 300
VECTORS = 256


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def mw(watts):
    return watts * 1e3


# Sign-off's own report

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        figures = json.load(open(path))["figures"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{path}: no figures ({error})")
    keys = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
            "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
    for key in keys:
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path}: figure {key} missing")
    return figures


# Fixed macro figures of the sign-off configuration

def read_macro_figures(path):
    need(path)
    try:
        with open(path, "rb") as stream:
            settings = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    return settings.get("power", {}).get("macro_mw", {})


# Instance table

def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# Workload activity, per pin and port

def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applying = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if applying:
                continue
            match = entry.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line {line[:80]!r}")
            elif line.startswith("foreach {objects setter}"):
                applying = True
            else:
                raise Failure(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not activity or not applying:
        raise Failure(f"{path}: no activity, or the closing block is missing")
    return activity


# Register record

def read_registers(path):
    need(path)
    registers = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            if fields[1] == "kept":
                registers[fields[2]] = fields[0]
    if not registers:
        raise Failure(f"{path}: no registers")
    return registers


# Gate-level netlist

def read_netlist(path):
    need(path)
    text = open(path).read()
    start = text.find(");")
    if not text.startswith("module") or start < 0 or "endmodule" not in text:
        raise Failure(f"{path}: not a flat Verilog module")
    cells = {}
    ports = {}
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for statement in text[start + 2:text.rindex("endmodule")].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("wire", "supply0", "supply1"):
            continue
        if words[0] in ("input", "output"):
            width = re.match(r"\[(\d+):(\d+)\]", words[1])
            name = words[-1]
            if width:
                for bit in range(int(width.group(2)), int(width.group(1)) + 1):
                    ports[f"{name}[{bit}]"] = words[0]
            else:
                ports[name] = words[0]
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or not match.group(1).startswith("sky130_"):
            raise Failure(f"{path}: unparsed statement {' '.join(words)[:80]!r}")
        connections = {name: net.strip().lstrip("\\") for name, net in pin.findall(match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), connections)
    if not cells:
        raise Failure(f"{path}: no cells")
    return cells, ports


def connectivity(cells):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return driver, loads


# Liberty functions of the standard cells

def liberty_cells(path):
    need(path)
    text = open(path).read()
    functions = {}
    clock_energy = {}
    for match in re.finditer(r'\n    cell \("(\w+)"\) \{', text):
        end = text.find('\n    cell ("', match.end())
        body = text[match.end():end if end > 0 else len(text)]
        name = match.group(1)
        outputs = {}
        for pin in re.finditer(r'pin \("(\w+)"\) \{(.*?)\n        \}', body, re.S):
            function = re.search(r'\n            function : "([^"]*)";', pin.group(2))
            if function:
                outputs[pin.group(1)] = function.group(1)
            if pin.group(1) == "CLK":
                energies = [float(values.split(",")[3]) for values in
                            re.findall(r'_power \("power_inputs_1"\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)',
                                       pin.group(2))]
                if len(energies) == 2:
                    clock_energy[name] = sum(energies)
        functions[name] = outputs
    if not functions:
        raise Failure(f"{path}: no cells")
    return functions, clock_energy


def compile_function(text, mask):
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|^*+()']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            result = lambda values: mask ^ inner(values)
        elif token == "(":
            result = either()
            if take() != ")":
                raise Failure(f"Liberty function {text!r} not parsed")
        elif token in ("0", "1"):
            constant = mask if token == "1" else 0
            result = lambda values: constant
        else:
            result = lambda values, token=token: values[token]
        while peek() == "'":
            take()
            inner = result
            result = lambda values, inner=inner: mask ^ inner(values)
        return result

    def both():
        result = primary()
        while peek() not in (None, ")", "|", "+", "^"):
            if peek() in ("&", "*"):
                take()
            right, left = primary(), result
            result = lambda values, left=left, right=right: left(values) & right(values)
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            right, left = both(), result
            result = lambda values, left=left, right=right: left(values) ^ right(values)
        return result

    def either():
        result = exclusive()
        while peek() in ("|", "+"):
            take()
            right, left = exclusive(), result
            result = lambda values, left=left, right=right: left(values) | right(values)
        return result

    result = either()
    if position != len(tokens):
        raise Failure(f"Liberty function {text!r} not parsed")
    return result


def is_flop(cell):
    return re.search(r"__s?e?df|__dl[xr]", cell) is not None


def is_macro(cell):
    return cell.startswith("sky130_sram")


def is_gate(cell):
    return "__sdlclkp_" in cell


def is_buffer(cell):
    return re.search(r"__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate|__clkdlybuf", cell) is not None


def is_inverter(cell):
    return re.search(r"__(clk)?inv_\d+$", cell) is not None


# Clock network

def clock_network(cells, loads):
    # Follows each clock from its port through buffers, inverters and gates, up to the
    # clock pins of registers and macros
    network = {}
    for clock in CLOCK_PORTS:
        frontier = [(clock, None)]
        while frontier:
            net, parent = frontier.pop()
            for load, pin in loads.get(net, ()):
                cell, pins = cells[load]
                if is_gate(cell) and pin == "CLK":
                    output = pins.get("GCLK")
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    output = pins.get("X", pins.get("Y"))
                else:
                    continue
                if load in network:
                    raise Failure(f"clock cell {load} is reached twice")
                network[load] = (clock, parent, output)
                frontier.append((output, load))
    if not network:
        raise Failure("no clock cells found from the clock ports")
    return network


def read_clock_group(folder):
    path = need(os.path.join(folder, "power", "clocks.log"))
    group = set()
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
                group.add(fields[2])
    if not group:
        raise Failure(f"{path}: no cells in the clock group")
    return group


def clock_part(name, cell, clock):
    if is_gate(cell):
        part = "gates of the search and free branch" if SEARCH_GATES.match(name) else "bank gates"
    else:
        part = next((label for label, pattern in CLOCK_PARTS if pattern.search(name)), "other clock cells")
    return f"{clock} {part}"


def nearest_gate(name, network, cells):
    parent = network[name][1]
    while parent is not None and not is_gate(cells[parent][0]):
        parent = network[parent][1]
    return parent


# Unit of each instance

def unit_of(name):
    head = name.split(".")[0]
    return head if "." in name and head in UNITS else None


def attribute_logic(cells, driver, loads):
    # Synthesis leaves no hierarchy on its own cells, so each takes the unit that most of
    # the registers and named cells in its fan-out belong to.
    owner = {}
    for name in cells:
        owner[name] = unit_of(name)
    pending = [name for name, (cell, pins) in cells.items()
               if owner[name] is None and re.match(r"^_\d+_$", name)]
    for name in pending:
        seen = {name}
        frontier = [name]
        votes = collections.Counter()
        for _ in range(12):
            following = []
            for current in frontier:
                for pin, net in cells[current][1].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load, _pin in loads.get(net, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        if unit_of(load):
                            votes[unit_of(load)] += 1
                        else:
                            following.append(load)
            if votes or not following:
                break
            frontier = following
        owner[name] = votes.most_common(1)[0][0] if votes else None
    return owner


def port_registers(cells, ports, driver, loads, registers):
    found = set()
    for name in registers:
        cell, pins = cells[name]
        net = pins.get("D")
        while net in driver and is_buffer(cells[driver[net][0]][0]):
            net = cells[driver[net][0]][1].get("A")
        if ports.get(net) == "input" and re.sub(r"\[\d+\]$", "", net) not in QUIET_PORTS:
            found.add(name)
            continue
        frontier = [pins.get("Q")]
        for _ in range(4):
            following = []
            for net in frontier:
                if ports.get(net) == "output" and not net.startswith("scan_out"):
                    found.add(name)
                for load, pin in loads.get(net, ()):
                    if is_buffer(cells[load][0]):
                        following.append(cells[load][1].get("X"))
            frontier = following
    return found


# Load enable of a register

class Enables:
    def __init__(self, cells, driver, loads, functions, activity):
        self.cells = cells
        self.driver = driver
        self.loads = loads
        self.activity = activity
        self.mask = (1 << VECTORS) - 1
        self.compiled = {}
        for cell, outputs in functions.items():
            for pin, text in outputs.items():
                self.compiled[(cell, pin)] = (text, None)
        self.random = random.Random(1)

    def function(self, cell, pin):
        text, compiled = self.compiled.get((cell, pin), (None, None))
        if text is None:
            return None
        if compiled is None:
            compiled = compile_function(text, self.mask)
            self.compiled[(cell, pin)] = (text, compiled)
        return compiled

    def duty(self, net):
        if net in self.activity:
            return self.activity[net][1]
        if net in self.driver:
            name, pin = self.driver[net]
            if f"{name}.{pin}" in self.activity:
                return self.activity[f"{name}.{pin}"][1]
        for name, pin in self.loads.get(net, ()):
            if f"{name}.{pin}" in self.activity:
                return self.activity[f"{name}.{pin}"][1]
        return None

    def root(self, net):
        # Follows buffers and inverters back to the net that synthesis made
        inverted = False
        while net in self.driver:
            name, _pin = self.driver[net]
            cell, pins = self.cells[name]
            if is_buffer(cell):
                net = pins["A"]
            elif is_inverter(cell):
                net = pins["A"]
                inverted = not inverted
            else:
                break
        return net, inverted

    def sources(self, net, registers):
        found = set()
        frontier = [net]
        seen = {net}
        for _ in range(4):
            following = []
            for current in frontier:
                if current not in self.driver:
                    continue
                name, _pin = self.driver[current]
                cell, pins = self.cells[name]
                if is_flop(cell):
                    found.add(registers.get(name, name))
                    continue
                for pin, source in pins.items():
                    if pin not in OUTPUT_PINS and source not in seen:
                        seen.add(source)
                        following.append(source)
            frontier = following
        return sorted(found)[:6]

    def cone(self, net):
        order = []
        depth = {net: 0}
        queue = [net]
        while queue and len(order) < CONE_NETS:
            current = queue.pop(0)
            order.append(current)
            if depth[current] >= CONE_DEPTH or current not in self.driver:
                continue
            name, pin = self.driver[current]
            cell, pins = self.cells[name]
            if is_flop(cell) or is_macro(cell) or self.function(cell, pin) is None:
                continue
            for input_pin, source in pins.items():
                if input_pin not in OUTPUT_PINS and source not in depth:
                    depth[source] = depth[current] + 1
                    queue.append(source)
        return order, depth

    def evaluate(self, net, depth, forced, leaves, memo):
        if net in forced:
            return forced[net]
        if net in memo:
            return memo[net]
        value = None
        if net in self.driver and depth.get(net, CONE_DEPTH) < CONE_DEPTH:
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            function = None if is_flop(cell) or is_macro(cell) else self.function(cell, pin)
            if function is not None:
                inputs = {input_pin: self.evaluate(source, depth, forced, leaves, memo)
                          for input_pin, source in pins.items() if input_pin not in OUTPUT_PINS}
                value = function(inputs)
        if value is None:
            if net not in leaves:
                leaves[net] = self.random.getrandbits(VECTORS)
            value = leaves[net]
        memo[net] = value
        return value

    def holds(self, data, state, depth, candidate, level):
        # A net is taken as the enable when D equals Q with the net at one level, and D takes
        # new data in a good share of random vectors at the other. The share rules out nets
        # that only look like enables because a deep decode is rarely true in random vectors.
        leaves = {}
        held = self.evaluate(data, depth, {candidate: level}, leaves, {})
        if held != self.evaluate(state, {}, {}, leaves, {}):
            return False
        loaded = self.evaluate(data, depth, {candidate: self.mask ^ level}, leaves, {})
        return bin(loaded ^ leaves[state]).count("1") >= VECTORS * 0.3

    def find(self, register, hint=None):
        cell, pins = self.cells[register]
        if "DE" in pins:
            net, inverted = self.root(pins["DE"])
            return net, not inverted, "DE pin"
        data, state = pins.get("D"), pins.get("Q")
        order, depth = self.cone(data)
        if state not in depth:
            return None, None, "no feedback"
        candidates = [net for net in order if net not in (data, state)]
        if hint in depth:
            candidates.insert(0, hint)
        for candidate in candidates:
            for level in (0, self.mask):
                if self.holds(data, state, depth, candidate, level):
                    net, inverted = self.root(candidate)
                    return net, (level == 0) != inverted, "hold in D logic"
        return None, None, "not found"


def bank_of(source):
    return re.sub(r"(\[\d+\])+$", "", source)


# Tables

def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("registers", help="register record of synthesis (registers.tsv)")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                         "signoff", "valga_acq.toml"),
                        help="sign-off configuration, for its fixed power of each macro")
    parser.add_argument("--netlist", help="final netlist, default layout/final.v of the sign-off folder")
    parser.add_argument("--liberty", help="typical standard-cell Liberty, default from PDK_ROOT")
    parser.add_argument("--bits", type=int, default=32, help="smallest bank reported")
    parser.add_argument("--tolerance", type=float, default=0.01, help="mW the units may miss the total by")
    arguments = parser.parse_args()

    liberty = arguments.liberty or os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"),
        "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
    figures = read_report(arguments.signoff)
    instances = read_instances(arguments.signoff)
    activity = read_activity(arguments.signoff)
    registers = read_registers(arguments.registers)
    macro_figures = read_macro_figures(arguments.config)
    cells, ports = read_netlist(arguments.netlist or os.path.join(arguments.signoff, "layout", "final.v"))
    functions, clock_energy = liberty_cells(liberty)
    driver, loads = connectivity(cells)

    for name in registers:
        if name not in instances or name not in cells:
            raise Failure(f"register {name} of the record is not in the instance table and netlist")
    for name, (cell, *_values) in instances.items():
        if name not in cells and not re.search(r"__(fill|decap|tapvpwrvgnd)", cell):
            raise Failure(f"instance {name} is not in the netlist")

    # Groups as sign-off reports them
    rows = [[label, f"{figures[key]:.2f}"] for label, key in (
        ("total", "power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
        ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
        ("leakage", "leakage_power_mw"))]
    table("Sign-off groups (report.json, mW)", ["group", "mW"], rows)

    # Clock tree, checked cell by cell against sign-off's clock group
    network = clock_network(cells, loads)
    clock_group = read_clock_group(arguments.signoff)
    clock_cells = {name for name in instances if name in network}
    differing = sorted(clock_group ^ clock_cells)
    if differing:
        where = "sign-off's clock group" if differing[0] in clock_group else "the clock network from the ports"
        raise Failure(f"{len(differing)} cells differ between the clock network and sign-off's clock "
                      f"group, {differing[0]} only in {where}")

    # Units
    owner = attribute_logic(cells, driver, loads)
    ports_found = port_registers(cells, ports, driver, loads, registers)
    columns = ("flops", "other logic", "macros")
    units = collections.defaultdict(lambda: collections.Counter())
    counts = collections.defaultdict(int)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if name in network:
            row, column = "clock tree", "clock tree"
        elif name in ports_found:
            row, column = "port registers", "flops"
        elif owner.get(name):
            row = owner[name]
            column = "macros" if is_macro(cell) else "flops" if is_flop(cell) else "other logic"
        else:
            row = next((label for label, pattern in TOP_ROWS if pattern.match(name)), None)
            if row is None:
                row = "logic of no unit" if re.match(r"^_\d+_$", name) else "other top-level cells"
            column = "flops" if is_flop(cell) else "other logic"
        if is_macro(cell):
            # Sign-off adds the configuration's fixed figure to what Liberty gives each macro
            total += macro_figures.get(cell, 0.0) * 1e-3
        units[row][column] += total
        counts[row] += 1
    rows = []
    order = [unit for unit in UNITS if unit in units] + \
        [row for row in units if row not in UNITS]
    summed = 0.0
    for row in order:
        values = units[row]
        rows.append([row, counts[row]] + [f"{mw(values[column]):.3f}" for column in columns] +
                    [f"{mw(sum(values.values())):.3f}"])
        summed += sum(values.values())
    difference = mw(summed) - figures["power_mw"]
    rows.append(["sum", sum(counts.values()), "", "", "", f"{mw(summed):.3f}"])
    table("Units (instance table, mW; cells without hierarchy go to their fan-out's unit)",
          ["unit", "cells", *columns, "total"], rows)

    # Clock tree by part
    parts = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in clock_cells:
        clock, _parent, _output = network[name]
        part = parts[clock_part(name, cells[name][0], clock)]
        gate = nearest_gate(name, network, cells)
        behind_bank = gate is not None and not SEARCH_GATES.match(gate)
        part[0] += 1
        part[1] += instances[name][4]
        if behind_bank:
            part[2] += 1
            part[3] += instances[name][4]
    ranks = [CLOCK_PORTS, ("root", "gates of the search and free branch", "bank gates",
                           "trunk (heads, stages, drives)", "taps", "builder levels", "leaves",
                           "gate buffers", "other clock cells")]
    rows = [[label, count, f"{mw(power):.3f}", banked, f"{mw(banked_power):.3f}"]
            for label, (count, power, banked, banked_power) in sorted(
                parts.items(), key=lambda item: [rank.index(word) for rank, word in
                                                 zip(ranks, item[0].split(" ", 1))])]
    clock_sum = mw(sum(part[1] for part in parts.values()))
    clock_difference = clock_sum - figures["clock_power_mw"]
    rows.append(["sum", len(clock_cells), f"{clock_sum:.3f}", "", ""])
    table("Clock tree by part (instance table, mW; cells found from the clock ports, the same set as "
          "sign-off's clock group)", ["part", "cells", "mW", "behind a bank gate", "their mW"], rows)

    print(f"Sum of units {mw(summed):.3f} mW against sign-off's {figures['power_mw']:.3f} mW, "
          f"difference {difference:+.4f} mW")
    print(f"Clock tree cells {clock_sum:.3f} mW against sign-off's clock group "
          f"{figures['clock_power_mw']:.3f} mW, difference {clock_difference:+.4f} mW")
    print(f"Port registers: {len(ports_found)} flops (D from an input port or Q to an output port)")
    print()
    if abs(difference) > arguments.tolerance:
        raise Failure(f"units add up to {mw(summed):.3f} mW, sign-off reports {figures['power_mw']:.3f} mW")
    if abs(clock_difference) > arguments.tolerance:
        raise Failure(f"clock tree cells add up to {clock_sum:.3f} mW, sign-off reports "
                      f"{figures['clock_power_mw']:.3f} mW")

    # Leaves, the clock cells that drive register and macro clock pins
    leaves = {}
    for name, (_clock, _parent, output) in network.items():
        sinks = [load for load, pin in loads.get(output, ()) if pin in ("CLK", "clk0", "clk1")]
        if any(is_flop(cells[sink][0]) or is_macro(cells[sink][0]) for sink in sinks):
            leaves[name] = sinks

    # Gates and how often each is open in the workload
    enables = Enables(cells, driver, loads, functions, activity)
    workload = figures.get("workload_ns", 0.0) * 1e-9
    rows = []
    for name in sorted((name for name in network if is_gate(cells[name][0])),
                       key=lambda name: (network[name][0], not SEARCH_GATES.match(name),
                                         [int(part) if part.isdigit() else part
                                          for part in re.split(r"(\d+)", name)])):
        clock, _parent, output = network[name]
        cell, pins = cells[name]
        source, inverted = enables.root(pins["GATE"])
        tie = driver.get(source)
        if tie and "__conb_" in cells[tie[0]][0]:
            level = (tie[1] == "HI") != inverted
            open_fraction, how = float(level), f"tied {'high' if level else 'low'} by {tie[0]}"
        else:
            if f"{name}.GATE" not in activity:
                raise Failure(f"no activity on {name}.GATE")
            open_fraction, how = activity[f"{name}.GATE"][1], source
        test = activity.get(f"{name}.SCE")
        if test is None:
            raise Failure(f"no activity on {name}.SCE")
        openings = activity[f"{name}.GATE"][0] * workload / 2 if f"{name}.GATE" in activity else 0.0
        flops = macros = 0
        flop_power = 0.0
        buffers = []
        later_gates = []
        stack = [output]
        while stack:
            for load, pin in loads.get(stack.pop(), ()):
                if load in network:
                    if is_gate(cells[load][0]):
                        later_gates.append(load)
                    else:
                        buffers.append(load)
                        stack.append(network[load][2])
                elif is_flop(cells[load][0]) and pin == "CLK":
                    flops += 1
                    flop_power += instances[load][1] + instances[load][2]
                elif is_macro(cells[load][0]):
                    macros += 1
        buffer_power = sum(instances[buffer][4] for buffer in buffers)
        rows.append([name, cell.split("__")[1], clock, how, f"{open_fraction:.4g}", f"{openings:.0f}",
                     f"{test[1]:.3g}", flops, f"{mw(flop_power):.3f}", macros, len(later_gates),
                     len(buffers), f"{mw(buffer_power):.3f}", f"{mw(instances[name][4]):.4f}"])
    table(f"Clock gates (open fraction is the duty of GATE in the workload, or the tie's level; "
          f"openings are GATE's rising edges over the {workload * 1e3:.3f} ms workload; flops, SRAM "
          f"clock pins, gates and buffers up to the next gate)",
          ["gate", "cell", "clock", "GATE from", "open", "openings", "SCE duty", "flops", "flops mW",
           "SRAM pins", "gates", "buffers", "buffers mW", "gate mW"], rows)

    # Banks and their enables
    banks = collections.defaultdict(list)
    for name, source in registers.items():
        banks[bank_of(source)].append(name)
    results = []
    shared = collections.defaultdict(list)
    for bank, members in sorted(banks.items()):
        groups = collections.defaultdict(list)
        hint = None
        for name in sorted(members, key=lambda member: registers[member]):
            net, active_high, how = enables.find(name, hint)
            hint = net
            groups[(net, active_high, how)].append(name)
        flop_power = sum(instances[name][1] + instances[name][2] for name in members)
        member_set = set(members)
        leaf_share = 0.0
        for leaf, sinks in leaves.items():
            if sinks:
                inside = sum(1 for sink in sinks if sink in member_set)
                leaf_share += instances[leaf][4] * inside / len(sinks)
        loads_cycle = []
        saving = 0.0
        known = True
        for (net, active_high, how), names in sorted(groups.items(), key=lambda item: -len(item[1])):
            duty = enables.duty(net) if net else None
            if duty is not None and not active_high:
                duty = 1.0 - duty
            if net is None:
                label = "every cycle (no enable, D has no feedback)" if how == "no feedback" else "not found"
                if how == "not found":
                    known = False
                else:
                    duty = 1.0
            else:
                label = f"{net}{'' if active_high else ' low'} ({how})"
            if duty is None:
                known = False
            loads_cycle.append((label, len(names), duty))
            # Clock-pin energy of each flop that a gate would stop when the bank holds
            for name in names:
                clock = activity.get(f"{name}.CLK")
                energy = clock_energy.get(cells[name][0])
                if duty is not None and clock and energy is not None:
                    saving += energy * 1e-12 * clock[0] / 2 * (1.0 - duty)
        results.append((bank, members, flop_power, leaf_share, loads_cycle, saving, known))
        for (net, active_high, how), names in groups.items():
            if net is not None:
                shared[(net, active_high)].extend(names)

    rows = []
    for bank, members, flop_power, leaf_share, loads_cycle, saving, known in results:
        if len(members) < arguments.bits:
            continue
        for index, (label, number, duty) in enumerate(loads_cycle):
            first = index == 0
            rows.append([bank if first else "", len(members) if first else "",
                         f"{mw(flop_power):.3f}" if first else "", f"{mw(leaf_share):.3f}" if first else "",
                         number, "not found" if duty is None else f"{duty:.3g}", label,
                         f"{mw(saving):.3f}" if first and known else "" if not first else "n/a"])
    table(f"Register banks of {arguments.bits} bits or more (flop power is internal plus switching of "
          "the flops, leaf share the clock leaves' power pro rata of their sinks, clock saving the "
          "flops' clock-pin energy from Liberty for the cycles in which the bank holds)",
          ["bank", "flops", "flop mW", "leaf mW", "flops", "enable duty", "enable net", "clock saving mW"],
          rows)

    # Enables shared by several banks, with what a gate on each would save
    gates = [values[4] for name, values in instances.items() if "sdlclkp" in values[0]]
    gate_power = sum(gates) / len(gates) if gates else 0.0
    rows = []
    for (net, active_high), names in shared.items():
        duty = enables.duty(net)
        flop_power = sum(instances[name][1] + instances[name][2] for name in names)
        if duty is None or len(names) < 8:
            continue
        duty = duty if active_high else 1.0 - duty
        name_set = set(names)
        leaf_share = sum(instances[leaf][4] * sum(1 for sink in sinks if sink in name_set) / len(sinks)
                         for leaf, sinks in leaves.items() if sinks)
        clock_saving = sum(clock_energy.get(cells[name][0], 0.0) * 1e-12 * activity[f"{name}.CLK"][0] / 2
                           for name in names if f"{name}.CLK" in activity) * (1.0 - duty)
        toggles = activity.get(f"{driver[net][0]}.{driver[net][1]}", (0.0, 0.0))[0] if net in driver else 0.0
        sources = enables.sources(net, registers)
        banks_of = collections.Counter(bank_of(registers[name]) for name in names)
        rows.append([f"{net}{'' if active_high else ' low'}", len(names), f"{duty:.3g}",
                     f"{toggles * workload / 2:.0f}", f"{mw(flop_power):.3f}", f"{mw(leaf_share):.3f}",
                     f"{mw(clock_saving):.3f}", f"{mw(leaf_share * (1.0 - duty)):.3f}",
                     f"{mw(clock_saving + leaf_share * (1.0 - duty) - gate_power):.3f}",
                     ", ".join(sources) or "-",
                     ", ".join(f"{bank} {count}" for bank, count in sorted(banks_of.items()))])
    rows.sort(key=lambda row: -float(row[8]))
    table(f"Enables of 8 flops or more (loads counted as rising edges over the {workload * 1e3:.3f} ms "
          f"workload; saving if the flops behind the enable were gated: their clock pins, their leaves' "
          f"share, less one gate of {mw(gate_power):.3f} mW)",
          ["enable net", "flops", "duty", "loads", "flop mW", "leaf mW", "pin saving", "leaf saving",
           "net saving", "registers feeding the enable", "banks"], rows)

    # Leaves that serve mostly the flops of one enable
    rows = []
    for (net, active_high), names in sorted(shared.items(), key=lambda item: -len(item[1])):
        if len(names) < arguments.bits:
            continue
        name_set = set(names)
        mostly = [leaf for leaf, sinks in leaves.items()
                  if sinks and sum(1 for sink in sinks if sink in name_set) * 2 > len(sinks)]
        rows.append([f"{net}{'' if active_high else ' low'}", len(names), len(mostly),
                     sum(len(leaves[leaf]) for leaf in mostly),
                     sum(1 for leaf in mostly for sink in leaves[leaf] if sink in name_set),
                     f"{mw(sum(instances[leaf][4] for leaf in mostly)):.3f}"])
    table("Leaf buffers whose sinks are mostly the flops of one enable",
          ["enable net", "flops", "leaves", "sinks", "of these flops", "leaves' mW"], rows)

    # Clock-pin energy of the flops at hold
    rows = []
    for cell in sorted({cells[name][0] for name in registers}):
        if cell in clock_energy:
            rows.append([cell.split("__")[1], f"{clock_energy[cell]:.4f}",
                         f"{clock_energy[cell] * 81.92e-3 * 1e3:.3f}", "0"])
    table("Flop clock-pin internal energy, typical, 0.12 ns slew (pJ per cycle; uW at 81.92 MHz with "
          "D steady; clock stopped)", ["cell", "pJ", "uW running", "uW stopped"], rows)

    # SRAM macros
    rows = []
    for name, (cell, internal, switching, leakage, total) in sorted(instances.items()):
        if is_macro(cell):
            fixed = macro_figures.get(cell, 0.0)
            rows.append([name, cell, f"{mw(internal):.3f}", f"{mw(switching):.3f}", f"{mw(total):.3f}",
                         f"{fixed:.3f}", f"{mw(total) + fixed:.3f}"])
    table("SRAM macros (mW; fixed is the sign-off configuration's figure per macro)",
          ["instance", "cell", "internal", "switching", "Liberty total", "fixed", "total"], rows)
    for index in range(10):
        path = os.path.join(arguments.signoff, "power", f"macro{index}.lib")
        if not os.path.isfile(path):
            break
        text = open(path).read()
        cell = re.search(r"\ncell \((\w+)\)", text)
        for pin in re.finditer(r"pin\((clk\d)\)\{(.*?)\n    \}", text, re.S):
            charges = re.findall(r'when : "([^"]*)";\s*rise_power\(scalar\)\{\s*values\("([^"]*)"\);\s*\}\s*'
                                 r'fall_power\(scalar\)\{\s*values\("([^"]*)"\)', pin.group(2))
            if not charges:
                raise Failure(f"{path}: no internal power on {pin.group(1)}")
            same = len({(rise, fall) for _when, rise, fall in charges}) == 1
            print(f"{cell.group(1) if cell else path} {pin.group(1)}: "
                  + ", ".join(f"{when} {rise}/{fall}" for when, rise, fall in charges)
                  + (" (the same whether selected or not)" if same else ""))
    print()
    print("POWER BREAKDOWN DONE")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"POWER BREAKDOWN FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
