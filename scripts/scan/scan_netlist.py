# ---------------------------------------------------------------------------
# scan_netlist.py : netlist reader, scan flop domains, chain break
# ---------------------------------------------------------------------------

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
PLAIN_STORAGE = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
TEST_MUX = re.compile(r"u_mux_(d2|d4)[./]u_mux$")
SCAN_BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
SCAN_INVERTER = re.compile(r"^INV\w*_ASAP7")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    master: str
    name: str
    pins: dict
    text: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    nets: set = field(default_factory=set)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ============================================================================
#  Structural Verilog
# ============================================================================
def read_netlist(path):
    with open(path) as handle:
        source = handle.read()
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(source)]
    return parse(tokens, path), source


def parse(tokens, path):
    modules = {}
    module = None
    position = 0

    def text():
        return tokens[position][0]

    def expect(value):
        nonlocal position
        if text() != value:
            raise NetlistError(f"{path}: expected '{value}' at offset {tokens[position][1]}, found '{text()}'")
        position += 1

    def skip_statement():
        nonlocal position
        while text() != ";":
            position += 1
        position += 1

    def expression():
        # Bit nets of one connection, most significant first
        nonlocal position
        token = text()
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                if text() == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if token == ")":
            return []
        position += 1
        if re.match(r"\d+'", token):
            width = int(token[:token.index("'")])
            base = token[token.index("'") + 1].lower()
            digits = token[token.index("'") + 2:].replace("_", "")
            if base != "b":
                digits = format(int(digits, 16 if base == "h" else 10), f"0{width}b")
            return [f"1'b{digit}" for digit in digits.zfill(width)[-width:]]
        name = token[1:] if token.startswith("\\") else token
        if text() == "[" and not token.startswith("\\"):
            position += 1
            high = int(text())
            position += 1
            if text() == ":":
                position += 1
                low = int(text())
                position += 1
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(tokens):
        token = text()
        if token == "module":
            module = Module(tokens[position + 1][0].lstrip("\\"))
            modules[module.name] = module
            skip_statement()
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise NetlistError(f"{path}: '{token}' outside a module")
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if text() == "[":
                width = (int(tokens[position + 1][0]), int(tokens[position + 3][0]))
                position += 5
            while True:
                name = text().lstrip("\\")
                position += 1
                module.nets.add(name)
                if width is not None:
                    module.widths[name] = width
                if token != "wire":
                    module.ports[name] = token
                if text() == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
            module.assigns += list(zip(left, right))
        else:
            master = token.lstrip("\\")
            name = tokens[position + 1][0].lstrip("\\")
            position += 2
            expect("(")
            pins = {}
            pin_text = {}
            while text() != ")":
                expect(".")
                pin = text().lstrip("\\")
                position += 1
                expect("(")
                first = tokens[position][1]
                pins[pin] = expression()
                pin_text[pin] = (first, tokens[position][1])
                expect(")")
                if text() == ",":
                    position += 1
            expect(")")
            expect(";")
            module.instances.append(Instance(master, name, pins, pin_text))
    return modules


def cell_pins(path):
    # Pin directions of every cell model in a Verilog library
    cells = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").replace(",", " ").split()
            if not words:
                continue
            if words[0] == "module":
                current = cells.setdefault(words[1].split("(")[0], {})
            elif words[0] in ("input", "output") and current is not None:
                names = [word for word in words[1:] if not word.startswith("[") and word not in ("logic", "wire")]
                for name in names:
                    current[name] = words[0]
            elif words[0] == "endmodule":
                current = None
    return cells


# ============================================================================
#  Nets and drivers
# ============================================================================
class Design:
    def __init__(self, module, directions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        self.instances = {instance.name: instance for instance in module.instances}
        for instance in module.instances:
            pins = directions.get(instance.master)
            if pins is None:
                raise NetlistError(f"no model for {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pins.get(pin) == "output":
                    for bit in bits:
                        self.drivers[self.find(bit)] = (instance, pin)
        self.port_of = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.port_of[self.find(bit)] = bit

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        return root

    def union(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            self.alias[left_root] = right_root

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{instance.name} has no single net on {pin}")
        return self.find(bits[0])

    def clock_root(self, flop):
        # Port or test mux behind a flop's clock pin, and whether a clock gate
        # lies on the way
        net = self.pin_net(flop, "CLK")
        gated = False
        for _ in range(256):
            if net in self.port_of:
                return self.port_of[net], gated
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"clock of {flop.name} is undriven at {net}")
            instance, _pin = driver
            mux = TEST_MUX.search(instance.name)
            if mux:
                return mux.group(1), gated
            if CLOCK_GATE.match(instance.master):
                gated = True
                net = self.pin_net(instance, "CLK")
            elif CLOCK_BUFFER.match(instance.master):
                net = self.pin_net(instance, "A")
            else:
                raise NetlistError(f"clock of {flop.name} is driven by {instance.master} {instance.name}")
        raise NetlistError(f"clock of {flop.name} has no root within 256 cells")

    def scan_flops(self):
        return [instance for instance in self.module.instances if SCAN_FLOP.match(instance.master)]

    def plain_storage(self):
        return [instance for instance in self.module.instances if PLAIN_STORAGE.match(instance.master)]

    def chain_driver(self, net):
        # Scan flop whose QN reaches net through buffers, or None
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if SCAN_FLOP.match(instance.master) and pin == "QN":
                return instance
            if not SCAN_BUFFER.match(instance.master):
                return None
            net = self.pin_net(instance, "A")
        return None

    def pin_bit(self, instance, pin, bit):
        # Net on one bit of a bus pin, connections being listed from the MSB
        bits = instance.pins.get(pin, [])
        if bit >= len(bits):
            raise NetlistError(f"{instance.name} has no bit {bit} on {pin}")
        return self.find(bits[len(bits) - 1 - bit])

    def trace_chain(self, net):
        # Walks a scan path back from net through buffers, inverters and scan
        # flops. Returns the steps met, each "inverter" or a flop, and where the
        # walk ended: ("port", name) at an input port, or ("pin", instance,
        # pin, bit) at the output of any other instance.
        steps = []
        for _ in range(65536):
            if net in self.port_of:
                return steps, ("port", self.port_of[net])
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"scan path is undriven at {net}")
            instance, pin = driver
            if SCAN_FLOP.match(instance.master) and pin == "QN":
                steps.append(instance)
                net = self.pin_net(instance, "SI")
            elif SCAN_BUFFER.match(instance.master):
                net = self.pin_net(instance, "A")
            elif SCAN_INVERTER.match(instance.master):
                steps.append("inverter")
                net = self.pin_net(instance, "A")
            else:
                bits = [self.find(bit) for bit in instance.pins[pin]]
                return steps, ("pin", instance, pin, len(bits) - 1 - bits.index(net))
        raise NetlistError(f"scan path from {net} has no end within 65536 cells")


def domain_counts(design, domain_of_root):
    # Scan flops per chain domain, from the clock network alone
    counts = {}
    for flop in design.scan_flops():
        root = design.clock_root(flop)
        if root not in domain_of_root:
            raise NetlistError(f"{flop.name} is clocked from {root[0]}{' through a gate' if root[1] else ''}, "
                               "which has no chain")
        domain = domain_of_root[root]
        counts[domain] = counts.get(domain, 0) + 1
    return counts


# ============================================================================
#  Chain break
# ============================================================================
def skip_one_flop(design, source, domain, domain_of_root):
    # Connects the scan input of a flop in the middle of a chain to the scan
    # input of its predecessor, so the chain loses exactly one flop.
    candidates = []
    for flop in design.scan_flops():
        if domain_of_root.get(design.clock_root(flop)) != domain:
            continue
        previous = design.chain_driver(design.pin_net(flop, "SI"))
        if previous is not None and domain_of_root.get(design.clock_root(previous)) == domain:
            candidates.append((flop.name, flop, previous))
    if not candidates:
        raise NetlistError(f"no flop of the {domain} chain follows another scan flop")
    _name, flop, previous = sorted(candidates, key=lambda entry: entry[0])[len(candidates) // 2]
    start, end = previous.text["SI"]
    replacement = source[start:end]
    start, end = flop.text["SI"]
    broken = source[:start] + replacement + source[end:]
    return broken, f"{flop.name} SI taken from the scan input of {previous.name}"


# ============================================================================
#  Name clashes
# ============================================================================
def written(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def rename_clashing_instances(modules, source):
    # An instance that carries the name of a net is legal in the database but
    # not in Verilog, and Verilator refuses it. Such instances get a suffix,
    # which changes nothing that the simulation checks. Returns the old and
    # new name of each.
    renamed = []
    for module in modules.values():
        names = module.nets | {instance.name for instance in module.instances}
        for instance in module.instances:
            if instance.name not in module.nets:
                continue
            new_name = f"{instance.name}_cell"
            while new_name in names:
                new_name += "_cell"
            names.add(new_name)
            pattern = re.compile(r"^(\s*" + re.escape(instance.master) + r"\s+)" + re.escape(written(instance.name))
                                 + r"(?=\s*\()", re.MULTILINE)
            source, count = pattern.subn(lambda match: match.group(1) + written(new_name), source)
            if count != 1:
                raise NetlistError(f"instance {instance.name} found {count} times while renaming it")
            renamed.append((instance.name, new_name))
    return source, renamed

