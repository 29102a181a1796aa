#!/usr/bin/env python3
"""Traces the scan chains of a netlist from scan_in to scan_out and writes them for the shift simulation."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_floorplan  # noqa: E402
import dont_use  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

DEPTH = 64


class ChainError(Exception):
    pass


# Cell functions from Liberty

class Library:
    def __init__(self, path):
        with open(path, encoding="utf-8") as handle:
            cells = [dont_use.Cell(group) for group in dont_use.parse(handle.read()).groups("cell")]
        self.cells = {cell.name: cell for cell in cells}

    def kind(self, name):
        cell = self.cells.get(name)
        if cell is None:
            return None
        if cell.is_clock_gate:
            return "clock_gate"
        if cell.is_sequential:
            if "SCD" in cell.inputs and "SCE" in cell.inputs:
                return "scan_flop"
            return "sequential"
        if len(cell.inputs) == 1 and len(cell.outputs) == 1:
            function = next(iter(cell.outputs.values())).replace(" ", "")
            pin = cell.inputs[0]
            if function in (pin, "(%s)" % pin):
                return "buffer"
            if function in ("!%s" % pin, "(!%s)" % pin, "%s'" % pin):
                return "inverter"
        if len(cell.inputs) == 2 and len(cell.outputs) == 1:
            expression = dont_use.Expression(next(iter(cell.outputs.values())))
            table = [expression.evaluate(dict(zip(cell.inputs, (a, b)))) for a in (False, True) for b in (False, True)]
            if table == [False, False, False, True]:
                return "and"
        return "other"

    def output(self, name):
        return next(iter(self.cells[name].outputs))

    def outputs(self, name):
        cell = self.cells.get(name)
        return cell.outputs if cell else {}


# Tracing

class Tracer:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.kinds = {}
        self.driver = {}
        self.port_nets = {}
        for port in netlist.ports:
            for name, net in zip(netlist.buses.get(port, [port]), netlist.port_bits(port)):
                self.port_nets[net] = name
        for instance in netlist.instances.values():
            self.kinds[instance.name] = library.kind(instance.cell)
            for pin in library.outputs(instance.cell):
                net = netlist.net_of(instance, pin) if pin in instance.pins else None
                if net is not None:
                    self.driver[net] = (instance, pin)

    def kind(self, instance):
        return self.kinds[instance.name]

    def forward(self, net):
        """Loads reached from a net through buffers and inverters, each with its inversion."""
        reached = []
        frontier = [(net, False)]
        visited = set()
        for _ in range(DEPTH):
            following = []
            for current, inverted in frontier:
                if current in visited:
                    continue
                visited.add(current)
                reached.append(("net", current, inverted))
                for instance, pin in self.netlist.loads.get(current, []):
                    if pin in self.library.outputs(instance.cell):
                        continue
                    kind = self.kind(instance)
                    if kind in ("buffer", "inverter"):
                        output = self.netlist.net_of(instance, self.library.output(instance.cell))
                        if output is not None:
                            following.append((output, inverted ^ (kind == "inverter")))
                    else:
                        reached.append((instance, pin, inverted))
            if not following:
                return reached
            frontier = following
        raise ChainError("buffer tree on %s is deeper than %d" % (net, DEPTH))

    def backward(self, net, through_gates=False):
        """Source of a net through buffers, inverters and, for clocks, clock gates, with its inversion."""
        inverted = False
        for _ in range(DEPTH):
            if net in self.port_nets:
                return self.port_nets[net], inverted
            if net not in self.driver:
                return None, inverted
            instance, pin = self.driver[net]
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                net = self.netlist.net_of(instance, self.library.cells[instance.cell].inputs[0])
                inverted ^= kind == "inverter"
            elif kind == "clock_gate" and through_gates:
                net = self.netlist.net_of(instance, "CLK")
            else:
                return instance.name, inverted
        return None, inverted


def trace_chain(tracer, index, scan_in, scan_out, scan_en):
    flops = []
    inverted = False
    net = scan_in
    seen = set()
    while True:
        reached = tracer.forward(net)
        next_flops = [(item[0], item[2]) for item in reached
                      if item[0] != "net" and tracer.kind(item[0]) == "scan_flop" and item[1] == "SCD"]
        if len(next_flops) > 1:
            raise ChainError("chain %d: %s reaches %d scan inputs (%s)" %
                             (index, net, len(next_flops), ", ".join(f.name for f, _ in next_flops[:3])))
        if next_flops:
            flop, link_inverted = next_flops[0]
            if flop.name in seen:
                raise ChainError("chain %d: %s is met twice" % (index, flop.name))
            seen.add(flop.name)
            if tracer.backward(tracer.netlist.net_of(flop, "SCE")) != (scan_en, False):
                raise ChainError("chain %d: SCE of %s does not come from scan_en" % (index, flop.name))
            flops.append(flop)
            inverted ^= link_inverted
            outputs = tracer.library.outputs(flop.cell)
            pin = "Q" if "Q" in outputs and tracer.netlist.net_of(flop, "Q") else "Q_N"
            net = tracer.netlist.net_of(flop, pin)
            if net is None:
                raise ChainError("chain %d: %s has no output connected" % (index, flop.name))
            inverted ^= pin == "Q_N"
            continue

        # End of the chain: an AND with scan_en drives scan_out
        if not flops:
            raise ChainError("chain %d: scan_in reaches no scan flop" % index)
        for instance, pin, link_inverted in ((i, p, v) for i, p, v in reached if i != "net"):
            if tracer.kind(instance) != "and":
                continue
            output = tracer.netlist.net_of(instance, tracer.library.output(instance.cell))
            ends = [item for item in tracer.forward(output) if item[0] == "net" and item[1] == scan_out]
            if not ends:
                continue
            other = [p for p in tracer.library.cells[instance.cell].inputs if p != pin][0]
            if tracer.backward(tracer.netlist.net_of(instance, other)) != (scan_en, False):
                raise ChainError("chain %d: the gate %s at scan_out is not enabled by scan_en" % (index, instance.name))
            return flops, inverted ^ link_inverted ^ ends[0][2]
        direct = [item for item in reached if item[0] == "net" and item[1] == scan_out]
        if direct:
            raise ChainError("chain %d: %s reaches scan_out without the scan_en gate" % (index, flops[-1].name))
        raise ChainError("chain %d: ends at %s, which reaches no scan input and not scan_out" % (index, flops[-1].name))


# Shells for the macros

def write_shells(path, netlist, library, lef_paths):
    masters = check_floorplan.read_lef(lef_paths)
    used = sorted({instance.cell for instance in netlist.instances.values() if instance.cell not in library.cells})
    unknown = [cell for cell in used if cell not in masters and not cell.startswith("sky130_fd_sc_hd__")]
    if unknown:
        raise ChainError("%s is in no Liberty or LEF given" % ", ".join(unknown))
    used = [cell for cell in used if cell in masters]
    lines = ["// Generated by scripts/scan_chains.py: port shells of the macros for the shift simulation", ""]
    for cell in used:
        ports = {}
        for pin, data in masters[cell]["pins"].items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            # The LEF reader leaves the closing bracket off bus pins
            match = re.fullmatch(r"(\w+)\[(\d+)\]?", pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            entry = ports.setdefault(base, {"direction": data["direction"].lower(), "bits": []})
            if bit is not None:
                entry["bits"].append(bit)
        lines.append("module %s (%s);" % (cell, ", ".join(sorted(ports))))
        for base in sorted(ports):
            bits = ports[base]["bits"]
            width = "[%d:0] " % max(bits) if bits else ""
            lines.append("    %s %s%s;" % (ports[base]["direction"], width, base))
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", help="the netlist's top module, where it holds several")
    parser.add_argument("--liberty", required=True, help="the kit's Liberty, for cell functions")
    parser.add_argument("--lef", action="append", default=[], help="LEF of each macro, for its shell")
    parser.add_argument("--clocks", required=True, help="clock port of each chain, comma-separated, chain 0 first")
    parser.add_argument("--include", required=True, help="SystemVerilog include with the chains")
    parser.add_argument("--shells", required=True, help="Verilog shells of the macros")
    parser.add_argument("--spares", help="name prefix of spare flops, which stay out of the chains with a tied clock")
    args = parser.parse_args()

    clocks = args.clocks.split(",")
    if not set(clocks) <= {"core_clk", "host_clk"}:
        print("scan_chains.py: chains shift on core_clk or host_clk, not %s" % args.clocks, file=sys.stderr)
        return 1
    try:
        netlist = Netlist(args.netlist, args.top)
        library = Library(args.liberty)
        tracer = Tracer(netlist, library)
        scan_in = netlist.port_bits("scan_in")[::-1]
        scan_out = netlist.port_bits("scan_out")[::-1]
        if len(scan_in) != len(clocks) or len(scan_out) != len(clocks):
            raise ChainError("%d scan inputs and %d outputs for %d chains" % (len(scan_in), len(scan_out), len(clocks)))

        chains = []
        for index, clock in enumerate(clocks):
            flops, inverted = trace_chain(tracer, index, scan_in[index], scan_out[index], "scan_en")
            roots = {tracer.backward(netlist.net_of(flop, "CLK"), through_gates=True) for flop in flops}
            if roots != {(clock, False)}:
                names = sorted("%s%s" % ("inverted " if flipped else "", root) for root, flipped in roots)
                raise ChainError("chain %d: clocked by %s, expected %s" % (index, ", ".join(names), clock))
            chains.append((flops, inverted, clock))
            print("chain %d: %d flops on %s%s, %s to %s" % (index, len(flops), clock, ", inverting" if inverted else "",
                                                           flops[0].name, flops[-1].name))

        # Full scan
        in_chains = {flop.name for flops, _, _ in chains for flop in flops}
        scan_flops = [i.name for i in netlist.instances.values() if tracer.kind(i) == "scan_flop"]
        other_flops = [i.name for i in netlist.instances.values() if tracer.kind(i) == "sequential"]
        left_out = sorted(set(scan_flops) - in_chains)

        # Spare flops serve no function until a metal change connects them, so they may stay out of
        # the chains, but only with their clock on a tie cell
        spares = [name for name in left_out if args.spares and name.startswith(args.spares)]
        for name in spares:
            source, _ = tracer.backward(netlist.net_of(netlist.instances[name], "CLK"))
            tie = netlist.instances.get(source) if source else None
            if tie is None or tracer.library.cells[tie.cell].inputs:
                raise ChainError("spare flop %s is clocked by %s, not by a tie cell" % (name, source))
        left_out = [name for name in left_out if name not in spares]
        print("%d of %d scan flops in the chains, %d spare flops with a tied clock, %d other sequential cells" %
              (len(in_chains), len(scan_flops), len(spares), len(other_flops)))
        if left_out or other_flops:
            raise ChainError("not full scan: %d scan flops outside the chains (%s), sequential cells without scan (%s)" %
                             (len(left_out), ", ".join(left_out[:3]), ", ".join(sorted(other_flops)[:3])))

        shells = write_shells(args.shells, netlist, library, args.lef)
    except (OSError, NetlistError, ChainError, dont_use.LibertyError, check_floorplan.ParseError) as error:
        print("scan_chains.py: %s" % error, file=sys.stderr)
        return 1

    lengths = ", ".join(str(len(flops)) for flops, _, _ in chains)
    inversions = ", ".join("1'b%d" % inverted for _, inverted, _ in chains)
    hosts = ", ".join("1'b%d" % (clock == "host_clk") for _, _, clock in chains)
    with open(args.include, "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py from %s\n" % args.netlist)
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % lengths)
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % inversions)
        handle.write("localparam bit CHAIN_ON_HOST [CHAINS] = '{%s};\n" % hosts)
    print("shells for %s" % (", ".join(shells) or "no macro"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
