"""Reader for flat structural Verilog netlists of kit cells and macros."""

import re

WORD = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]"
TOKEN = re.compile(WORD + r"|\S")
GOOD = re.compile(WORD)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
CONSTANT = re.compile(r"\d+'|\d+$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.alias = {}
        self.tokens = []
        self.position = 0
        self.read(top)
        self.connect()

    # Tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("%s: file ends early" % self.path)
        if expected is not None and token != expected:
            raise NetlistError("%s: expected '%s', found '%s'" % (self.path, expected, token))
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    # Module body

    def read(self, top):
        with open(self.path, encoding="utf-8") as handle:
            self.tokens = TOKEN.findall(COMMENT.sub(" ", handle.read()))
        strange = next((token for token in self.tokens if not GOOD.fullmatch(token)), None)
        if strange is not None:
            raise NetlistError("%s: '%s' has no place in a structural netlist" % (self.path, strange))
        modules = [self.tokens[i + 1] for i, token in enumerate(self.tokens[:-1]) if token == "module"]
        if not modules:
            raise NetlistError("%s: no module" % self.path)
        if top is None:
            if len(modules) != 1:
                raise NetlistError("%s: %d modules and no top given" % (self.path, len(modules)))
            top = modules[0]
        if top not in modules:
            raise NetlistError("%s: no module %s" % (self.path, top))
        self.top = top
        starts = [i for i, token in enumerate(self.tokens[:-1]) if token == "module" and self.tokens[i + 1] == top]
        self.position = starts[0] + 2
        self.skip_to(";")

        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits to %d" % (self.path, len(right), len(left)))
                for target, source in zip(left, right):
                    self.alias.setdefault(target, []).append(source)
            else:
                self.instance(token)

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = self.name(self.take())
            if bits is not None:
                self.buses[name] = ["%s[%d]" % (name, bit) for bit in bits]
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() == ";":
                break

    def instance(self, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.name(self.take())
        instance = Instance(cell, name)
        self.take("(")
        if self.peek() != ")":
            while True:
                if self.peek() != ".":
                    raise NetlistError("%s: instance %s connects by position" % (self.path, name))
                self.take(".")
                pin = self.take()
                self.take("(")
                instance.pins[pin] = [] if self.peek() == ")" else self.expression()
                self.take(")")
                if self.take() == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError("%s: instance %s appears twice" % (self.path, name))
        self.instances[name] = instance

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if CONSTANT.match(token):
            width = int(token.split("'")[0]) if "'" in token else 32
            return ["'const"] * width
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return list(self.buses.get(name, [name]))

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    # Connectivity

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net][0]
        return net

    def connect(self):
        self.loads = {}
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                for index, net in enumerate(bits):
                    if net == "'const":
                        continue
                    net = self.canonical(net)
                    bits[index] = net
                    self.loads.setdefault(net, []).append((instance, pin))

    def port_bits(self, name):
        if name not in self.ports:
            raise NetlistError("%s: no port %s" % (self.path, name))
        return [self.canonical(bit) for bit in self.buses.get(name, [name])]

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise NetlistError("%s: pin %s of %s is %d bits wide" % (self.path, pin, instance.name, len(bits)))
        return bits[0]
