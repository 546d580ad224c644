import re

STATEMENT_END = re.compile(r";")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")


def plain(name):
    if name.startswith("\\"):
        return name[1:].rstrip()
    return name.strip()


class Netlist:
    """Flat structural Verilog as the router writes it, one module of cells and assigns."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.ports = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        body_start = text.find(");")
        if not text.lstrip().startswith("module") or body_start < 0:
            raise ValueError(f"{path}: no module header")
        for statement in STATEMENT_END.split(text[body_start + 2:]):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind = declaration.group(1)
                if kind != "wire":
                    self._ports(kind, statement[len(kind):])
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[plain(assign.group(1))] = plain(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            master, name, pins = instance.groups()
            name = plain(name)
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for position, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
                elif net:
                    connections[pin] = plain(net)
            self.cells[name] = (master, connections)
        if not self.cells:
            raise ValueError(f"{path}: no cells")

    def _ports(self, kind, text):
        text = text.strip()
        width = re.match(r"\[(\d+):(\d+)\]\s*", text)
        names = text[width.end():] if width else text
        for name in names.split(","):
            name = plain(name)
            if not name:
                continue
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind

    def index(self, is_output):
        """Fill the driver and load tables; is_output(master, pin) tells a cell's outputs."""
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, net in self.aliases.items():
            self.loads.setdefault(net, []).append((None, port))


def lef_outputs(paths):
    """Output pins of every macro in the LEF files, by master name."""
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    if not outputs:
        raise ValueError("no macros in the LEF files")
    return outputs
