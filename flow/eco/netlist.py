"""Gate netlist reading, cone tracing and bit-parallel simulation for the ECO edits."""
import gzip
import pathlib
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SEQUENTIAL = ("SDFH", "DFF", "ICG", "DHL", "DLL", "fakeram", "pse_lane")


# NETLIST

class Netlist:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.cells = {}
        pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.S | re.M)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.cells[name] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.support_cache = {}

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]

    def is_state(self, name):
        return self.master(name).startswith(SEQUENTIAL)

    def support(self, net):
        """Registers and ports that a net depends on through logic."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.support_cache:
                continue
            source = self.driver.get(current)
            if source is None:
                self.support_cache[current] = frozenset(["PORT " + current])
                continue
            cell, pin = source
            if self.is_state(cell):
                self.support_cache[current] = frozenset([cell])
                continue
            inputs = [n for p, n in self.pins(cell).items() if p not in OUTPUT_PINS and n]
            if expanded:
                found = set()
                for item in inputs:
                    found |= self.support_cache[item]
                self.support_cache[current] = frozenset(found)
            else:
                stack.append((current, True))
                stack.extend((item, False) for item in inputs if item not in self.support_cache)
        return self.support_cache[net]

    def cone(self, net):
        """Every net in the logic cone of a net, down to registers and ports."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or self.is_state(source[0]):
                continue
            stack.extend(n for p, n in self.pins(source[0]).items() if p not in OUTPUT_PINS and n)
        return seen

    def find(self, pattern):
        """Cells whose unescaped names match a regular expression, sorted."""
        regex = re.compile(pattern)
        return sorted(name for name in self.cells if regex.fullmatch(name.lstrip("\\").rstrip()))


# LIBERTY FUNCTIONS

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): len(text) if end < 0 else end]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[match.group(1)] = pins
    return functions


def python_expression(function):
    expression = re.sub(r"!\s*\(", "~(", function)
    expression = re.sub(r"!(\w+)", r"~\1", expression)
    return expression.replace("*", "&").replace("+", "|").replace("^", "^")


# SIMULATION
# Each net holds one bit per vector in a Python integer. Registers take the
# values that the caller gives, as stored values, so a QN pin reads the
# complement.

class Simulator:
    def __init__(self, netlist, functions, vectors=4096, seed=1):
        # Undriven nets are the design's inputs and take random values too
        self.netlist = netlist
        self.functions = functions
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.random = random.Random(seed)
        self.registers = {}
        self.values = {}

    def random_bits(self):
        return self.random.getrandbits(self.vectors)

    def register(self, name):
        if name not in self.registers:
            self.registers[name] = self.random_bits()
        return self.registers[name]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        order = []
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                if current in ("1'b0", "1'h0"):
                    self.values[current] = 0
                elif current in ("1'b1", "1'h1"):
                    self.values[current] = self.mask
                else:
                    self.values[current] = self.register("PORT " + current)
                stack.pop()
                continue
            cell, pin = source
            if self.netlist.is_state(cell):
                stored = self.register(cell)
                self.values[current] = (~stored & self.mask) if pin == "QN" else stored
                stack.pop()
                continue
            master = self.netlist.master(cell)
            inputs = {p: n for p, n in self.netlist.pins(cell).items() if p not in self.functions[master]}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            environment = {p: self.values[n] for p, n in inputs.items()}
            result = eval(python_expression(self.functions[master][pin]), {}, environment) & self.mask
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def bit(self, value, vector):
        return (value >> vector) & 1

    def word(self, names, vector):
        """An integer of the stored values of registers, the first name lowest."""
        return sum(self.bit(self.register(name), vector) << index for index, name in enumerate(names))

    def from_function(self, function):
        """Packs function(vector) over every vector."""
        result = 0
        for vector in range(self.vectors):
            result |= (1 if function(vector) else 0) << vector
        return result


def match(simulator, candidates, reference):
    """Candidates that equal the reference, as (net, inverted) pairs."""
    found = []
    for net in candidates:
        value = simulator.value(net)
        if value == reference:
            found.append((net, False))
        elif value == (~reference & simulator.mask):
            found.append((net, True))
    return found


def fail(message):
    print("ECO EDIT FAILED: " + message, file=sys.stderr)
    sys.exit(1)


# NAMES
# Registers keep their RTL names with a suffix for their kind of flop

def register(netlist, pattern):
    found = netlist.find(pattern + r"\$_\w+_")
    if len(found) != 1:
        fail("register %s: %d matches" % (pattern, len(found)))
    return found[0]


def odb_name(name):
    return name.lstrip("\\").rstrip().replace("[", "\\[").replace("]", "\\]")


def bus(netlist, pattern, width):
    return [register(netlist, pattern % index) for index in range(width)]


# EDIT SCRIPT

class Edit:
    def __init__(self):
        self.lines = []
        self.cells = 0
        self.nets = 0

    def cell(self, master, name=None):
        if name is None:
            self.cells += 1
            name = "eco_cell_%d" % self.cells
        self.lines.append("eco_cell {%s} %s" % (name, master))
        return name

    def net(self):
        self.nets += 1
        name = "eco_net_%d" % self.nets
        self.lines.append("eco_net %s" % name)
        return name

    def connect(self, cell, pin, net):
        self.lines.append("eco_connect {%s} %s {%s}" % (cell, pin, net))

    def disconnect(self, cell, pin):
        self.lines.append("eco_disconnect {%s} %s" % (cell, pin))


def splice(edit, logic, ports):
    """Instantiates a mapped logic netlist, its ports on the given nets."""
    inner = {}
    for name, (master, pins) in sorted(logic.cells.items(), key=lambda item: item[0]):
        cell = edit.cell(master)
        for pin, net in sorted(pins.items()):
            if net in ports:
                target = ports[net]
            else:
                if net not in inner:
                    inner[net] = edit.net()
                target = inner[net]
            edit.connect(cell, pin, target)
    return edit
