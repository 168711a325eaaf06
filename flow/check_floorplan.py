# Floorplan and scan targets of a placed camera_partition (openroad -exit -no_init -python flow/check_floorplan.py DB)
import os
import re
import sys
from pathlib import Path

import odb

FLOW = Path(__file__).resolve().parent

# The specification's targets
UTILIZATION_RANGE = (0.48, 0.56)
ASPECT_RANGE = (1.4, 1.6)
KEEP_OUT_UM = 1.0
TOP_LAYER = "M6"
MAX_CHAIN_FLOPS = 250
CHAIN_BALANCE = 0.05

# Partition memories
BANK_MASTER = "fakeram_256x64"
BANK_COUNT = 8
BANK_ORIENTATIONS = ("R0", "MY")
POSE_MASTER = "fakeram7_128x64"
POSE_COUNT = 3

# Pin groups and channels as the floorplan document places them. Rows under 14 um beside a memory
# get no tap cells, so a narrower channel in front of memory pins cannot hold their logic.
NORTH_GROUPS = ("feat_",)
NORTH_FROM = 0.75
SOUTH_GROUPS = ("point_", "ret_", "pose_", "cfg_", "mbist_", "scan_")
SOUTH_TO = 0.55
MIN_CHANNEL_UM = 14.0

def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
        lef = Path(platform) / "lef"
        odb.read_lef(db, str(lef / "asap7_tech_1x_201209.lef"))
        for vt in ("R", "L", "SL"):
            odb.read_lef(db, str(lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        for macro in ("fakeram_256x64", "fakeram7_128x64", "fakeram_256x128", "fakeram7_64x256"):
            odb.read_lef(db, str(lef / f"{macro}.lef"))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db


def percent(value):
    return f"{100 * value:.1f}%"


class Floorplan:
    def __init__(self, db):
        self.db = db
        self.block = db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.traced = None

    def um(self, value):
        return value / self.dbu

    # Utilization and outline

    def utilization(self):
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in self.insts) / self.dbu ** 2
        core_area = self.core.dx() * self.core.dy() / self.dbu ** 2
        value = area / core_area
        low, high = UTILIZATION_RANGE
        figure = (f"{percent(value)} of the core ({area:.0f} of {core_area:.0f} um2), "
                  f"accepted {percent(low)} to {percent(high)}")
        return figure, low <= value <= high

    def aspect_ratio(self):
        value = self.core.dy() / self.core.dx()
        low, high = ASPECT_RANGE
        figure = (f"core {self.um(self.core.dx()):.2f} x {self.um(self.core.dy()):.2f} um, height over width {value:.3f}, "
                  f"accepted {low} to {high}")
        return figure, low <= value <= high

    # Macros

    def macros_in_core(self):
        counts = {}
        outside = []
        for inst in self.macros:
            name = inst.getMaster().getName()
            counts[name] = counts.get(name, 0) + 1
            box = inst.getBBox()
            if (box.xMin() < self.core.xMin() or box.yMin() < self.core.yMin()
                    or box.xMax() > self.core.xMax() or box.yMax() > self.core.yMax()):
                outside.append(inst.getName())
        expected = {BANK_MASTER: BANK_COUNT, POSE_MASTER: POSE_COUNT}
        listed = ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "no macros"
        figure = f"{listed}, {len(outside)} outside the core"
        if outside:
            figure += f" ({outside[0]})"
        return figure, counts == expected and not outside

    def keep_outs(self):
        cells = []
        for inst in self.insts:
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst))
        closest = None
        for macro in self.macros:
            box = macro.getBBox()
            for x0, y0, x1, y1, inst in cells:
                gap = max(box.xMin() - x1, x0 - box.xMax(), box.yMin() - y1, y0 - box.yMax())
                if closest is None or gap < closest[0]:
                    closest = (gap, inst, macro)
        if closest is None:
            return "no macro and standard cell pair", False
        gap, inst, macro = closest
        if gap < 0:
            figure = f"{inst.getName()} overlaps {macro.getName()}, at least {KEEP_OUT_UM} um apart"
        else:
            figure = (f"closest standard cell {self.um(gap):.3f} um from a macro "
                      f"({inst.getName()} at {macro.getName()}), at least {KEEP_OUT_UM} um")
        return figure, gap >= round(KEEP_OUT_UM * self.dbu)

    def pin_side(self, inst):
        boxes = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() in ("SIGNAL", "CLOCK")]
        box = inst.getBBox()
        x0 = min(pin.xMin() for pin in boxes)
        y0 = min(pin.yMin() for pin in boxes)
        x1 = max(pin.xMax() for pin in boxes)
        y1 = max(pin.yMax() for pin in boxes)
        if y1 - y0 >= x1 - x0:
            return "west" if x0 - box.xMin() <= box.xMax() - x1 else "east"
        return "south" if y0 - box.yMin() <= box.yMax() - y1 else "north"

    def channel(self, inst, side):
        # Free core in front of the pin edge, up to the core boundary or the next macro across the pins
        box = inst.getBBox()
        if side == "west":
            room = box.xMin() - self.core.xMin()
        elif side == "east":
            room = self.core.xMax() - box.xMax()
        elif side == "south":
            room = box.yMin() - self.core.yMin()
        else:
            room = self.core.yMax() - box.yMax()
        for other in self.macros:
            if other is inst:
                continue
            facing = other.getBBox()
            across_x = facing.yMin() < box.yMax() and facing.yMax() > box.yMin()
            across_y = facing.xMin() < box.xMax() and facing.xMax() > box.xMin()
            if side == "west" and across_x and facing.xMax() <= box.xMin():
                room = min(room, box.xMin() - facing.xMax())
            elif side == "east" and across_x and facing.xMin() >= box.xMax():
                room = min(room, facing.xMin() - box.xMax())
            elif side == "south" and across_y and facing.yMax() <= box.yMin():
                room = min(room, box.yMin() - facing.yMax())
            elif side == "north" and across_y and facing.yMin() >= box.yMax():
                room = min(room, facing.yMin() - box.yMax())
        return room

    def bank_macros(self):
        banks = [inst for inst in self.macros if inst.getMaster().getName() == BANK_MASTER]
        if not banks:
            return f"no {BANK_MASTER}", False
        wrong = [inst for inst in banks if inst.getOrient() not in BANK_ORIENTATIONS]
        narrowest = min(banks, key=lambda inst: self.channel(inst, self.pin_side(inst)))
        room = self.channel(narrowest, self.pin_side(narrowest))
        orientations = "/".join(BANK_ORIENTATIONS)
        figure = f"{len(banks)} banks, {len(wrong)} not in {orientations}"
        if wrong:
            figure += f" ({wrong[0].getName()} {wrong[0].getOrient()})"
        figure += (f", narrowest channel before the pins {self.um(room):.2f} um ({narrowest.getName()} facing "
                   f"{self.pin_side(narrowest)}), at least {MIN_CHANNEL_UM} um")
        return figure, not wrong and room >= round(MIN_CHANNEL_UM * self.dbu)

    def pose_macros(self):
        poses = [inst for inst in self.macros if inst.getMaster().getName() == POSE_MASTER]
        if not poses:
            return f"no {POSE_MASTER}", False
        wrong = [inst for inst in poses if self.pin_side(inst) != "east"]
        narrowest = min(poses, key=lambda inst: self.channel(inst, self.pin_side(inst)))
        room = self.channel(narrowest, self.pin_side(narrowest))
        figure = f"{len(poses)} pose memories, {len(wrong)} with pins not facing east"
        if wrong:
            figure += f" ({wrong[0].getName()} facing {self.pin_side(wrong[0])})"
        figure += f", narrowest channel before the pins {self.um(room):.2f} um"
        return figure, not wrong and room >= round(MIN_CHANNEL_UM * self.dbu)

    # Pins

    def signal_pins(self):
        pins = []
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins.append((bterm, list(bterm.getBPins())))
        return pins

    def pin_edge(self):
        pins = self.signal_pins()
        off_edge = []
        for bterm, bpins in pins:
            boxes = [box for bpin in bpins for box in bpin.getBoxes()]
            if not boxes or any(box.xMax() != self.die.xMax() for box in boxes):
                off_edge.append(bterm.getName())
        figure = f"{len(pins)} signal pins, {len(off_edge)} off the east edge"
        if off_edge:
            figure += f" ({', '.join(off_edge[:3])})"
        return figure, bool(pins) and not off_edge

    def pin_order(self):
        north = []
        south = []
        for bterm, bpins in self.signal_pins():
            name = bterm.getName()
            heights = [(box.yMin() + box.yMax()) / 2 - self.die.yMin() for bpin in bpins for box in bpin.getBoxes()]
            if name.startswith(NORTH_GROUPS):
                north.extend(heights)
            elif name.startswith(SOUTH_GROUPS):
                south.extend(heights)
        if not north or not south:
            return f"{len(north)} feature pins and {len(south)} other bus pins placed", False
        edge = self.die.dy()
        figure = (f"feature pins at {percent(min(north) / edge)} to {percent(max(north) / edge)} of the edge "
                  f"(from {percent(NORTH_FROM)}), point_, ret_, pose_, cfg_, mbist_ and scan_ at "
                  f"{percent(min(south) / edge)} to {percent(max(south) / edge)} (up to {percent(SOUTH_TO)})")
        return figure, min(north) >= NORTH_FROM * edge and max(south) <= SOUTH_TO * edge

    # Layers

    def routing_layers(self):
        level = self.block.getName()
        tech = self.db.getTech()
        limit = tech.findLayer(TOP_LAYER).getRoutingLevel()
        top = {}

        place = command_lines(FLOW / "place.tcl", "set_routing_layers")
        for line in place:
            line = evaluate_level(line, level)
            for option, _, last in re.findall(r"-(signal|clock)\s+(M\d+)-(M\d+)", line):
                top[option] = last
        for option in ("signal", "clock"):
            if option not in top:
                return f"no -{option} range in set_routing_layers of flow/place.tcl", False

        grid = command_lines(FLOW / "pdn_partition.tcl", "add_pdn_stripe", "add_pdn_connect", "define_pdn_grid")
        grid_layers = {name for line in grid for name in re.findall(r"\bM\d+\b", line)}
        if not grid_layers:
            return "no grid layers in flow/pdn_partition.tcl", False
        top["grid"] = max(grid_layers, key=lambda name: tech.findLayer(name).getRoutingLevel())

        # What the database already holds: supply wires and their vias, and the pins
        placed = 0
        for net in self.block.getNets():
            if not net.isSpecial():
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        placed = max(placed, via.getTopLayer().getRoutingLevel())
                    else:
                        placed = max(placed, box.getTechLayer().getRoutingLevel())
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    placed = max(placed, box.getTechLayer().getRoutingLevel())
        top["database"] = f"M{placed}"

        figure = (f"signal up to {top['signal']}, clock up to {top['clock']}, grid up to {top['grid']}, "
                  f"database up to {top['database']}, at most {TOP_LAYER}")
        passed = all(tech.findLayer(name) is not None and tech.findLayer(name).getRoutingLevel() <= limit
                     for name in top.values())
        return figure, passed

    # Scan chains

    def trace_chains(self):
        if self.traced is None:
            self.traced = self.follow_chains()
        return self.traced

    def follow_chains(self):
        chains = {}
        faults = []
        seen = set()
        outputs = sorted((bterm for bterm in self.block.getBTerms() if bterm.getName().startswith("scan_out[")),
                         key=bus_index)
        for port in outputs:
            index = bus_index(port)
            flops = []
            net = port.getNet()
            pin = port.getName()
            while True:
                if net is None:
                    faults.append(f"chain {index} is open at {pin}")
                    break
                sources = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
                if sources:
                    if sources[0].getName() != f"scan_in[{index}]":
                        faults.append(f"chain {index} starts at {sources[0].getName()}")
                    break
                drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
                if len(drivers) != 1:
                    faults.append(f"chain {index} reaches net {net.getName()} with {len(drivers)} drivers")
                    break
                inst = drivers[0].getInst()
                master = inst.getMaster().getName()
                if master.startswith("SDFH"):
                    if inst.getId() in seen:
                        faults.append(f"chain {index} meets {inst.getName()} a second time")
                        break
                    seen.add(inst.getId())
                    flops.append(inst)
                    net = inst.findITerm("SI").getNet()
                    pin = f"{inst.getName()}/SI"
                    continue
                inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
                if len(inputs) != 1:
                    faults.append(f"chain {index} passes through {inst.getName()} ({master})")
                    break
                net = inputs[0].getNet()
                pin = f"{inst.getName()}/{inputs[0].getMTerm().getName()}"
            chains[index] = flops
        return chains, faults, seen

    def scan_chains(self):
        chains, faults, seen = self.trace_chains()
        scan_flops = [inst for inst in self.insts if inst.getMaster().getName().startswith("SDFH")]
        plain_flops = [inst for inst in self.insts if re.match(r"(ASYNC_)?DFF", inst.getMaster().getName())]
        inputs = [bterm for bterm in self.block.getBTerms() if bterm.getName().startswith("scan_in[")]
        off_chain = len(scan_flops) - len(seen)
        figure = (f"{len(chains)} chains for {len(inputs)} scan inputs, {len(seen)} of {len(scan_flops)} scan flops "
                  f"on them, {len(plain_flops)} plain flops")
        if faults:
            figure += f", {len(faults)} broken ({faults[0]})"
        passed = bool(chains) and len(chains) == len(inputs) and not faults and off_chain == 0 and not plain_flops
        return figure, passed

    def chain_length(self):
        chains, faults, seen = self.trace_chains()
        if not chains:
            return "no chains", False
        longest = max(chains, key=lambda index: len(chains[index]))
        figure = f"longest chain {len(chains[longest])} flops (chain {longest}), at most {MAX_CHAIN_FLOPS}"
        return figure, len(chains[longest]) <= MAX_CHAIN_FLOPS

    def chain_balance(self):
        chains, faults, seen = self.trace_chains()
        lengths = [len(flops) for flops in chains.values()]
        if not lengths or min(lengths) == 0:
            return f"{len(lengths)} chains, shortest empty", False
        spread = (max(lengths) - min(lengths)) / min(lengths)
        figure = f"chains of {min(lengths)} to {max(lengths)} flops, {percent(spread)} apart, at most {percent(CHAIN_BALANCE)}"
        return figure, spread <= CHAIN_BALANCE


def command_lines(path, *commands):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip().startswith(commands)]


def evaluate_level(line, level):
    # The flow picks layers by level with [expr {$level eq "NAME" ? "A" : "B"}]
    line = line.replace("${level}", level).replace("$level", level)
    choice = re.compile(r'\[expr\s*\{\s*"?([\w.]+)"?\s+(eq|ne)\s+"?([\w.]+)"?\s*\?\s*"?(\w+)"?\s*:\s*"?(\w+)"?\s*\}\]')

    def pick(match):
        left, operator, right, if_true, if_false = match.groups()
        return if_true if (left == right) == (operator == "eq") else if_false

    return choice.sub(pick, line)


def bus_index(bterm):
    return int(re.search(r"\[(\d+)\]", bterm.getName()).group(1))


CHECKS = (
    ("utilization", Floorplan.utilization),
    ("aspect ratio", Floorplan.aspect_ratio),
    ("macros in core", Floorplan.macros_in_core),
    ("keep-outs", Floorplan.keep_outs),
    ("bank macros", Floorplan.bank_macros),
    ("pose macros", Floorplan.pose_macros),
    ("pin edge", Floorplan.pin_edge),
    ("pin order", Floorplan.pin_order),
    ("routing layers", Floorplan.routing_layers),
    ("scan chains", Floorplan.scan_chains),
    ("chain length", Floorplan.chain_length),
    ("chain balance", Floorplan.chain_balance),
)


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -exit -no_init -python flow/check_floorplan.py DATABASE.odb|DESIGN.def")
        return 2
    floorplan = Floorplan(load(sys.argv[1]))
    passed = 0
    failed = 0
    for name, check in CHECKS:
        try:
            figure, ok = check(floorplan)
        except Exception as error:
            figure, ok = f"could not run ({type(error).__name__}: {error})", False
        print(f"{'PASS' if ok else 'FAIL'}  {name:<15} {figure}")
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
