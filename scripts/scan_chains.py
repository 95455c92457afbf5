#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

KIT_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(?:L|R|SL)$")
PHASE_GATE = re.compile(r"shift_gate_(\d+)")
FIRST_STAGE = re.compile(r"_sync\.meta")
PHASE_SHARE_MAX = 0.27
LENGTH_SPREAD_MAX = 0.10


class CheckError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot parse '{text[position:position + 30].strip()}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []     # (cell, name, {pin: [bit, ...]})
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def integer(self):
        value = self.take()
        if not value.isdigit():
            raise CheckError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                raise CheckError(f"{self.path}: text outside a module at token {self.position}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        declared = None
        if self.peek() == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            declared = (msb, lsb)
        while True:
            name = self.take()
            if kind != "wire":
                module.directions[name] = kind
            if declared is not None:
                module.ranges[name] = declared
            if self.take() == ";":
                return

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.position][0]
        value = self.take()
        if kind == "number":
            return constant_bits(value, self.path)
        if self.peek() == "[":
            self.take("[")
            msb = self.integer()
            if self.peek() == ":":
                self.take(":")
                lsb = self.integer()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(value, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(value, msb)]
        return module.bits(value)


def constant_bits(text, path):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-F_]+)", text)
    if match is None:
        raise CheckError(f"{path}: constant '{text}' is not supported")
    width = int(match.group(1) or 32)
    value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
    return [("'const", (value >> index) & 1) for index in range(width - 1, -1, -1)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} is missing")
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    return modules


def read_kit(kit_dir):
    directions = {}
    if not os.path.isdir(kit_dir):
        raise CheckError(f"cell models {kit_dir} are missing")
    for family in KIT_FAMILIES:
        files = [name for name in os.listdir(kit_dir) if name.startswith(f"asap7sc7p5t_{family}_RVT") and name.endswith(".v")]
        if len(files) != 1:
            raise CheckError(f"no single {family} model file in {kit_dir}")
        with open(os.path.join(kit_dir, files[0])) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.MULTILINE):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# CONNECTIVITY
# One level of the hierarchy: kit cells are leaves, and an instance of another netlist module is a
# block whose pins are that module's ports
def cell_kind(base):
    if base.startswith("SDF"):
        return "scan_flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith("AO22"):
        return "and_or"
    return "logic"


class Level:
    def __init__(self, module, modules, kit):
        self.module = module
        self.kit = kit
        self.parent = {}
        self.cells = []         # (name, base, kind, {pin: net})
        self.blocks = {}        # name -> (module name, {(port, index): net})
        self.drivers = {}

        for left, right in module.assigns:
            if len(left) != len(right):
                raise CheckError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.join(target, source)

        for cell, name, pins in module.instances:
            if cell in modules:
                self.add_block(cell, name, pins, modules[cell])
                continue
            match = CELL_NAME.match(cell)
            if match is None or match.group(1) not in kit:
                if pins or match is None or not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
                    raise CheckError(f"{module.name}: cell {cell} of {name} is neither a kit cell nor a netlist module")
                continue
            base = match.group(1)
            directions = kit[base]
            connections = {}
            for pin, bits in pins.items():
                if pin not in directions:
                    raise CheckError(f"{module.name}: {cell} has no pin {pin} ({name})")
                if len(bits) > 1:
                    raise CheckError(f"{module.name}: {name}.{pin} connects {len(bits)} bits")
                if bits:
                    connections[pin] = self.find(bits[0])
                    if directions[pin] == "output":
                        self.drive(connections[pin], ("cell", len(self.cells), pin), name)
            self.cells.append((name, base, cell_kind(base), connections))

        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.drive(self.find(bit), ("port", bit_name(bit)), bit_name(bit))
        self.drive(self.find(("'const", 0)), ("const", 0), "constant 0")
        self.drive(self.find(("'const", 1)), ("const", 1), "constant 1")

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def drive(self, net, driver, name):
        if net in self.drivers and self.drivers[net] != driver:
            raise CheckError(f"{self.module.name}: net {bit_name(net)} has two drivers, one of them {name}")
        self.drivers[net] = driver

    def add_block(self, cell, name, pins, child):
        connections = {}
        for port, bits in pins.items():
            if port not in child.directions:
                raise CheckError(f"{self.module.name}: {cell} has no port {port} ({name})")
            port_bits = child.bits(port)
            if len(port_bits) != len(bits):
                raise CheckError(f"{self.module.name}: {name}.{port} connects {len(bits)} bits to {len(port_bits)}")
            for port_bit, bit in zip(port_bits, bits):
                net = self.find(bit)
                connections[port_bit] = net
                if child.directions[port] == "output":
                    self.drive(net, ("block", name, port_bit), f"{name}/{bit_name(port_bit)}")
        self.blocks[name] = (cell, connections)

    def port_net(self, name, index):
        return self.find((name, index))

    def only_input(self, index):
        name, base, kind, connections = self.cells[index]
        inputs = [pin for pin in connections if self.kit[base][pin] == "input"]
        if len(inputs) != 1:
            raise CheckError(f"{self.module.name}: {kind} {name} has inputs {inputs}")
        return connections[inputs[0]]

    # Driver behind buffers, delay cells and inverters
    def source(self, net):
        inversions = 0
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "cell":
                return driver, inversions
            kind = self.cells[driver[1]][2]
            if kind == "buffer":
                net = self.only_input(driver[1])
            elif kind == "inverter":
                net = self.only_input(driver[1])
                inversions += 1
            else:
                return driver, inversions
        raise CheckError(f"{self.module.name}: a buffer path of more than 1,000 cells")


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# CHAIN TRACING
# A scan path is walked back from its output. It ends at an input port or at a block's scan
# output, and its elements are listed in shift order.
def trace_back(level, net, origin):
    elements = []
    inversions = 0
    seen = set()
    while True:
        driver, count = level.source(net)
        inversions += count
        if driver is None:
            return None, f"{len(elements)} flops back from {origin} it reaches an undriven net"
        if driver[0] == "port":
            return {"start": driver[1], "elements": elements[::-1], "inversions": inversions}, None
        if driver[0] == "const":
            return None, f"{len(elements)} flops back from {origin} it reaches constant {driver[1]}"
        if driver[0] == "block":
            elements.append(("block", driver[1], driver[2]))
            return {"start": None, "elements": elements[::-1], "inversions": inversions}, None
        index, pin = driver[1], driver[2]
        name, base, kind, connections = level.cells[index]
        if kind != "scan_flop" or pin != "QN":
            return None, f"{len(elements)} flops back from {origin} it reaches {base} {name} pin {pin}"
        if index in seen:
            return None, f"it loops at {name}"
        seen.add(index)
        elements.append(("flop", index))
        inversions += 1
        if "SI" not in connections:
            return None, f"SI of {name} is open"
        net = connections["SI"]


# Source of a clock net through buffers, inverters and clock gates
def clock_root(level, net, memo):
    visited = []
    inversions = 0
    result = None
    for _ in range(1000):
        if net in memo:
            root, more = memo[net]
            result = (root, inversions + more)
            break
        visited.append((net, inversions))
        driver, count = level.source(net)
        inversions += count
        if driver is not None and driver[0] == "cell" and level.cells[driver[1]][2] == "clock_gate":
            net = level.cells[driver[1]][3].get("CLK")
            if net is None:
                result = (("open", level.cells[driver[1]][0]), inversions)
                break
            continue
        result = (driver, inversions)
        break
    if result is None:
        raise CheckError(f"{level.module.name}: a clock path of more than 1,000 stages")
    for visited_net, before in visited:
        memo[visited_net] = (result[0], result[1] - before)
    return result


# Input that an AO22 clock mux passes while test_mode is high
def mux_test_input(level, index):
    connections = level.cells[index][3]
    for first, second in (("A1", "A2"), ("B1", "B2")):
        for select, clock in ((first, second), (second, first)):
            if select not in connections or clock not in connections:
                continue
            driver, inversions = level.source(connections[select])
            if driver == ("port", "test_mode") and inversions % 2 == 0:
                return connections[clock]
    return None


# The phase is read from the name of the gate on core_clk behind the clock mux. The scan shift
# simulation shows that each gate pulses in the slot that its name gives.
def phase_of(level, net, memo, phases):
    driver, inversions = clock_root(level, net, memo)
    if driver is None or driver[0] != "cell":
        return None, f"clock reaches {driver} without a clock mux"
    if inversions % 2:
        return None, "clock path inverts"
    index = driver[1]
    if index in phases:
        return phases[index]
    name, base, kind, connections = level.cells[index]
    phases[index] = (None, f"clock reaches {base} {name}, which is not a clock mux on test_mode")
    if kind != "and_or":
        return phases[index]
    test_clock = mux_test_input(level, index)
    if test_clock is None:
        return phases[index]
    gate, gate_inversions = level.source(test_clock)
    if gate is None or gate[0] != "cell" or level.cells[gate[1]][2] != "clock_gate" or gate_inversions % 2:
        phases[index] = (None, f"test input of clock mux {name} is not a phase gate")
        return phases[index]
    gate_name, _, _, gate_connections = level.cells[gate[1]]
    core, core_inversions = level.source(gate_connections.get("CLK"))
    phase = PHASE_GATE.search(gate_name)
    if core != ("port", "core_clk") or core_inversions % 2:
        phases[index] = (None, f"phase gate {gate_name} is not clocked by core_clk")
    elif phase is None:
        phases[index] = (None, f"phase gate {gate_name} has no phase number in its name")
    else:
        phases[index] = (int(phase.group(1)), name)
    return phases[index]


# OUTPUT
def def_name(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def write_scandef(path, design, chains):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;", "",
             f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        lines.append(f"  - {chain['name']}")
        lines.append(f"    + PARTITION {chain['partition']}")
        lines.append(f"    + START PIN {chain['scan_in']}")
        lines.append("    + ORDERED")
        for element in chain["elements"]:
            if element[0] == "flop":
                lines.append(f"      {def_name(element[1])} ( IN SI ) ( OUT QN )")
            else:
                _, block, scan_in, scan_out, bits = element
                lines.append(f"      {def_name(block)} ( IN {scan_in} ) ( OUT {scan_out} ) ( BITS {bits} )")
        lines.append(f"    + STOP PIN {chain['scan_out']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_table(path, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    with open(path, "w") as handle:
        for row in [header] + rows:
            handle.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")


# CHECK
def check(arguments, note):
    failures = []
    started = time.time()
    kit = read_kit(arguments.kit)
    modules = read_netlists([arguments.cluster_netlist, arguments.tile_netlist])
    for name in (arguments.top, arguments.tile):
        if name not in modules:
            raise CheckError(f"module {name} is not in the netlists")
    top_module = modules[arguments.top]
    tile_module = modules[arguments.tile]
    note(f"Scan chains of {arguments.top} ({arguments.cluster_netlist}) with {arguments.tile} ({arguments.tile_netlist})")

    # TILE CHAINS
    tile = Level(tile_module, {}, kit)
    for port, width in (("scan_in", arguments.tile_chains), ("scan_out", arguments.tile_chains)):
        if len(tile_module.bits(port)) != width or port not in tile_module.ranges:
            raise CheckError(f"{arguments.tile} {port} is not {width} bits wide")
    tile_memo = {}
    tile_clock = {}
    tile_flops = [index for index, cell in enumerate(tile.cells) if cell[2] == "scan_flop"]
    for index in tile_flops:
        connections = tile.cells[index][3]
        driver, inversions = clock_root(tile, connections["CLK"], tile_memo) if "CLK" in connections else (None, 0)
        if driver is None or driver[0] != "port" or inversions % 2:
            failures.append(f"{arguments.tile}: scan flop {tile.cells[index][0]} is not clocked from a clock port ({driver})")
            continue
        tile_clock[index] = driver[1]
    tile_chains = {}
    tile_owner = {}
    for chain in range(arguments.tile_chains):
        result, problem = trace_back(tile, tile.port_net("scan_out", chain), f"scan_out[{chain}]")
        if problem:
            failures.append(f"{arguments.tile} chain {chain} is broken: {problem}")
            continue
        if result["start"] is None or not result["start"].startswith("scan_in["):
            failures.append(f"{arguments.tile} chain {chain} starts at {result['start']}, not at a scan_in port")
            continue
        flops = [element[1] for element in result["elements"]]
        clocks = sorted({tile_clock.get(index, "unknown") for index in flops})
        if len(clocks) != 1:
            failures.append(f"{arguments.tile} chain {chain} is clocked from {', '.join(clocks)}, not one clock")
        for index in flops:
            if index in tile_owner:
                failures.append(f"{arguments.tile}: flop {tile.cells[index][0]} is on chains {tile_owner[index]} and {chain}")
            tile_owner[index] = chain
        tile_chains[chain] = {"scan_in": result["start"], "flops": flops, "clock": clocks[0],
                              "inversions": result["inversions"]}
    unchained = [index for index in tile_flops if index not in tile_owner]
    if unchained:
        failures.append(f"{arguments.tile}: {len(unchained)} scan flops are on no chain, first {tile.cells[unchained[0]][0]}")
    tile_per_clock = {}
    for index in tile_flops:
        clock = tile_clock.get(index, "unknown")
        tile_per_clock[clock] = tile_per_clock.get(clock, 0) + 1
    note(f"{arguments.tile}: {len(tile_flops)} scan flops, " +
         ", ".join(f"{count} on {clock}" for clock, count in sorted(tile_per_clock.items())))

    # CLUSTER CONNECTIVITY
    top = Level(top_module, {arguments.tile: tile_module}, kit)
    for port in ("scan_in", "scan_out"):
        if len(top_module.bits(port)) != arguments.chains or port not in top_module.ranges:
            raise CheckError(f"{arguments.top} {port} is not {arguments.chains} bits wide")
    if not top.blocks:
        raise CheckError(f"{arguments.top} has no instance of {arguments.tile}")
    top_memo = {}
    mux_phases = {}
    top_flops = [index for index, cell in enumerate(top.cells) if cell[2] == "scan_flop"]
    flop_phase = {}
    clock_problems = []
    for index in top_flops:
        connections = top.cells[index][3]
        if "CLK" not in connections:
            clock_problems.append(f"{top.cells[index][0]}: clock pin open")
            continue
        phase, detail = phase_of(top, connections["CLK"], top_memo, mux_phases)
        if phase is None:
            clock_problems.append(f"{top.cells[index][0]}: {detail}")
        else:
            flop_phase[index] = phase
    block_phase = {}
    for block, (_, connections) in sorted(top.blocks.items()):
        for clock in sorted(set(tile_clock.values())):
            net = connections.get((clock, None))
            if net is None:
                clock_problems.append(f"{block}/{clock}: pin open")
                continue
            phase, detail = phase_of(top, net, top_memo, mux_phases)
            if phase is None:
                clock_problems.append(f"{block}/{clock}: {detail}")
            else:
                block_phase[(block, clock)] = phase
    if clock_problems:
        failures.append(f"{len(clock_problems)} clock pins have no shift phase, first {clock_problems[0]}")

    # CLUSTER CHAINS
    chains = []
    owner = {}
    used_tile_chains = {}
    for chain in range(arguments.chains):
        elements = []
        inversions = 0
        net = top.port_net("scan_out", chain)
        origin = f"scan_out[{chain}]"
        problem = None
        start = None
        for _ in range(len(top.blocks) * arguments.tile_chains + 1):
            result, problem = trace_back(top, net, origin)
            if problem:
                break
            inversions += result["inversions"]
            segment = result["elements"]
            if result["start"] is not None:
                elements = segment + elements
                start = result["start"]
                break
            _, block, port_bit = segment[0]
            if port_bit[0] != "scan_out" or port_bit[1] not in tile_chains:
                problem = f"it reaches {block}/{bit_name(port_bit)}, not a traced tile chain"
                break
            tile_chain = tile_chains[port_bit[1]]
            if (block, port_bit[1]) in used_tile_chains:
                problem = f"{block} chain {port_bit[1]} is also on chain {used_tile_chains[(block, port_bit[1])]}"
                break
            used_tile_chains[(block, port_bit[1])] = chain
            inversions += tile_chain["inversions"]
            index = int(tile_chain["scan_in"][len("scan_in["):-1])
            elements = [("tile", block, port_bit[1], index)] + segment[1:] + elements
            net = top.blocks[block][1].get(("scan_in", index))
            origin = f"{block}/scan_in[{index}]"
            if net is None:
                problem = f"{block}/scan_in[{index}] is open"
                break
        else:
            problem = "it passes more tile chains than there are"
        if problem:
            failures.append(f"chain {chain} is broken: {problem}")
            continue
        if start != f"scan_in[{chain}]":
            failures.append(f"chain {chain} starts at {start}, not scan_in[{chain}]")

        # Phases, lengths and segment ends
        length = 0
        head = 0
        tiles = []
        phases = set()
        expanded = []
        for position, element in enumerate(elements):
            if element[0] == "flop":
                index = element[1]
                if index in owner:
                    failures.append(f"flop {top.cells[index][0]} is on chains {owner[index]} and {chain}")
                owner[index] = chain
                phases.add(flop_phase.get(index))
                length += 1
                if not tiles:
                    head += 1
                following = elements[position + 1] if position + 1 < len(elements) else None
                if (following is None or following[0] == "tile") and FIRST_STAGE.search(top.cells[index][0]):
                    failures.append(f"chain {chain}: a segment ends on the synchronizer first stage {top.cells[index][0]}")
                expanded.append(("flop", top.cells[index][0]))
            else:
                _, block, tile_chain, index = element
                settings = tile_chains[tile_chain]
                phases.add(block_phase.get((block, settings["clock"])))
                length += len(settings["flops"])
                tiles.append((block, tile_chain))
                expanded.append(("tile", block, f"scan_in[{index}]", f"scan_out[{tile_chain}]", len(settings["flops"])))
        if None in phases or len(phases) != 1:
            failures.append(f"chain {chain} is on phases {sorted(phases, key=str)}, not on one")
        expected = (f"u_tile_{chain // arguments.tile_chains}", chain % arguments.tile_chains)
        if tiles != [expected]:
            failures.append(f"chain {chain} runs through tile chains {tiles}, not {expected[0]}/{expected[1]} alone")
        phase = min(phases, key=str)
        chains.append({"chain": chain, "name": f"chain_{chain}", "partition": f"phase_{phase}", "scan_in": start,
                       "scan_out": f"scan_out[{chain}]", "phase": phase, "length": length, "head": head,
                       "tiles": tiles, "inversions": inversions, "elements": expanded})

    unchained = [index for index in top_flops if index not in owner]
    if unchained:
        failures.append(f"{len(unchained)} top scan flops are on no chain, first {top.cells[unchained[0]][0]}")
    unused = [f"{block}/{chain}" for block in sorted(top.blocks) for chain in tile_chains if (block, chain) not in used_tile_chains]
    if unused:
        failures.append(f"{len(unused)} tile chains are on no cluster chain, first {unused[0]}")

    # CHAIN FILES
    os.makedirs(arguments.output, exist_ok=True)
    rows = []
    for chain in chains:
        block, tile_chain = chain["tiles"][0] if chain["tiles"] else ("-", "-")
        tile_length = len(tile_chains[tile_chain]["flops"]) if chain["tiles"] else 0
        tile_clock_name = tile_chains[tile_chain]["clock"] if chain["tiles"] else "-"
        rows.append([chain["chain"], chain["scan_in"], chain["scan_out"], chain["phase"], chain["length"],
                     chain["head"], block, tile_chain, tile_clock_name, tile_length,
                     "yes" if chain["inversions"] % 2 else "no"])
    write_table(os.path.join(arguments.output, f"{arguments.top}_chains.txt"),
                ["chain", "scan_in", "scan_out", "phase", "length", "top_flops", "tile", "tile_chain", "tile_clock",
                 "tile_length", "inverting"], rows)
    write_scandef(os.path.join(arguments.output, f"{arguments.top}.scandef"), arguments.top, chains)

    tile_rows = []
    tile_definitions = []
    for chain, settings in sorted(tile_chains.items()):
        tile_rows.append([chain, settings["scan_in"], f"scan_out[{chain}]", settings["clock"], len(settings["flops"]),
                          "yes" if settings["inversions"] % 2 else "no"])
        tile_definitions.append({"name": f"chain_{chain}", "partition": settings["clock"], "scan_in": settings["scan_in"],
                                 "scan_out": f"scan_out[{chain}]",
                                 "elements": [("flop", tile.cells[index][0]) for index in settings["flops"]]})
    write_table(os.path.join(arguments.output, f"{arguments.tile}_chains.txt"),
                ["chain", "scan_in", "scan_out", "clock", "length", "inverting"], tile_rows)
    write_scandef(os.path.join(arguments.output, f"{arguments.tile}.scandef"), arguments.tile, tile_definitions)

    # REPORT
    note("")
    note("Tile chain  Clock   Length")
    for chain, settings in sorted(tile_chains.items()):
        note(f"{chain:10d}  {settings['clock']:6s}  {len(settings['flops']):6d}")
    note("")
    note("Chain  Phase  Length  Top  Tile chain")
    for chain in chains:
        tiles = ", ".join(f"{block}/{tile_chain}" for block, tile_chain in chain["tiles"])
        note(f"{chain['chain']:5d}  {str(chain['phase']):5s}  {chain['length']:6d}  {chain['head']:3d}  {tiles}")

    if chains:
        lengths = [chain["length"] for chain in chains]
        spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else 1.0
        note("")
        note(f"Chain lengths {min(lengths)} to {max(lengths)} flops, the longest {100 * spread:.1f}% over the shortest (limit 10%)")
        if spread > LENGTH_SPREAD_MAX:
            failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%, over 10%")

    # PHASE SHARES
    counts = {}
    top_counts = {}
    for index in top_flops:
        phase = flop_phase.get(index, "unknown")
        counts[phase] = counts.get(phase, 0) + 1
        top_counts[phase] = top_counts.get(phase, 0) + 1
    for (block, clock), phase in block_phase.items():
        counts[phase] = counts.get(phase, 0) + tile_per_clock[clock]
    total = sum(counts.values())
    note("")
    note(f"Scan flops {total}: top {len(top_flops)}, tiles {total - len(top_flops)}")
    note("Phase  Top  Tiles  Flops  Share")
    for phase in sorted(counts, key=str):
        share = counts[phase] / total
        note(f"{str(phase):5s}  {top_counts.get(phase, 0):3d}  {counts[phase] - top_counts.get(phase, 0):5d}  {counts[phase]:5d}  {100 * share:.1f}%")
        if share > PHASE_SHARE_MAX:
            failures.append(f"phase {phase} clocks {100 * share:.1f}% of the scan flops, over 27%")
    if sorted(counts, key=str) != [0, 1, 2, 3]:
        failures.append(f"scan flops are on phases {sorted(counts, key=str)}, not on the four shift phases")
    note("Tile clock pins: " + ", ".join(f"{block}/{clock} phase {phase}" for (block, clock), phase in sorted(block_phase.items())))
    note(f"Chain files in {arguments.output}, {time.time() - started:.0f} s")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan chain definitions of the cluster from its final netlists")
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--output", required=True, help="folder for the chain files and the report")
    parser.add_argument("--top", default="rs_cluster")
    parser.add_argument("--tile", default="rs_tile")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--tile-chains", type=int, default=4)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell"))
    arguments = parser.parse_args()

    report = []

    def note(line=""):
        report.append(line)
        print(line)

    try:
        failures = check(arguments, note)
    except CheckError as error:
        failures = [f"cannot run: {error}"]
    except Exception as error:
        failures = [f"cannot run: {type(error).__name__}: {error}"]
    for failure in failures:
        note(f"FAIL {failure}")
    note("RESULT " + ("FAIL" if failures else "PASS"))
    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
