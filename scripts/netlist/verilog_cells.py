import re

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])+;|endmodule")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(rf"^(input|output|inout|wire|tri|reg)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
SELECT = re.compile(rf"^({IDENTIFIER})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$")


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: direction
        self.ranges = {}      # vector name: (msb, lsb)
        self.instances = []   # (cell, instance, {pin bit: net bit})
        self.assigns = {}     # net bit: net bit

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, text):
        """The bits of a connection, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{") and text.endswith("}"):
            parts = re.findall(r"\\\S+\s|[^,\\]+(?:\\\S+\s[^,\\]*)?", text[1:-1])
            bits = []
            for part in parts:
                bits += self.expression(part)
            return bits
        constant = CONSTANT.match(text.replace(" ", ""))
        if constant:
            width, base, digits = constant.groups()
            value = bin(int(digits, 16))[2:] if base == "h" else digits
            return [f"1'b{bit}" for bit in value.rjust(int(width), "0")[-int(width):]]
        select = SELECT.match(text)
        if not select:
            raise NetlistError(f"{self.name}: cannot read the connection {text[:60]!r}")
        name, high, low = plain(select[1]), select[2], select[3]
        if high is None:
            return self.bits(name)
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if int(high) >= int(low) else 1
        return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]


def read_modules(path):
    """{module: Module}; a statement that is not understood is an error."""
    try:
        text = COMMENT.sub("", open(path).read())
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    text = re.sub(r"`timescale[^\n]*", "", text)
    leftover = STATEMENT.sub("", text).strip()
    if leftover:
        raise NetlistError(f"{path}: text outside any statement: {leftover[:60]!r}")
    modules = {}
    current = None
    for raw in STATEMENT.findall(text):
        statement = " ".join(raw.rstrip(";").split())
        if statement.startswith("endmodule"):
            if current is None:
                raise NetlistError(f"{path}: endmodule outside a module")
            current = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            name = plain(re.split(r"[\s(#]", statement[len("module "):].strip())[0])
            current = modules[name] = Module(name)
            continue
        if current is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:60]!r}")
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in (plain(item) for item in re.findall(r"\\\S+|[^,\s]+", names)):
                if msb is not None:
                    current.ranges[name] = (int(msb), int(lsb))
                if kind in ("input", "output", "inout"):
                    current.ports[name] = kind
            continue
        if statement.startswith("assign "):
            left, _, right = statement[len("assign "):].partition("=")
            left_bits, right_bits = current.expression(left), current.expression(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{path}: widths differ in {statement[:60]!r}")
            current.assigns.update(zip(left_bits, right_bits))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: cannot read {statement[:80]!r}")
        cell, name, body = plain(match[1]), plain(match[2]), match[3]
        connections = CONNECTION.findall(body)
        if body.strip() and not connections:
            raise NetlistError(f"{path}: ordered connections are not read: {statement[:80]!r}")
        pins = {}
        for pin, net in connections:
            bits = current.expression(net)
            pin = plain(pin)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        current.instances.append((cell, name, pins))
    if current is not None:
        raise NetlistError(f"{path}: module {current.name} has no endmodule")
    return modules
