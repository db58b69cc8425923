# ============================================================================
# netlist.py  Flat gate netlist and Liberty pin directions
# ============================================================================

import re


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Library:
    def __init__(self, paths):
        self.outputs = {}
        self.flops = set()
        self.clock_gates = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = None
        pin = None
        group_pattern = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)')
        with open(path) as text:
            for line in text:
                match = group_pattern.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = name
                        self.outputs[cell] = set()
                    else:
                        pin = name
                    continue
                if cell is None:
                    continue
                stripped = line.strip()
                if re.match(r'direction\s*:\s*"?output', stripped):
                    self.outputs[cell].add(pin)
                elif re.match(r'ff\s*\(', stripped):
                    self.flops.add(cell)
                elif stripped.startswith("clock_gating_integrated_cell"):
                    self.clock_gates.add(cell)

    def is_output(self, cell, pin):
        return pin.split("[")[0] in self.outputs.get(cell, ())


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_statements(body):
    statements = []
    start = 0
    index = 0
    length = len(body)
    while index < length:
        character = body[index]
        if character == "\\":
            while index < length and not body[index].isspace():
                index += 1
            continue
        if character == ";":
            statements.append(body[start:index])
            start = index + 1
        index += 1
    return statements


def split_connections(text):
    index = 0
    length = len(text)
    while True:
        index = text.find(".", index)
        if index < 0:
            return
        open_index = text.find("(", index)
        pin = text[index + 1:open_index].strip()
        depth = 0
        position = open_index
        while position < length:
            character = text[position]
            if character == "\\":
                while position < length and not text[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        yield pin, text[open_index + 1:position].strip()
        index = position + 1


def split_members(text):
    members = []
    current = ""
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if character == ",":
            members.append(current.strip())
            current = ""
        else:
            current += character
        index += 1
    if current.strip():
        members.append(current.strip())
    return members


class Netlist:
    def __init__(self, path, library, top=None):
        self.library = library
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        self.assigned = {}
        self.read(path, top)

    def read(self, path, top):
        with open(path) as text:
            source = text.read()
        for match in re.finditer(r'\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule', source, re.S):
            if top is None or match.group(1) == top:
                body = match.group(3)
                break
        else:
            raise SystemExit(f"{path}: module {top} not found")

        for statement in split_statements(body):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self.read_port(head, statement)
                continue
            if head == "assign":
                self.read_assign(statement)
                continue
            if head in ("wire", "reg", "supply0", "supply1"):
                continue
            self.read_instance(statement)

    # A port joined to an internal net by a continuous assignment
    def read_assign(self, statement):
        match = re.match(r'assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$', statement, re.S)
        if not match:
            raise SystemExit(f"unread assignment: {statement}")
        self.assigned.setdefault(plain(match.group(2)), []).append(plain(match.group(1)))

    def read_port(self, direction, statement):
        match = re.match(r'(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)', statement, re.S)
        name = plain(match.group(5))
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction
        else:
            self.ports[name] = direction

    def read_instance(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            return
        cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        self.cells[name] = cell
        pins = {}
        for pin, expression in split_connections(connections):
            if not expression:
                continue
            if expression.startswith("{"):
                # Concatenations list the most significant bit first
                members = split_members(expression[1:-1])
                width = len(members)
                bits = [(f"{pin}[{width - 1 - index}]", member) for index, member in enumerate(members)]
            else:
                bits = [(pin, expression)]
            for bit_pin, member in bits:
                net = plain(member)
                pins[bit_pin] = net
                if self.library.is_output(cell, pin):
                    self.driver[net] = (name, bit_pin)
                else:
                    self.loads.setdefault(net, []).append((name, bit_pin))
        self.pins[name] = pins

    def net(self, instance, pin):
        return self.pins[instance].get(pin)


# Cells that pass a signal on unchanged or inverted
def is_buffer(cell):
    return re.match(r'sg13g2_(buf_\d+|dlygate\w+)$', cell) is not None


def is_inverter(cell):
    return re.match(r'sg13g2_inv_\d+$', cell) is not None
