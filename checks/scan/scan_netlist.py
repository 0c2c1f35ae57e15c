# ==========================================================================
# scan_netlist.py   Structural Verilog reader for scan checks
# ==========================================================================

import re


class NetlistError(Exception):
    pass


# ==========================================================================
# Tokens
# ==========================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>[0-9]+)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        tokens.append((kind, value, line))
    tokens.append(("end", "", line))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if any(digit in "xz?" for digit in digits):
        if base != 2:
            raise NetlistError(f"unsupported constant {text}")
        bits = ["1'b" + digit for digit in digits.rjust(width, "0")[-width:]]
        return bits
    value = int(digits, base)
    return ["1'b1" if (value >> index) & 1 else "1'b0" for index in reversed(range(width))]


# ==========================================================================
# Modules
# ==========================================================================

class Instance:
    __slots__ = ("master", "name", "pins", "line")

    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.pins = {}
        self.line = line


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        """Bits of a declared net or port, most significant first"""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                bits.extend(self.bits_of(port))
        return bits


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            self.fail(f"expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def fail(self, message):
        line = self.tokens[self.position][2]
        raise NetlistError(f"{self.path}:{line}: {message}")

    def identifier(self):
        kind, value, _ = self.take()
        if kind not in ("name", "escaped"):
            self.position -= 1
            self.fail(f"expected an identifier, found {value!r}")
        return value

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                if self.peek()[1] == "{":
                    self.fail("replication is not supported")
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits_of(name)

    def declaration(self, module, keyword):
        self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if span is not None:
                module.ranges[name] = span
            if keyword != "wire":
                module.directions[name] = keyword
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self, module):
        _, master, line = self.take()
        if self.peek()[1] == "#":
            self.fail(f"parameters on {master} are not supported")
        instance = Instance(master, self.identifier(), line)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if pin in instance.pins:
                self.fail(f"pin {pin} of {instance.name} is connected twice")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.identifier())
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign with unequal widths")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                self.instance(module)
            else:
                self.fail(f"unparsed statement at {value!r}")

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            module = self.module()
            modules[module.name] = module
        return modules


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


# ==========================================================================
# Port directions of cell and macro models
# ==========================================================================

MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
MODEL_PORT   = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.MULTILINE)


def model_directions(paths):
    """Pin directions of every module in behavioural model files"""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", "", text)
        for match in MODEL_MODULE.finditer(text):
            pins = {}
            for port in MODEL_PORT.finditer(match.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", port.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", body):
                    if name not in ("reg", "wire", "logic", "signed"):
                        pins[name] = port.group(1)
            directions[match.group(1)] = pins
    return directions
