"""Reader for the flat structural Verilog that synthesis and the router write."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}                  # pin name -> list of bit names, MSB first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # (direction, name, msb, lsb), msb None for a scalar
        self.widths = {}                # bus name -> (msb, lsb), from ports and wires
        self.instances = []
        self.aliases = []               # (left bit, right bit) from assign statements

    def port_bits(self, name):
        for direction, port, msb, lsb in self.ports:
            if port == name:
                return bit_names(port, msb, lsb)
        raise NetlistError(f"{self.name} has no port {name}")

    def direction(self, name):
        for direction, port, msb, lsb in self.ports:
            if port == name:
                return direction
        return None


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def plain(token):
    return token[1:] if token.startswith("\\") else token


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but read '{token}' (token {self.position})")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, MSB first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB" and len(digits) == int(width):
                return [f"const{digit}" for digit in digits]
            return ["const"] * int(width)
        name = plain(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return bit_names(name, msb, lsb)
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.widths:
            return bit_names(name, *module.widths[name])
        return [name]


def read(path):
    """Modules of a netlist file by name."""
    with open(path) as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
    reader = Reader(tokens, path)
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(plain(reader.take()))
        modules[module.name] = module
        header = []
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                token = reader.take()
                if token != ",":
                    header.append(token)
            reader.take(")")
        reader.take(";")
        read_body(reader, module)
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def read_body(reader, module):
    while True:
        token = reader.take()
        if token == "endmodule":
            return
        if token in DIRECTIONS or token in ("wire", "tri", "supply0", "supply1"):
            msb = lsb = None
            while reader.peek() in ("wire", "logic", "reg", "signed"):
                reader.take()
            if reader.peek() == "[":
                msb, lsb = reader.range()
            while True:
                name = plain(reader.take())
                if msb is not None:
                    module.widths[name] = (msb, lsb)
                if token in DIRECTIONS:
                    module.ports.append((token, name, msb, lsb))
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(";")
                break
            continue
        if token == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{reader.path}: assign of unequal widths in {module.name}")
            module.aliases.extend(zip(left, right))
            continue
        master = plain(token)
        if reader.peek() == "#":
            raise NetlistError(f"{reader.path}: parameters on {master} are not read")
        instance = Instance(master, plain(reader.take()))
        reader.take("(")
        while reader.peek() != ")":
            if reader.peek() == ",":
                reader.take(",")
                continue
            reader.take(".")
            pin = plain(reader.take())
            reader.take("(")
            instance.pins[pin] = reader.expression(module)
            reader.take(")")
        reader.take(")")
        reader.take(";")
        module.instances.append(instance)
