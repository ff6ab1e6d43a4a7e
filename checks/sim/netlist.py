"""Reader for the flat structural Verilog that OpenROAD writes."""

import re


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.instance_text = []
        self.declarations = []
        self.header = ""
        self.assigns = []
        self.read()

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        modules = list(re.finditer(r"^\s*module\s+(\S+)", text, re.M))
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: {len(modules)} modules, expected one flat module")
        self.module = modules[0].group(1)
        header_end = text.index(";", modules[0].end()) + 1
        self.header = text[modules[0].start():header_end].strip()
        body = text[header_end:text.rindex("endmodule")]

        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, words[1] if len(words) > 1 else "", statement)
                self.declarations.append(statement)
            elif keyword == "assign":
                self.declarations.append(statement)
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if not match:
                    raise NetlistError(f"{self.path}: cannot read '{statement[:80]}'")
                left, right = self.nets(match.group(1)), self.nets(match.group(2))
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: width mismatch in '{statement[:80]}'")
                self.assigns.extend(zip(left, right))
            else:
                self.instances.append(self.instance(statement))
                self.instance_text.append(statement)

    def declare(self, keyword, rest, statement):
        match = re.match(r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", rest.strip(), re.S)
        if not match:
            raise NetlistError(f"{self.path}: cannot read '{statement[:80]}'")
        msb, lsb, names = match.groups()
        for name in names.split(","):
            name = unescape(name.strip())
            if not name:
                continue
            if msb is not None:
                self.widths[name] = (int(msb), int(lsb))
            if keyword != "wire":
                self.ports[name] = keyword

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"{self.path}: cannot read '{statement[:80]}'")
        cell, name, body = match.groups()
        connections = {}
        for pin, expression in split_connections(body, self.path):
            connections[pin] = self.nets(expression)
        return cell, unescape(name), connections

    def bits(self, name):
        """Bit names of a net or port, most significant first."""
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def nets(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise NetlistError(f"{self.path}: cannot read '{expression[:80]}'")
            result = []
            for item in split_top_level(expression[1:-1]):
                result.extend(self.nets(item))
            return result
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(2).replace("_", "").rjust(width, "0")[-width:]
            return [f"1'b{digit.lower()}" for digit in digits]
        if expression.startswith("\\"):
            return [expression]
        select = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*\]", expression)
        if select:
            return [f"{select.group(1)}[{select.group(2)}]"]
        part = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
        if part:
            name, msb, lsb = part.group(1), int(part.group(2)), int(part.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if re.fullmatch(r"\w+", expression):
            return self.bits(expression)
        raise NetlistError(f"{self.path}: cannot read net '{expression[:80]}'")

    def port_bits(self, direction=None):
        result = []
        for name, port_direction in self.ports.items():
            if direction is None or port_direction == direction:
                result.extend(self.bits(name))
        return result


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


COMMENT = re.compile(r"(?:^|(?<=[\s;,(){}]))(?://[^\n]*|/\*.*?\*/)", re.S)
PIECE = re.compile(r"\\\S+|[^\\;]+|\\|;")


def split_statements(body):
    """Statements end at a semicolon outside an escaped name."""
    body = COMMENT.sub(" ", body)
    statements = []
    current = []
    for piece in PIECE.findall(body):
        if piece == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(piece)
    if "".join(current).strip():
        raise NetlistError(f"unterminated statement '{''.join(current)[:80].strip()}'")
    return statements


def split_top_level(text):
    items = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            items.append(text[start:index].strip())
            start = index + 1
        index += 1
    if text[start:].strip():
        items.append(text[start:].strip())
    return items


def split_connections(body, path):
    connections = []
    for item in split_top_level(body):
        match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item, re.S)
        if not match:
            raise NetlistError(f"{path}: cannot read connection '{item[:80]}'")
        connections.append((match.group(1), match.group(2)))
    return connections
