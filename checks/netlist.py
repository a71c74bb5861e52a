import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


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
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.directions[port]) for bit in self.bits(port)]


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        value = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += (digit if digit != "?" else "z") * per_digit
            else:
                value += bin(int(digit, 16))[2:].zfill(per_digit)
    value = value[-width:].rjust(width, value[0] if value[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in value]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'more text'} near token {self.position}, found {token}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            raise NetlistError(f"{self.path}: expected a name, found {token}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found {token}")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def parameters(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = self.range()
                while True:
                    name = self.name()
                    if width:
                        module.ranges[name] = width
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns += list(zip(target, source))
            else:
                self.position -= 1
                master = self.name()
                if self.peek() == "#":
                    self.parameters()
                instance = self.name()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, instance, pins))


def read(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise NetlistError(f"missing netlist {path}: {error.strerror}")
        parser = Parser(text, path)
        while parser.peek() is not None:
            token = parser.take()
            if token == "module":
                module = parser.module()
                modules[module.name] = module
            elif token != "`timescale" and not token.startswith("`"):
                raise NetlistError(f"{path}: unexpected {token} outside a module")
    return modules


def flatten(modules, top):
    """Instances of leaf cells with every net named from the top, and the top's assigns as aliases."""
    cells = []
    aliases = []

    def walk(module, prefix, outside):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return outside.get(bit, prefix + bit)

        for target, source in module.assigns:
            aliases.append((net(target), net(source)))
        for master, instance, pins in module.instances:
            if master in modules:
                child = modules[master]
                mapping = {}
                for pin, bits in pins.items():
                    inner = child.bits(pin)
                    if bits and len(bits) != len(inner):
                        raise NetlistError(f"{prefix}{instance}.{pin}: {len(bits)} bits for {len(inner)}")
                    for inner_bit, bit in zip(inner, bits):
                        mapping[inner_bit] = net(bit)
                walk(child, f"{prefix}{instance}/", mapping)
            else:
                cells.append((master, prefix + instance, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}))

    if top not in modules:
        raise NetlistError(f"no module {top} in the netlists")
    walk(modules[top], "", {})
    return cells, aliases

