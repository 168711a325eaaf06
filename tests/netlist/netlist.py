"""Structural netlists, kit cell models, scan chain tracing and simulator runs for the netlist checks."""

import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "netlist_sim"
LEVELS = ("camera_partition", "hermit_ppu")
CHAINS_PER_PARTITION = 44
CAMERAS = 4


class CheckError(Exception):
    """A check that cannot run or that finds a fault."""


def finish(name, run):
    """Runs one check, prints its verdict line and exits with its status."""
    start = time.monotonic()
    try:
        run()
    except CheckError as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)
    except Exception as error:  # a crash of the check itself is a failure too
        print(f"FAIL {name}: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"{name}: {time.monotonic() - start:.0f} s in all")
    print(f"PASS {name}")


def default_simulator(level):
    """Icarus keeps X on the partition; the top's build is much shorter in Verilator."""
    return "verilator" if level == "hermit_ppu" else "icarus"


def default_netlist(level):
    final = ROOT / "build" / level / "final.v"
    if final.exists():
        return final
    raise CheckError(f"{final.relative_to(ROOT)} does not exist; give NETLIST=build/{level}/3_place.v until it does")


# Parsing

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[^\s]", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}       # name: (direction, msb, lsb), msb None for a scalar
        self.wires = {}       # name: (msb, lsb)
        self.instances = []   # (cell, name, {pin: [bit, ...] msb first})
        self.assigns = []     # (lhs bits, rhs bits)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(width)
    if any(c in "xXzZ" for c in digits):
        raise CheckError(f"unknown constant {token} in a netlist")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text, source):
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def next(self):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.source}: unexpected end of file")
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise CheckError(f"{self.source}: expected '{wanted}', found '{token}' at token {self.position}")

    def number(self):
        token = self.next()
        if not token.isdigit():
            raise CheckError(f"{self.source}: expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None, None
        self.next()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.next()
            if token != "module":
                raise CheckError(f"{self.source}: expected 'module', found '{token}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(identifier(self.next()))
        self.expect("(")
        while self.peek() != ")":
            token = self.next()
            if token != ",":
                module.port_order.append(identifier(token))
        self.expect(")")
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                msb, lsb = self.range()
                for name in self.names():
                    module.ports[name] = (token, msb, lsb)
                    module.wires[name] = (msb, lsb)
            elif token == "wire":
                msb, lsb = self.range()
                for name in self.names():
                    module.wires[name] = (msb, lsb)
            elif token == "assign":
                lhs = self.expression(module)
                self.expect("=")
                rhs = self.expression(module)
                self.expect(";")
                if len(lhs) != len(rhs):
                    raise CheckError(f"{self.source}: assign of {len(rhs)} bits to {len(lhs)} in {module.name}")
                module.assigns.append((lhs, rhs))
            else:
                self.instance(module, identifier(token))

    def names(self):
        names = [identifier(self.next())]
        while self.next() == ",":
            names.append(identifier(self.next()))
        return names

    def instance(self, module, cell):
        if self.peek() == "#":
            raise CheckError(f"{self.source}: parameters on an instance of {cell} in {module.name}")
        name = identifier(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            token = self.next()
            if token == ",":
                continue
            if token != ".":
                raise CheckError(f"{self.source}: positional connection on {name} ({cell})")
            pin = identifier(self.next())
            self.expect("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.expect(")")
        self.expect(")")
        self.expect(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"{self.source}: expected ',' or '}}' in a concatenation, found '{token}'")
        if "'" in token:
            return constant_bits(token)
        name = identifier(token)
        if self.peek() == "[":
            self.next()
            msb = self.number()
            if self.peek() == ":":
                self.next()
                lsb = self.number()
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        msb, lsb = module.wires.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"netlist {path} does not exist")
    return Parser(path.read_text(), path.name).modules()


# Cell models

DIRECTION = re.compile(r"^\s*(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([^;]*?)\s*[;,)]?\s*$", re.M)
MODULE_BLOCK = re.compile(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", re.S | re.M)


def model_pins(path):
    """Pin directions of every module in a model file, from its declarations."""
    found = {}
    for name, body in MODULE_BLOCK.findall(Path(path).read_text()):
        pins = {}
        for direction, names in DIRECTION.findall(body):
            for pin in re.split(r"\s*,\s*", names):
                pin = re.sub(r"\s.*", "", pin.strip())
                if pin and SIMPLE_NAME.match(pin):
                    pins[pin] = direction
        found[name] = pins
    return found


def kit_cells():
    """Cell models from the kit's Liberty, written by Yosys into build/netlist_sim/cells.v once."""
    library = ROOT / "build" / "kit" / "lib"
    target = BUILD / "cells.v"
    sources = sorted(library.glob("asap7sc7p5t_*_TT_nldm_*.lib"))
    groups = {re.sub(r"asap7sc7p5t_(\w+?)_(R|L|SL)VT_.*", r"\1", s.name) for s in sources}
    if not {"AO", "OA", "SIMPLE", "INVBUF", "SEQ"} <= groups:
        raise CheckError(f"the kit's typical Liberty files are not all in {library} (make kit)")
    if target.exists() and target.stat().st_mtime > max(s.stat().st_mtime for s in sources):
        return target
    BUILD.mkdir(parents=True, exist_ok=True)
    # Cells without a Liberty function (the clock gates, the physical cells) are left out here
    script = "".join(f"read_liberty -ignore_miss_func {s};\n" for s in sources)
    # Two simulations may start together (make -j2 activity), so each writes through files of its own
    own = f"{os.getpid()}"
    script += f"write_verilog -noattr {target}.{own}.tmp\n"
    (BUILD / f"cells.{own}.ys").write_text(script)
    run(["yosys", "-q", "-l", str(BUILD / f"cells.{own}.log"), "-s", str(BUILD / f"cells.{own}.ys")], timeout=600)
    os.replace(f"{target}.{own}.tmp", target)
    return target


def macro_models():
    """The kit's models of fakeram_256x64 and fakeram_256x128 as run-time copies, and the project's own two."""
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog"
    BUILD.mkdir(parents=True, exist_ok=True)
    models = []
    for name in ("fakeram_256x64", "fakeram_256x128"):
        source = platform / f"{name}.v"
        if not source.exists():
            raise CheckError(f"memory model {source} does not exist")
        text = source.read_text()
        # Icarus cannot parse the specify block's edge path, which holds only zero delays. The kit's
        # model also ORs each write into the old word, so the copy stores the written word instead.
        text, blocks = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text, writes = re.subn(r"<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "<= wd_in", text)
        if blocks != 1 or writes != 1:
            raise CheckError(f"{source} no longer has the specify block and the ORed write that the copy removes")
        target = BUILD / f"{name}.v"
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
        models.append(target)
    for name in ("fakeram7_128x64", "fakeram7_64x256"):
        model = ROOT / "macros" / f"{name}.sv"
        if not model.exists():
            raise CheckError(f"memory model {model} does not exist")
        models.append(model)
    return models


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


class Design:
    """The netlists of one level with the models of every cell they use."""

    def __init__(self, level, netlist, partition_netlist=None):
        self.level = level
        self.netlists = [Path(netlist)]
        self.modules = read_netlist(netlist)
        if level not in self.modules:
            raise CheckError(f"{netlist} has no module {level}")
        if level == "hermit_ppu":
            if partition_netlist is None:
                raise CheckError("the top needs the partition's netlist")
            self.netlists.append(Path(partition_netlist))
            partition = read_netlist(partition_netlist)
            if "camera_partition" not in partition:
                raise CheckError(f"{partition_netlist} has no module camera_partition")
            self.modules.update(partition)
        self.cell_library = kit_cells()
        self.models = [self.cell_library, HERE / "cell_models.sv", *macro_models()]
        self.pins = {}
        for model in self.models:
            self.pins.update(model_pins(model))
        for name, module in self.modules.items():
            self.pins[name] = {port: direction for port, (direction, _, _) in module.ports.items()}
        self.stubs = self.physical_stubs()

    def physical_stubs(self):
        """Empty modules for the tap, filler and decap cells, which have no pins and no Liberty function."""
        stubs = set()
        for module in self.modules.values():
            for cell, name, pins in module.instances:
                if cell in self.pins:
                    continue
                if PHYSICAL.match(cell) and not pins:
                    stubs.add(cell)
                else:
                    raise CheckError(f"no model for cell {cell} (instance {name} in {module.name})")
        for cell in stubs:
            self.pins[cell] = {}
        return sorted(stubs)

    def write_stubs(self, folder):
        path = Path(folder) / "physical_cells.v"
        text = "".join(f"module {cell} ();\nendmodule\n" for cell in self.stubs)
        if not path.exists() or path.read_text() != text:
            path.write_text(text)
        return path

    def sources(self, folder):
        return [*self.models, self.write_stubs(folder), *self.netlists]

    def cell_count(self, module_name):
        return len(self.modules[module_name].instances)


# Connectivity

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


class Graph:
    """Sinks and drivers of every net bit of one module."""

    def __init__(self, design, module_name):
        module = design.modules[module_name]
        self.module = module
        self.sinks = {}
        self.drivers = {}
        self.outputs = set()
        for name, (direction, _, _) in module.ports.items():
            for bit in module.port_bits(name):
                if direction == "output":
                    self.outputs.add(bit)
                else:
                    self.drivers.setdefault(bit, []).append(("port", name, bit))
        for index, (cell, name, pins) in enumerate(module.instances):
            directions = design.pins[cell]
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f"{cell} has no pin {pin} (instance {name} in {module.name})")
                width = len(bits)
                for position, bit in enumerate(bits):
                    pin_bit = pin if width == 1 and not self.is_bus(design, cell, pin) else f"{pin}[{width - 1 - position}]"
                    entry = (index, pin_bit, bit)
                    if direction == "output":
                        self.drivers.setdefault(bit, []).append(entry)
                    else:
                        self.sinks.setdefault(bit, []).append(entry)
        for lhs, rhs in module.assigns:
            for target, source in zip(lhs, rhs):
                self.sinks.setdefault(source, []).append(("assign", target, source))
                self.drivers.setdefault(target, []).append(("assign", source, target))

    @staticmethod
    def is_bus(design, cell, pin):
        module = design.modules.get(cell)
        return module is not None and module.ports[pin][1] is not None

    def cell(self, index):
        return self.module.instances[index]

    def output_net(self, index, pin):
        bits = self.module.instances[index][2].get(pin, [])
        if len(bits) != 1:
            raise CheckError(f"{self.module.instances[index][1]}: pin {pin} is not connected")
        return bits[0]

    def reach(self, net):
        """Scan inputs, scan output ports and partition scan pins that net reaches through buffers and inverters.
        Each hit is (kind, where, inversions)."""
        hits = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                hits.append(("port", current, inversions))
            for entry in self.sinks.get(current, []):
                if entry[0] == "assign":
                    frontier.append((entry[1], inversions))
                    continue
                index, pin, _ = entry
                cell, name, _ = self.cell(index)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    hits.append(("flop", index, inversions))
                elif BUFFER.match(cell) and pin == "A":
                    frontier.append((self.output_net(index, "Y"), inversions))
                elif INVERTER.match(cell) and pin == "A":
                    frontier.append((self.output_net(index, "Y"), inversions + 1))
                elif cell == "camera_partition" and pin.startswith("scan_in["):
                    hits.append(("partition", (index, pin), inversions))
        return hits

    def root(self, net):
        """The driver of net behind any buffers, as (kind, net, inversions)."""
        inversions = 0
        for _ in range(1000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise CheckError(f"net {net} has {len(drivers)} drivers")
            entry = drivers[0]
            if entry[0] == "port":
                return "port", net, inversions
            if entry[0] == "assign":
                net = entry[1]
                continue
            index, pin, _ = entry
            cell = self.cell(index)[0]
            if BUFFER.match(cell):
                net = self.module.instances[index][2]["A"][0]
            elif INVERTER.match(cell):
                net = self.module.instances[index][2]["A"][0]
                inversions += 1
            else:
                return "cell", net, inversions
        raise CheckError(f"a loop of buffers drives {net}")


# Scan chains

class Link:
    """One flop of a chain: its name as a path from the level's top, the inversions ahead of its SI, and
    its instance in the module that holds it."""

    def __init__(self, path, inversions, side, instance=None):
        self.path = path
        self.inversions = inversions
        self.side = side
        self.instance = instance


class Chain:
    def __init__(self, index):
        self.index = index
        self.links = []
        self.tail_inversions = 0
        self.end = None
        self.partition_length = 0

    def __len__(self):
        return len(self.links)

    def inversions(self):
        return sum(link.inversions for link in self.links) + self.tail_inversions + len(self.links)


def walk(graph, start, prefix, side, chain, seen):
    """Follows one chain from net start until it leaves the module. Returns the exit hit."""
    net = start
    inversions = 0
    while True:
        hits = graph.reach(net)
        if not hits:
            raise CheckError(f"chain {chain.index} ends at net {prefix}{net} (no scan input, partition or port beyond it)")
        if len(hits) > 1:
            names = ", ".join(describe(graph, hit) for hit in hits[:4])
            raise CheckError(f"chain {chain.index} forks at net {prefix}{net} into {names}")
        kind, where, extra = hits[0]
        inversions += extra
        if kind != "flop":
            return kind, where, inversions
        name = graph.cell(where)[1]
        if (prefix, where) in seen:
            raise CheckError(f"chain {chain.index} passes flop {prefix}{name} twice")
        seen[(prefix, where)] = chain.index
        chain.links.append(Link(prefix + name, inversions, side, where))
        inversions = 0
        net = graph.output_net(where, "QN")


def describe(graph, hit):
    kind, where, _ = hit
    if kind == "flop":
        return graph.cell(where)[1]
    if kind == "partition":
        return f"{graph.cell(where[0])[1]}/{where[1]}"
    return where


def scan_flops(graph):
    return [index for index, (cell, _, _) in enumerate(graph.module.instances) if SCAN_FLOP.match(cell)]


def clock_source(graph, net):
    """Where a clock pin's clock comes from in test mode: 'phase K', 'port NAME' or 'cell NAME', with
    ' inverted' for an odd number of inversions on the way."""
    inversions = 0
    for _ in range(100):
        kind, root, extra = graph.root(net)
        inversions += extra
        suffix = " inverted" if inversions & 1 else ""
        if kind == "port":
            return f"port {root}{suffix}"
        index = graph.drivers[root][0][0]
        cell, name, pins = graph.cell(index)
        match = re.search(r"u_phase_gate(\d)", name)
        if cell.startswith("ICG") and match:
            return f"phase {match.group(1)}{suffix}"
        # A test clock mux passes B1 while test_mode is high; the layout buffers test_mode on its way
        select = pins.get("B2")
        if cell.startswith("AO22") and select and graph.root(select[0]) == ("port", "test_mode", 0):
            net = pins["B1"][0]
            continue
        return f"cell {name}{suffix}"
    raise CheckError(f"no clock source found for net {net}")


def check_clocks(chains, graph, partition_graph=None):
    """Partition flops must shift on the partition's clock, which at the top is its own phase, and top
    flops on phase 0."""
    wrong = partition_clocks(partition_graph or graph)
    if partition_graph is not None:
        phases = {}
        for index, (cell, name, pins) in enumerate(graph.module.instances):
            if cell == "camera_partition":
                phases[name] = clock_source(graph, pins["clk"][0])
        for chain in chains:
            instance = chain.entered[0]
            want = f"phase {instance[-1]}"
            if phases[instance] != want:
                wrong.append((chain.index, f"{instance} (clk)", phases[instance], want))
            for link in chain.links:
                if link.side == "top":
                    source = clock_source(graph, graph.cell(link.instance)[2]["CLK"][0])
                    if source != "phase 0":
                        wrong.append((chain.index, link.path, source, "phase 0"))
    for chain_index, path, source, want in wrong[:20]:
        print(f"clock: chain {chain_index} flop {path} shifts on {source}, not {want}")
    if wrong:
        raise CheckError(f"{len(wrong)} chain flops shift on the wrong clock (first {wrong[0][1]} on {wrong[0][2]})")


def partition_clocks(graph):
    wrong = []
    for index in scan_flops(graph):
        source = clock_source(graph, graph.cell(index)[2]["CLK"][0])
        if source != "port clk":
            wrong.append(("partition", f"camera_partition/{graph.cell(index)[1]}", source, "port clk"))
    return wrong


def trace_partition(design):
    graph = Graph(design, "camera_partition")
    chains = []
    seen = {}
    ports = design.modules["camera_partition"].port_bits("scan_in")
    for bit in reversed(ports):
        index = int(bit.split("[")[1].rstrip("]"))
        chain = Chain(index)
        kind, where, inversions = walk(graph, bit, "", "partition", chain, seen)
        if kind != "port":
            raise CheckError(f"partition chain {index} leaves through {describe(graph, (kind, where, 0))}, not a port")
        chain.tail_inversions = inversions
        chain.end = where
        chain.partition_length = len(chain)
        chains.append(chain)
    flops = scan_flops(graph)
    missing = [graph.cell(index)[1] for index in flops if ("", index) not in seen]
    if missing:
        raise CheckError(f"{len(missing)} of {len(flops)} partition scan flops are on no chain (first {missing[0]})")
    return chains, len(flops), graph


def trace_top(design):
    partition_chains, partition_flops, partition_graph = trace_partition(design)
    by_port = {chain.index: chain for chain in partition_chains}
    graph = Graph(design, "hermit_ppu")
    chains = []
    seen = {}
    for bit in reversed(design.modules["hermit_ppu"].port_bits("scan_in")):
        index = int(bit.split("[")[1].rstrip("]"))
        chain = Chain(index)
        net = bit
        inversions = 0
        entered = None
        while True:
            hits = graph.reach(net)
            if len(hits) != 1:
                if not hits:
                    raise CheckError(f"chain {index} ends at top net {net}")
                raise CheckError(f"chain {index} forks at top net {net} into {', '.join(describe(graph, h) for h in hits[:4])}")
            kind, where, extra = hits[0]
            inversions += extra
            if kind == "partition":
                if entered is not None or chain.links:
                    raise CheckError(f"chain {index} enters a partition after {len(chain)} flops (the partition must come first)")
                instance, pin = where
                instance_name = graph.cell(instance)[1]
                partition_index = int(pin.split("[")[1].rstrip("]"))
                entered = (instance_name, partition_index)
                inner = by_port[partition_index]
                for position, link in enumerate(inner.links):
                    chain.links.append(Link(f"{instance_name}/{link.path}", link.inversions + (inversions if position == 0 else 0), "partition"))
                chain.partition_length = len(inner)
                inversions = inner.tail_inversions
                out_bits = graph.cell(instance)[2]["scan_out"]
                out_index = int(inner.end.split("[")[1].rstrip("]"))
                net = out_bits[len(out_bits) - 1 - out_index]
                continue
            if kind == "port":
                chain.tail_inversions = inversions
                chain.end = where
                break
            if (("top", where)) in seen:
                raise CheckError(f"chain {index} passes flop {graph.cell(where)[1]} twice")
            seen[("top", where)] = index
            chain.links.append(Link(graph.cell(where)[1], inversions, "top", where))
            inversions = 0
            net = graph.output_net(where, "QN")
        chain.entered = entered
        chains.append(chain)
    flops = scan_flops(graph)
    missing = [graph.cell(index)[1] for index in flops if ("top", index) not in seen]
    if missing:
        raise CheckError(f"{len(missing)} of {len(flops)} top scan flops are on no chain (first {missing[0]})")
    uses = {}
    for chain in chains:
        if chain.entered is None:
            raise CheckError(f"chain {chain.index} passes through no partition")
        uses.setdefault(chain.entered, []).append(chain.index)
    twice = [key for key, users in uses.items() if len(users) > 1]
    if twice:
        raise CheckError(f"partition chain {twice[0][0]}/{twice[0][1]} is entered by chains {uses[twice[0]]}")
    instances = sum(1 for cell, _, _ in graph.module.instances if cell == "camera_partition")
    return chains, len(flops), partition_flops * instances, graph, partition_graph


def trace(design):
    """Every chain of the level, checked to cover each scan flop once and to shift on the right phase.
    Returns the chains and the scan flop count."""
    if design.level == "camera_partition":
        chains, flops, graph = trace_partition(design)
        check_clocks(chains, graph)
        return sorted(chains, key=lambda c: c.index), flops
    chains, top_flops, partition_flops, graph, partition_graph = trace_top(design)
    check_clocks(chains, graph, partition_graph)
    return sorted(chains, key=lambda c: c.index), top_flops + partition_flops


def shift_model(chains, stimulus, state=None):
    """Zero-delay model of the chains: stimulus[r][c] is the bit on scan_in[c] in shift r. Returns the bit
    seen on scan_out[c] before each shift, and the state after the last. State holds each flop's QN."""
    if state is None:
        state = [[None] * len(chain) for chain in chains]
    observed = []
    for bits in stimulus:
        row = []
        for number, chain in enumerate(chains):
            flops = state[number]
            last = flops[-1] if flops else None
            row.append(None if last is None else last ^ (chain.tail_inversions & 1))
            for position in range(len(flops) - 1, -1, -1):
                source = bits[number] if position == 0 else flops[position - 1]
                flops[position] = None if source is None else 1 - (source ^ (chain.links[position].inversions & 1))
        observed.append(row)
    return observed, state


def load_pattern(chain, wanted):
    """The scan_in bits, first to last, that leave wanted[i] (QN of flop i) after len(chain) shifts."""
    length = len(chain)
    bits = [0] * length
    for position in range(length):
        value = wanted[position]
        # Walk back from flop position to scan_in: each flop and each inverter flips the bit
        for back in range(position, -1, -1):
            value = 1 - (value ^ (chain.links[back].inversions & 1))
        bits[length - 1 - position] = value
    return bits


# Simulators

def run(command, timeout, cwd=ROOT, log=None, env=None):
    """Runs a tool; a non-zero exit or a time-out stops the check."""
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout,
                                env={**os.environ, "TMPDIR": "/tmp", **(env or {})})
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    if log is not None:
        Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-12:]
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}: " + " | ".join(tail))
    return result.stdout, time.monotonic() - started


def verilator_build(folder, top, sources, defines=(), timeout=3600):
    """Builds a two-state simulation with Verilator (at most four jobs), returning the executable."""
    folder = Path(folder)
    objects = folder / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", top, "-Mdir", str(objects),
               "-O1", "--x-assign", "0", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "--no-assert", "-o", top]
    command += [f"+define+{define}" for define in defines]
    command += [f"-I{HERE}", f"-I{folder}"] + [str(source) for source in sources]
    # The generated C++ is compiled without optimization: that halves the build, and the runs are short
    command[1:1] = ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    _, seconds = run(command, timeout=timeout, log=folder / "verilator.log",
                     env={"MAKEFLAGS": "-j4", "OBJCACHE": ""})
    return objects / top, seconds


def icarus_build(folder, top, sources, defines=(), timeout=1800):
    folder = Path(folder)
    target = folder / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(target), "-s", top, f"-I{HERE}", f"-I{folder}"]
    command += [f"-D{define}" for define in defines]
    command += [str(source) for source in sources]
    _, seconds = run(command, timeout=timeout, log=folder / "iverilog.log")
    return target, seconds


def report_chains(chains, flops, level):
    lengths = [len(chain) for chain in chains]
    print(f"{level}: {len(chains)} chains, {sum(lengths)} scan flops on them, {flops} in the netlist")
    print(f"{level}: chain length {min(lengths)} to {max(lengths)} flops, spread "
          f"{100.0 * (max(lengths) - min(lengths)) / max(lengths):.1f}%")
    if level == "hermit_ppu":
        inner = [chain.partition_length for chain in chains]
        print(f"{level}: {min(inner)} to {max(inner)} partition flops and "
              f"{min(lengths[i] - inner[i] for i in range(len(chains)))} to "
              f"{max(lengths[i] - inner[i] for i in range(len(chains)))} top flops a chain")
    inverted = sum(1 for chain in chains if chain.inversions() & 1)
    print(f"{level}: {inverted} chains invert their data, {len(chains) - inverted} do not")


# Bench inputs

def sv_name(net):
    """A net of the level's top as a hierarchical reference from the bench."""
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def clock_probes(design):
    """Phase clock and gate enable nets of the four clock gates, and the scan enable net behind its buffers."""
    graph = Graph(design, "hermit_ppu")
    gates = {}
    for index, (cell, name, pins) in enumerate(graph.module.instances):
        match = re.search(r"u_phase_gate(\d)", name)
        if cell.startswith("ICG") and match:
            gates[int(match.group(1))] = (pins["ENA"][0], pins["GCLK"][0])
    if sorted(gates) != [0, 1, 2, 3]:
        raise CheckError(f"found clock gates {sorted(gates)} of the clock controller, not 0 to 3")
    roots = set()
    for index, (cell, name, pins) in enumerate(graph.module.instances):
        if SCAN_FLOP.match(cell):
            roots.add(graph.root(pins["SE"][0]))
        elif cell == "camera_partition":
            roots.add(graph.root(pins["scan_en"][0]))
    if len(roots) != 1:
        raise CheckError(f"the scan enable pins have {len(roots)} different drivers")
    kind, root, inversions = roots.pop()
    if kind != "cell":
        raise CheckError(f"the scan enable pins are driven from port {root}, not from the clock controller")
    return gates, root, inversions & 1


def write_probes(path, gates, enable_net, inversions):
    lines = ["wire [3:0] phase_clock;"]
    for k in range(4):
        lines.append(f"assign phase_clock[{k}] = {sv_name(gates[k][1])};")
    lines.append(f"wire scan_enable_net = {sv_name(enable_net)} ^ 1'b{inversions};")
    for task, action in (("close_gates", "force {} = 1'b0;"), ("open_gates", "force {} = 1'b1;"), ("release_gates", "release {};")):
        lines.append(f"task automatic {task}();")
        lines += ["  " + action.format(sv_name(gates[k][0])) for k in range(4)]
        lines.append("endtask")
    text = "\n".join(lines) + "\n"
    if not Path(path).exists() or Path(path).read_text() != text:
        Path(path).write_text(text)


def write_program(path, rows, chains):
    """rows: (flags, bits) with bits[c] the scan_in bit of chain c, for one round each."""
    if len(rows) > ROUNDS:
        raise CheckError(f"{len(rows)} rounds are more than the bench holds ({ROUNDS})")
    with open(path, "w") as handle:
        for flags, bits in rows:
            value = flags << chains
            for chain, bit in enumerate(bits):
                value |= (bit & 1) << chain
            handle.write(f"{value:0{(chains + 8 + 3) // 4}x}\n")


class Round:
    def __init__(self, slots, enable, out):
        self.slots = slots
        self.enable = enable
        self.out = out

    def kind(self, groups=4):
        if self.slots == (1, 2, 4, 8)[:groups] + (0,) * (4 - groups) and self.enable == "1":
            return "shift"
        if self.slots == (1, 1, 1, 1) and self.enable == "0":
            return "capture"
        if self.slots == (0, 0, 0, 0):
            return "closed"
        return f"slots {''.join(f'{s:x}' for s in self.slots)} enable {self.enable}"


def read_rounds(text, chains):
    """The rounds that a scan bench printed, each with the scan_out bits of chain 0 up (None for X)."""
    if "ERROR" in text:
        raise CheckError(next(line for line in text.splitlines() if "ERROR" in line).strip())
    if "DONE" not in text:
        raise CheckError("the bench stopped before its last round")
    rounds = []
    for line in text.splitlines():
        if not line.startswith("R "):
            continue
        _, number, slots, enable, out = line.split()
        if int(number) != len(rounds):
            raise CheckError(f"round {number} printed out of order")
        if len(out) != chains:
            raise CheckError(f"round {number} shows {len(out)} scan_out bits, not {chains}")
        bits = [None if digit in "xXzZ" else int(digit) for digit in reversed(out)]
        rounds.append(Round(tuple(int(s, 16) for s in slots), enable, bits))
    return rounds


ROUNDS = 2048


def build_simulation(design, bench, folder, simulator, probes=None):
    """Builds the scan bench for one netlist, or reuses the build when nothing that it reads has changed."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    if probes is not None:
        write_probes(folder / "probes.svh", *probes)
    sources = design.sources(folder) + [HERE / bench]
    top = Path(bench).stem
    inputs = sources + ([folder / "probes.svh"] if probes is not None else [])
    stamp = "\n".join([simulator, str(ROUNDS)] + [f"{p.resolve()} {p.stat().st_mtime_ns} {p.stat().st_size}" for p in inputs])
    stamp_file = folder / "build.stamp"
    executable = folder / "obj" / top if simulator == "verilator" else folder / f"{top}.vvp"
    if stamp_file.exists() and stamp_file.read_text() == stamp and executable.exists():
        return simulator, executable, 0.0
    stamp_file.unlink(missing_ok=True)
    if simulator == "verilator":
        built = verilator_build(folder, top, sources, [f"ROUNDS={ROUNDS}"])
    else:
        built = icarus_build(folder, top, sources, [f"ROUNDS={ROUNDS}"])
    stamp_file.write_text(stamp)
    return (simulator,) + built


def simulate(build, plusargs, log, timeout=1800):
    kind, executable, _ = build
    if kind == "verilator":
        command = [str(executable), *plusargs, "+verilator+rand+reset+2", "+verilator+seed+7"]
    else:
        command = ["vvp", "-n", str(executable), *plusargs]
    output, seconds = run(command, timeout=timeout, log=log)
    return output, seconds
