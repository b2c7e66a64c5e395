import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
STATEMENT = re.compile(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")\s*$", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def split_connection(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def parse_pins(body):
    pins = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth:
            if index >= len(body):
                raise NetlistError(f"unbalanced pin list near .{match.group(1)}")
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        pins[match.group(1)] = split_connection(body[match.end():index - 1])
        position = index
    return pins


class Netlist:
    """Flat structural Verilog as the layout tools write it: one module, cells and ports."""

    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        text = open(path).read()
        header = re.search(r"\bmodule\s+(\w+)\s*\(.*?\);", text, re.S)
        if not header or text.count("endmodule") != 1:
            raise NetlistError(f"{path}: not one flat module")
        self.top = header.group(1)
        body = text[header.end():text.rindex("endmodule")]
        for statement in self.statements(body):
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, name = declaration.groups()
                if kind != "wire":
                    self.ports[net_name(name)] = (kind, int(high) if high else None, int(low) if low else None)
                continue
            if re.match(r"^\s*assign\b", statement):
                raise NetlistError(f"assign statements are not followed: {statement.strip()[:80]}")
            instance = STATEMENT.match(statement)
            if not instance:
                raise NetlistError(f"unparsed statement: {statement.strip()[:80]}")
            cell, name, pins = instance.groups()
            self.instances[net_name(name)] = (cell, parse_pins(pins))

    @staticmethod
    def statements(body):
        # a semicolon inside an escaped name does not end a statement
        statement, escaped = [], False
        for character in body:
            if escaped and character.isspace():
                escaped = False
            elif character == "\\":
                escaped = True
            if character == ";" and not escaped:
                text = "".join(statement)
                if text.strip():
                    yield text
                statement = []
            else:
                statement.append(character)
        if "".join(statement).strip():
            raise NetlistError("text after the last statement")

    def port_bits(self, name):
        kind, high, low = self.ports[name]
        if high is None:
            return [name]
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]

    def loads(self):
        """Map of each net to the (instance, pin) pairs on it."""
        table = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    table.setdefault(net, []).append((name, pin))
        return table
