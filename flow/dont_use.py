#!/usr/bin/env python3
"""Prints the standard cells that the approved subset bars, one name a line, from a Liberty file."""

import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\'&|^*\[\]]+|[{}():;,]')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
STRENGTH = re.compile(r"_(\d+)$")

WIDE_DRIVE = {12, 16}
DELAY_PREFIXES = ("dlygate", "dlymetal", "clkdlybuf")
MOST_INPUTS = 4


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse(text):
    text = COMMENT.sub(" ", text.replace("\\\n", " "))
    tokens = TOKEN.findall(text)
    position = 0
    root = Group("root", [])
    stack = [root]

    while position < len(tokens):
        token = tokens[position]

        if token == "}":
            if len(stack) == 1:
                raise LibertyError("unbalanced '}' at token %d" % position)
            stack.pop()
            position += 1
            continue

        if token == ";":
            position += 1
            continue

        following = tokens[position + 1] if position + 1 < len(tokens) else None

        # Simple attribute
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] != ";":
                if tokens[end] in ("{", "}"):
                    raise LibertyError("attribute %s is not closed" % token)
                end += 1
            stack[-1].attributes[token] = unquote(" ".join(tokens[position + 2:end]))
            position = end + 1
            continue

        # Group or complex attribute
        if following == "(":
            end = position + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end >= len(tokens):
                raise LibertyError("argument list of %s is not closed" % token)
            args = [unquote(word) for word in tokens[position + 2:end] if word != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else None
            if after == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
            continue

        raise LibertyError("unexpected token %r at %d" % (token, position))

    if len(stack) != 1:
        raise LibertyError("file ends inside group %s" % stack[-1].kind)
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise LibertyError("expected one library group, found %d" % len(libraries))
    return libraries[0]


# Boolean functions of Liberty pins

class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&|^*+()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise LibertyError("cannot read function %r" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("|", "+"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
                node = ("and", node, self.parse_unary())
            elif token is not None and token not in ("|", "+", "^", ")", "'"):
                node = ("and", node, self.parse_unary())
            else:
                return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise LibertyError("unbalanced parenthesis in function")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise LibertyError("unexpected %r in function" % token)
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left and right
        if kind == "or":
            return left or right
        return left != right

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))


def passes_one_input(function, inputs):
    """True if, with the other inputs held at some values, the output follows one input or its complement."""
    expression = Expression(function)
    used = sorted(expression.pins())
    unknown = set(used) - set(inputs)
    if unknown:
        raise LibertyError("function %r names unknown pins %s" % (function, sorted(unknown)))
    for data in used:
        others = [pin for pin in used if pin != data]
        for setting in range(1 << len(others)):
            values = {pin: bool(setting >> index & 1) for index, pin in enumerate(others)}
            outputs = []
            for level in (False, True):
                values[data] = level
                outputs.append(expression.evaluate(values))
            if outputs[0] != outputs[1]:
                return True
    return False


# Cell classes

class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.short = self.name.split("__", 1)[-1]
        match = STRENGTH.search(self.short)
        self.strength = int(match.group(1)) if match else None
        self.inputs = []
        self.outputs = {}
        for pin in group.groups("pin"):
            direction = pin.attributes.get("direction")
            if direction == "input":
                self.inputs.append(pin.args[0])
            elif direction == "output":
                self.outputs[pin.args[0]] = pin.attributes.get("function")
        self.is_clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.has_latch = bool(group.groups("latch"))
        self.is_sequential = bool(group.groups("ff") or group.groups("latch") or group.groups("statetable"))

    @property
    def is_combinational(self):
        return bool(self.outputs) and not self.is_sequential and all(self.outputs.values())


def barred(cells):
    reasons = {}

    for cell in cells:
        if not cell.outputs:
            continue

        if cell.is_combinational and len(cell.inputs) > MOST_INPUTS:
            reasons[cell.name] = "%d inputs" % len(cell.inputs)

        if cell.short.startswith(DELAY_PREFIXES):
            reasons[cell.name] = "delay cell"

        if cell.strength in WIDE_DRIVE:
            if not cell.is_combinational or len(cell.outputs) != 1:
                raise LibertyError("%s: x%d cell that is no single-output gate" % (cell.name, cell.strength))
            function = next(iter(cell.outputs.values()))
            if not passes_one_input(function, cell.inputs):
                raise LibertyError("%s: x%d cell that is no buffer or inverter" % (cell.name, cell.strength))
            reasons[cell.name] = "x%d driver" % cell.strength

        if cell.has_latch and not cell.is_clock_gate:
            reasons[cell.name] = "latch"

    return reasons


def main(argv):
    if len(argv) != 2:
        print("usage: dont_use.py LIBERTY", file=sys.stderr)
        return 2

    try:
        with open(argv[1], encoding="utf-8") as handle:
            library = parse(handle.read())
        cells = [Cell(group) for group in library.groups("cell")]
        reasons = barred(cells)

        # Every class of the subset must match something, else the file is not the library we think
        for label in ("inputs", "delay cell", "x16 driver", "latch"):
            if not any(reason.endswith(label) for reason in reasons.values()):
                raise LibertyError("no cell of class '%s' found" % label)
        kept_gates = [cell.name for cell in cells if cell.is_clock_gate]
        if not kept_gates or any(name in reasons for name in kept_gates):
            raise LibertyError("the integrated clock gates are missing or barred")
    except (OSError, UnicodeDecodeError, LibertyError) as error:
        print("dont_use.py: %s: %s" % (argv[1], error), file=sys.stderr)
        return 1

    for name in sorted(reasons):
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
