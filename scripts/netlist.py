"""A flat structural Verilog netlist as Yosys and OpenROAD write it."""

import re

IDENTIFIER = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
REFERENCE = re.compile(r"(" + IDENTIFIER + r")\s*(\[\s*\d+\s*(?::\s*\d+\s*)?\])?|(\d+'[bhd][0-9a-fA-FxzXZ_]+)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)", re.S)

# output pins of the kit's cells and macros
OUTPUT_PINS = re.compile(r"^(Q|Q_N|X|Y|Z|GCLK|L_HI|L_LO|A_DOUT|SUM|COUT)$")


def plain(name):
    if name.startswith("\\"):
        return name[1:]
    return name


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []
        self.module = None
        self._parse()
        self.drivers = {}
        self.loads = {}
        for instance in self.instances:
            for pin, nets in instance.pins.items():
                table = self.drivers if OUTPUT_PINS.match(pin) else self.loads
                for net in nets:
                    if OUTPUT_PINS.match(pin):
                        table[net] = (instance, pin)
                    else:
                        table.setdefault(net, []).append((instance, pin))

    def _bits(self, text):
        bits = []
        text = text.strip()
        if text.startswith("{"):
            text = text[1:-1]
        for match in REFERENCE.finditer(text):
            if match.group(3):
                bits.append(match.group(3))
                continue
            base = plain(match.group(1))
            index = match.group(2)
            if index:
                parts = [int(value) for value in re.findall(r"\d+", index)]
                if len(parts) == 1:
                    bits.append(f"{base}[{parts[0]}]")
                else:
                    step = -1 if parts[0] > parts[1] else 1
                    bits.extend(f"{base}[{bit}]" for bit in range(parts[0], parts[1] + step, step))
            elif base in self.vectors:
                msb, lsb = self.vectors[base]
                step = -1 if msb > lsb else 1
                bits.extend(f"{base}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                bits.append(base)
        return bits

    def _parse(self):
        body = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: " " * len(match.group(0)), self.text, flags=re.S)
        start = body.index("module")
        header_end = body.index(";", start)
        self.module = body[start + 6:header_end].split("(")[0].strip()
        position = header_end + 1
        while True:
            end = body.find(";", position)
            if end < 0:
                break
            statement = body[position:end]
            span = (position, end + 1)
            position = end + 1
            stripped = statement.strip()
            if not stripped or stripped == "endmodule":
                continue
            if stripped.startswith("endmodule"):
                break
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, msb, lsb, names = declaration.groups()
                for name in re.findall(IDENTIFIER, names):
                    name = plain(name)
                    if msb is not None:
                        self.vectors[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            if stripped.startswith("assign"):
                left, right = stripped[6:].split("=", 1)
                self.aliases.append((self._bits(left), self._bits(right)))
                continue
            instance = INSTANCE.match(statement)
            if instance:
                cell, name, connections = instance.groups()
                pins = {pin: self._bits(nets) for pin, nets in CONNECTION.findall(connections)}
                self.instances.append(Instance(cell, plain(name), pins, span))

    def net(self, instance, pin):
        nets = instance.pins.get(pin)
        return nets[0] if nets else None

    def reference(self, name):
        """The instance name as a hierarchical reference below the top."""
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            return name
        return "\\" + name + " "

    def replace_pin(self, text, instance, pin, net):
        """The netlist text with one pin of one instance moved to another net."""
        start, end = instance.span
        statement = text[start:end]
        changed, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, lambda match: f".{pin}({net})", statement, count=1)
        if count != 1:
            raise ValueError(f"{instance.name} has no pin {pin}")
        return text[:start] + changed + text[end:]

    def source_name(self, net):
        """A net name as it may be written in this netlist's text."""
        match = re.fullmatch(r"(.*)\[(\d+)\]", net)
        if match and match.group(1) in self.vectors:
            return f"{self.reference(match.group(1))}[{match.group(2)}]"
        return self.reference(net)
