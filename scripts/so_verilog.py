# Structural Verilog reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\],;.{}=:]|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def pin_bits(self, pin):
        return self.bits(pin)


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError(f"unknown constant {token}")
    number = int(digits, base)
    width = int(width)
    return [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if "'" in token:
            return constant_bits(token)
        if not (token[0].isalpha() or token[0] in "_\\"):
            raise NetlistError(f"{self.path}: cannot read '{token}' in {module.name}")
        if self.peek() == "[":
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri"):
                if self.peek() in ("wire", "reg"):
                    self.take()
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if self.peek() == "=":
                        raise NetlistError(f"{self.path}: declaration with a value in {module.name}")
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            elif token in ("always", "initial", "function", "task", "generate", "parameter", "localparam"):
                raise NetlistError(f"{self.path}: '{token}' in {module.name} is not a structural netlist")
            else:
                master = token
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token in ("`timescale", "`default_nettype"):
                self.take()
        return found


def read(path):
    with open(path) as source:
        return Parser(source.read(), path).modules()


# Pair a connection, MSB first, with the pin's bits
def port_bits(module, pin, connected):
    names = module.pin_bits(pin)
    if len(names) != len(connected):
        raise NetlistError(f"pin {module.name}.{pin} has {len(names)} bits, connection has {len(connected)}")
    return list(zip(names, connected))


def bit_directions(module):
    directions = {}
    for port, direction in module.directions.items():
        for bit in module.bits(port):
            directions[bit] = direction
    return directions


# Read only the port declarations of cell and macro models
def interfaces(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(name)
        declarations = re.findall(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", body)
        for direction, msb, lsb, names in declarations:
            for port in re.split(r"\s*,\s*", names.strip()):
                module.ports.append(port)
                module.directions[port] = direction
                if msb:
                    module.ranges[port] = (int(msb), int(lsb))
        found[name] = module
    return found
