import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # bit name -> direction
        self.port_width = {}   # port name -> (msb, lsb)
        self.instances = {}    # instance -> (master, {pin bit: net bit})
        self.loads = {}        # net bit -> [(instance, pin bit)]
        self.drivers = {}      # net bit -> (instance, pin bit), cell outputs only


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'more text'}, found {token} "
                               f"at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self):
        """Returns the bits of a connection, most significant first."""
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return parts
        token = self.take()
        if "'" in token:
            return [token]
        name = strip_escape(token)
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            if self.peek() == ":":
                raise NetlistError(f"{self.path}: part select of {name} is not handled")
            self.take("]")
            return [f"{name}[{index}]"]
        return [name]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
        reader = Reader(TOKEN.findall(text), path)
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(strip_escape(reader.take()))
            while reader.take() != ";":
                pass
            wires = {}
            while reader.peek() != "endmodule":
                keyword = reader.take()
                if keyword in ("input", "output", "inout", "wire"):
                    width = reader.range()
                    while True:
                        name = strip_escape(reader.take())
                        if keyword == "wire":
                            wires[name] = width
                        else:
                            module.port_width[name] = width
                            for bit in bits(name, width):
                                module.ports[bit] = keyword
                        if reader.take() == ";":
                            break
                    continue
                if keyword == "assign":
                    raise NetlistError(f"{path}: assign statements are not handled")
                master = strip_escape(keyword)
                instance = strip_escape(reader.take())
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = strip_escape(reader.take())
                    reader.take("(")
                    connection = reader.expression() if reader.peek() != ")" else []
                    reader.take(")")
                    pins[pin] = connection
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances[instance] = (master, pins)
            reader.take("endmodule")
            modules[module.name] = module
    for module in modules.values():
        for instance, (master, pins) in module.instances.items():
            flat = {}
            for pin, connection in pins.items():
                if len(connection) == 1 and (master not in modules or modules[master].port_width.get(pin) is None):
                    flat[pin] = connection[0]
                    continue
                if master in modules:
                    names = bits(pin, modules[master].port_width.get(pin))
                else:
                    names = bits(pin, (len(connection) - 1, 0))
                if len(names) != len(connection):
                    raise NetlistError(f"{module.name}/{instance}: {pin} has {len(connection)} bits, "
                                       f"the port has {len(names)}")
                flat.update(zip(names, connection))
            module.instances[instance] = (master, flat)
            for pin, net in flat.items():
                module.loads.setdefault(net, []).append((instance, pin))
                if master not in modules and pin in ("Y", "Q", "QN", "GCLK"):
                    module.drivers[net] = (instance, pin)
    return modules


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
