"""Gate netlists, cell functions and a shared graph of canonical logic functions for the netlist patch."""

import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import dont_use  # noqa: E402  (the project's Liberty reader)


class PatchError(Exception):
    pass


# Cells

FLOP = re.compile(r"__s?e?df[a-z]*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
CONSTANT = re.compile(r"__conb_\d+$")


class CellModel:
    """Pins and truth tables of the standard cells, pin directions of the macros."""

    def __init__(self, cell_liberty, macro_liberties=()):
        self.inputs = {}
        self.outputs = {}
        self.tables = {}
        self.macros = {}
        with open(cell_liberty) as file:
            library = dont_use.parse(file.read())
        for group in library.groups("cell"):
            cell = dont_use.Cell(group)
            self.inputs[cell.name] = list(cell.inputs)
            self.outputs[cell.name] = list(cell.outputs)
            if not cell.is_combinational:
                continue
            for pin, function in cell.outputs.items():
                expression = dont_use.Expression(function)
                used = [name for name in cell.inputs if name in expression.pins()]
                table = 0
                for row in range(1 << len(used)):
                    values = {name: bool(row >> index & 1) for index, name in enumerate(used)}
                    if expression.evaluate(values):
                        table |= 1 << row
                self.tables[(cell.name, pin)] = (used, table)
        for name in macro_liberties:
            with open(name) as file:
                library = dont_use.parse(file.read())
            for group in library.groups("cell"):
                directions = {}
                for member in group.groups("pin") + group.groups("bus"):
                    directions[member.args[0]] = member.attributes.get("direction")
                self.macros[group.args[0]] = directions

    def known(self, master):
        return master in self.inputs or master in self.macros

    def is_output(self, master, pin):
        if master in self.outputs:
            return pin in self.outputs[master]
        base = pin.split("[", 1)[0]
        directions = self.macros.get(master)
        if directions is None:
            raise PatchError("cell %s is in no Liberty file" % master)
        return directions.get(base) == "output"

    def is_macro(self, master):
        return master in self.macros

    def is_buffer(self, master):
        entry = self.tables.get((master, (self.outputs.get(master) or [None])[0]))
        return entry is not None and len(self.outputs[master]) == 1 and len(entry[0]) == 1 and entry[1] == 0b10

    def is_inverter(self, master):
        entry = self.tables.get((master, (self.outputs.get(master) or [None])[0]))
        return entry is not None and len(self.outputs[master]) == 1 and len(entry[0]) == 1 and entry[1] == 0b01


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """A flat gate netlist, one bit a net. Net and instance names are kept as written, without the escape."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.widths = {}
        self.aliases = {}
        self.read(path)
        self.index()

    # Reading
    def read(self, path):
        with open(path) as file:
            tokens = TOKEN.findall(COMMENT.sub(" ", file.read()))
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            word = self.take()
            if word == "module":
                modules += 1
                if modules > 1:
                    raise PatchError("%s holds more than one module" % path)
                self.name = self.identifier(self.take())
                self.skip_to(";")
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if len(target) != len(source):
                    raise PatchError("%s: assign of %d bits to %d" % (path, len(source), len(target)))
                for left, right in zip(target, source):
                    self.aliases[left] = right
            elif word == "endmodule":
                continue
            else:
                self.instance(word)
        del self.tokens

    def take(self):
        word = self.tokens[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, word):
        found = self.take()
        if found != word:
            raise PatchError("%s: expected %r, found %r" % (self.path, word, found))

    def skip_to(self, word):
        while self.take() != word:
            pass

    @staticmethod
    def identifier(word):
        return word[1:] if word.startswith("\\") else word

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take())
        self.expect(":")
        low = int(self.take())
        self.expect("]")
        return high, low

    def declaration(self, kind):
        bounds = self.range()
        while True:
            name = self.identifier(self.take())
            self.widths[name] = bounds
            if kind != "wire":
                bits = self.bits_of(name, bounds)
                self.ports[name] = kind
                for bit in bits:
                    self.port_bits[bit] = kind
            if self.take() == ";":
                break

    @staticmethod
    def bits_of(name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression(self):
        """Bits of an expression, most significant first."""
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise PatchError("%s: bad concatenation near %r" % (self.path, word))
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % (number >> index & 1) for index in reversed(range(int(size)))]
        name = self.identifier(word)
        if self.peek() == "[" and not word.startswith("\\"):
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                return self.bits_of(name, (high, low))
            self.expect("]")
            return ["%s[%d]" % (name, high)]
        bounds = self.widths.get(name)
        return self.bits_of(name, bounds)

    def instance(self, master):
        if self.peek() == "#":
            raise PatchError("%s: parameterized instance of %s" % (self.path, master))
        name = self.identifier(self.take())
        instance = Instance(name, master)
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1 and not self.is_bus(master, pin):
                instance.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    instance.pins["%s[%d]" % (pin, index)] = bit
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            raise PatchError("%s: instance %s appears twice" % (self.path, name))
        self.instances[name] = instance

    def is_bus(self, master, pin):
        return self.cells.is_macro(master) and pin in ("din0", "dout0", "addr0", "wmask0", "dout1", "addr1")

    # Connectivity
    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def index(self):
        self.drivers = {}
        self.loads = {}
        for bit, kind in self.port_bits.items():
            if kind == "input":
                self.drivers[bit] = ("port", bit)
            else:
                self.loads.setdefault(self.resolve(bit), []).append(("port", bit))
        for instance in self.instances.values():
            if not self.cells.known(instance.master):
                if instance.master.startswith("sky130_fd_sc_hd__"):
                    continue
                raise PatchError("%s: cell %s of %s is in no Liberty file" % (self.path, instance.master, instance.name))
            for pin, net in list(instance.pins.items()):
                net = self.resolve(net)
                instance.pins[pin] = net
                if net.startswith("1'b"):
                    continue
                if self.cells.is_output(instance.master, pin):
                    if net in self.drivers:
                        raise PatchError("%s: net %s has two drivers" % (self.path, net))
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def registers(self):
        return [instance for instance in self.instances.values() if FLOP.search(instance.master)]

    def clock_root(self, net, limit=64):
        """The clock gates on the way from a clock pin's net to its port, nearest first, and the port."""
        gates = []
        for _ in range(limit):
            driver = self.drivers.get(net)
            if driver is None:
                return gates, None
            if driver[0] == "port":
                return gates, driver[1]
            instance = self.instances[driver[0]]
            if CLOCK_GATE.search(instance.master):
                gates.append(instance.name)
                net = instance.pins.get("CLK")
            elif self.cells.is_buffer(instance.master) or self.cells.is_inverter(instance.master):
                net = next(iter(pin_net for pin, pin_net in instance.pins.items()
                                if not self.cells.is_output(instance.master, pin)))
            else:
                return gates, None
        return gates, None


def register_names(path):
    """Instance name to the RTL register name, from the synthesis record of registers."""
    names = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                names[fields[2]] = fields[0]
    return names


# Canonical functions

class Graph:
    """Hash-consed logic functions over named leaves, shared by every netlist read into it.

    A node is a leaf (input port, register output, macro output, constant) or a function of up to
    five other nodes given by its truth table. Inputs are sorted and the table permuted to match, so
    equal functions of equal inputs get one node whatever cell or pin order made them. Buffers and
    inverter pairs vanish.
    """

    MUX = ([0, 1, 2], 0b11100100)  # select, when low, when high

    def __init__(self):
        self.table = {}
        self.nodes = []

    def intern(self, key):
        node = self.table.get(key)
        if node is None:
            node = len(self.nodes)
            self.table[key] = node
            self.nodes.append(key)
        return node

    def leaf(self, kind, *names):
        return self.intern((kind,) + names)

    def constant(self, value):
        return self.intern(("K", int(bool(value))))

    def function(self, table, children):
        children = list(children)
        count = len(children)
        # Constant inputs are folded into the table
        for index in reversed(range(count)):
            key = self.nodes[children[index]]
            if key[0] == "K":
                table = cofactor(table, count, index, key[1])
                children.pop(index)
                count -= 1
        # Repeated inputs are merged
        index = 0
        while index < count:
            other = children.index(children[index])
            if other != index:
                table = merge(table, count, other, index)
                children.pop(index)
                count -= 1
            else:
                index += 1
        # Inputs the table ignores are dropped
        for index in reversed(range(count)):
            if cofactor(table, count, index, 0) == cofactor(table, count, index, 1):
                table = cofactor(table, count, index, 0)
                children.pop(index)
                count -= 1
        if count == 0:
            return self.constant(table & 1)
        order = sorted(range(count), key=lambda position: children[position])
        table = permute(table, count, order)
        children = [children[position] for position in order]
        if count == 1:
            if table == 0b10:
                return children[0]
            key = self.nodes[children[0]]
            if table == 0b01 and key[0] == "F" and key[1] == 0b01 and len(key) == 3:
                return key[2]
        return self.intern(("F", table) + tuple(children))

    def mux(self, select, low, high):
        return self.function(self.MUX[1], [select, low, high])

    def cone(self, roots):
        """Nodes that the roots depend on, in order of creation (inputs first)."""
        seen = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            key = self.nodes[node]
            if key[0] == "F":
                stack.extend(key[2:])
        return sorted(seen)

    def leaves(self, roots):
        return [node for node in self.cone(roots) if self.nodes[node][0] != "F"]

    def simulate(self, roots, width, seed, forced=None, bias=0):
        """Values of every node in the cone for width random input patterns, one bit a pattern.

        With a bias of n > 0 each input is high with probability 2**-n, with n < 0 low with it.
        """
        mask = (1 << width) - 1
        values = {}
        forced = forced or {}
        for node in self.cone(roots):
            key = self.nodes[node]
            if node in forced:
                values[node] = mask if forced[node] else 0
            elif key[0] == "K":
                values[node] = mask if key[1] else 0
            elif key[0] != "F":
                leaf_random = random.Random("%d:%r" % (seed, key))
                value = leaf_random.getrandbits(width)
                for _ in range(abs(bias)):
                    if bias > 0:
                        value &= leaf_random.getrandbits(width)
                    else:
                        value |= leaf_random.getrandbits(width)
                values[node] = value
            else:
                table = key[1]
                inputs = [values[child] for child in key[2:]]
                result = 0
                for row in range(1 << len(inputs)):
                    if table >> row & 1:
                        term = mask
                        for index, value in enumerate(inputs):
                            term &= value if row >> index & 1 else ~value & mask
                        result |= term
                values[node] = result
        return values

    def differ(self, pairs, width=256, rounds=((1, 0), (2, 1), (3, -1), (4, 3), (5, -3), (6, 0), (7, 2), (8, -2))):
        """Indexes of the pairs of nodes that random simulation tells apart."""
        roots = [node for pair in pairs for node in pair]
        found = set()
        for seed, bias in rounds:
            values = self.simulate(roots, width, seed, bias=bias)
            found |= {index for index, (first, second) in enumerate(pairs) if values[first] != values[second]}
        return found


def cofactor(table, count, index, value):
    result = 0
    position = 0
    for row in range(1 << count):
        if (row >> index & 1) == value:
            low = row & ((1 << index) - 1)
            high = row >> (index + 1)
            result |= (table >> row & 1) << (low | high << index)
            position += 1
    return result


def merge(table, count, keep, drop):
    """Table with input drop tied to input keep, and drop removed."""
    result = 0
    for row in range(1 << (count - 1)):
        low = row & ((1 << drop) - 1)
        high = row >> drop
        full = low | high << (drop + 1)
        value = full >> keep & 1
        full |= value << drop
        result |= (table >> full & 1) << row
    return result


def permute(table, count, order):
    """Table whose input i is the old input order[i]."""
    result = 0
    for row in range(1 << count):
        old = 0
        for index, position in enumerate(order):
            old |= (row >> index & 1) << position
        result |= (table >> old & 1) << row
    return result
