import fnmatch
import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

SYNCHRONIZER_FIRST_STAGE = "*sync*stage1*"


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value, match.start()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, [bit names], msb, lsb)
        self.wires = {}          # name -> [bit names]
        self.instances = {}      # name -> Instance
        self.aliases = []        # (left bit, right bit) from assign

    def port_bits(self, direction=None):
        for name, (port_direction, bits, _, _) in self.ports.items():
            if direction is None or direction == port_direction:
                yield from bits


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}           # pin -> [net bit or constant], msb first
        self.start = start
        self.end = start


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(value):
    width, digits = value.lower().split("'")
    digits = digits.lstrip("s")
    base, digits = digits[0], digits[1:].replace("_", "")
    if base != "b":
        if "x" in digits or "z" in digits:
            raise NetlistError(f"cannot expand the constant {value}")
        digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    if width:
        digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0
        self.modules = {}

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of the netlist")
        kind, value, offset = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}' at offset {offset}, found '{value}'")
        self.position += 1
        return kind, value, offset

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # NET EXPRESSIONS

    # Bit names, msb first
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value, offset = self.take()
        if kind == "constant":
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"cannot read a net at offset {offset}: '{value}'")
        if self.peek() == "[" and self.items[self.position + 2][1] == ":":
            return bit_names(value, *self.range())
        if self.peek() == "[":
            return [f"{value}[{self.index()}]"]
        if kind == "name":
            declared = module.ports.get(value)
            if declared is not None:
                return list(declared[1])
            if value in module.wires:
                return list(module.wires[value])
        return [value]

    def index(self):
        self.take("[")
        value = int(self.take()[1])
        self.take("]")
        return value

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse(self):
        while self.position < len(self.items):
            kind, value, offset = self.take()
            if value != "module":
                raise NetlistError(f"expected a module at offset {offset}, found '{value}'")
            self.module()
        return self.modules

    def module(self):
        name = self.take()[1]
        module = Module(name)
        self.modules[name] = module
        self.skip_statement()
        while True:
            kind, value, offset = self.take()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout"):
                msb, lsb = self.range()
                while True:
                    port = self.take()[1]
                    module.ports[port] = (value, bit_names(port, msb, lsb), msb, lsb)
                    if self.take()[1] == ";":
                        break
            elif value in ("wire", "tri", "supply0", "supply1"):
                msb, lsb = self.range()
                while True:
                    wire = self.take()[1]
                    if wire not in module.ports:
                        module.wires[wire] = bit_names(wire, msb, lsb)
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths at offset {offset}")
                module.aliases.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                self.instance(module, value, offset)
            else:
                raise NetlistError(f"unexpected '{value}' at offset {offset} in {name}")

    def instance(self, module, cell, start):
        name = self.take()[1]
        instance = Instance(cell, name, start)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        instance.end = self.take(";")[2] + 1
        if name in module.instances:
            raise NetlistError(f"{module.name}: instance {name} appears twice")
        module.instances[name] = instance


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def parse(path):
    return Parser(read_text(path)).parse()


# CELL PINS

# From the models' port declarations, which are one a line or all on the module's line
def cell_directions(paths):
    directions = {}
    module = None
    declaration = re.compile(r"\b(input|output|inout)\b(?:\s*(?:wire|reg))?\s*(?:\[[^\]]*\])?\s*([^;)]*)")
    for path in paths:
        for line in read_text(path).splitlines():
            line = line.split("//")[0]
            started = re.match(r"\s*module\s+(\S+?)\s*[(;#]", line)
            if started:
                module = started.group(1)
                directions.setdefault(module, {})
            if module is None:
                continue
            for direction, names in declaration.findall(line):
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin:
                        directions[module][pin] = direction
            if re.match(r"\s*endmodule", line):
                module = None
    return directions


# CONNECTIVITY

# Loads and drivers of each net bit, with nets joined by an assign merged into one
class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances.values():
            pins = directions.get(instance.cell)
            if pins is None:
                raise NetlistError(f"no model for {instance.cell} of {instance.name}")
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                for position, bit in enumerate(bits):
                    key = self.find(bit)
                    entry = (instance, pin, len(bits) - 1 - position)
                    if direction == "output":
                        self.drivers.setdefault(key, []).append(entry)
                    else:
                        self.loads.setdefault(key, []).append(entry)
        self.outputs = {}
        for bit in module.port_bits("output"):
            self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net_of(self, instance, pin, position=0):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - position])


# TRACING

def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return cell.startswith("INV")


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_lockup(cell):
    return cell.startswith("DLL")


# A scan flop, a lockup latch or a whole tile segment
class Element:
    def __init__(self, kind, name, cell, flops=0, inversions=0, detail=None, before=0):
        self.kind = kind
        self.name = name
        self.cell = cell
        self.flops = flops
        self.inversions = inversions
        self.detail = detail
        self.before = before     # inverters on the way in


class Chain:
    def __init__(self, name, source, target):
        self.name = name
        self.source = source
        self.target = target
        self.elements = []
        self.inversions = 0
        self.tail = 0            # inverters between the last element and the port
        self.errors = []

    @property
    def flops(self):
        return sum(element.flops for element in self.elements)

    @property
    def inverted(self):
        return self.inversions % 2 == 1

    def flop_names(self):
        names = []
        for element in self.elements:
            if element.kind == "flop":
                names.append(element.name)
            elif element.kind == "segment":
                names.extend(f"{element.name}/{flop}" for flop in element.detail.flop_names())
        return names

    def steps(self, prefix=()):
        for element in self.elements:
            yield "path", element.before
            if element.kind == "flop":
                yield "flop", prefix + (element.name,)
            elif element.kind == "segment":
                yield from element.detail.steps(prefix + (element.name,))
        yield "path", self.tail

    # Flops in shift order as (instance path, inversions from the chain input to SI, inversions
    # from QN to the chain output), each count taken modulo 2
    def flop_parities(self):
        steps = list(self.steps())
        total = sum(value if kind == "path" else 1 for kind, value in steps)
        if total != self.inversions:
            raise NetlistError(f"{self.name}: {total} inversions along the flops, {self.inversions} in all")
        flops = []
        passed = 0
        for kind, value in steps:
            if kind == "path":
                passed += value
            else:
                flops.append((value, passed % 2, (total - passed) % 2))
                passed += 1
        return flops


# Scan inputs and scan ports reached through buffers and inverters. A functional output
# that a scan flop also drives is not a stop.
def next_stops(connectivity, net, tile_inputs, scan_outputs):
    found = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        current, inversions = queue.pop(0)
        for output in connectivity.outputs.get(current, []):
            if output in scan_outputs:
                found.append(("port", output, None, inversions))
        for instance, pin, position in connectivity.loads.get(current, []):
            cell = instance.cell
            if (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                following = connectivity.net_of(instance, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, inversions + (1 if is_inverter(cell) else 0)))
            elif is_scan_flop(cell) and pin == "SI":
                found.append(("flop", instance, pin, inversions))
            elif (is_lockup(cell) or cell.startswith("DHL")) and pin == "D":
                found.append(("latch", instance, pin, inversions))
            elif cell in tile_inputs and (pin, position) in tile_inputs[cell]:
                found.append(("tile", instance, (pin, position), inversions))
    return found


def trace(connectivity, name, source, target, scan_outputs, tile_segments=None, limit=100000):
    tile_segments = tile_segments or {}
    tile_inputs = {cell: set(segments) for cell, segments in tile_segments.items()}
    chain = Chain(name, source, target)
    net = connectivity.find(source)
    visited = set()
    while len(chain.elements) < limit:
        stops = next_stops(connectivity, net, tile_inputs, scan_outputs)
        if not stops:
            last = chain.elements[-1].name if chain.elements else source
            chain.errors.append(f"broken after {last}: its output reaches no scan input or port")
            return chain
        if len(stops) > 1:
            names = ", ".join(stop[1] if stop[0] == "port" else f"{stop[1].name}/{stop[2]}"
                              for stop in stops[:4])
            chain.errors.append(f"forks into {names}")
            return chain
        kind, where, pin, inversions = stops[0]
        chain.inversions += inversions
        if kind == "port":
            chain.tail = inversions
            if where != target:
                chain.errors.append(f"ends at {where}, expected {target}")
            return chain
        if (where.name, pin) in visited:
            chain.errors.append(f"loops back to {where.name}")
            return chain
        visited.add((where.name, pin))
        if kind == "flop":
            if fnmatch.fnmatchcase(where.name, SYNCHRONIZER_FIRST_STAGE):
                chain.errors.append(f"runs through the synchronizer first stage {where.name}")
            chain.elements.append(Element("flop", where.name, where.cell, flops=1, inversions=1,
                                          before=inversions))
            chain.inversions += 1
            net = connectivity.net_of(where, "QN")
        elif kind == "latch":
            if not is_lockup(where.cell):
                chain.errors.append(f"{where.name} is a {where.cell}, open while the clock is high")
            chain.elements.append(Element("latch", where.name, where.cell, before=inversions))
            net = connectivity.net_of(where, "Q")
        else:
            segment = tile_segments[where.cell][pin]
            if segment.errors:
                chain.errors.append(f"{where.name}: segment {segment.name} is itself broken")
            for flop in segment.flop_names():
                if fnmatch.fnmatchcase(flop, SYNCHRONIZER_FIRST_STAGE):
                    chain.errors.append(f"runs through the synchronizer first stage {where.name}/{flop}")
            chain.elements.append(Element("segment", where.name, where.cell, flops=segment.flops,
                                          inversions=segment.inversions, detail=segment,
                                          before=inversions))
            chain.inversions += segment.inversions
            out_pin, out_position = segment.exit
            net = connectivity.net_of(where, out_pin, out_position)
        if net is None:
            chain.errors.append(f"{chain.elements[-1].name} has an open output")
            return chain
    chain.errors.append(f"more than {limit} stages")
    return chain


def split_bit(bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, 0)


def count_scan_flops(module):
    return sum(1 for instance in module.instances.values() if is_scan_flop(instance.cell))
