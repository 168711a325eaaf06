# Scan, hold-buffer, threshold-voltage and floorplan targets of one level's database
# (openroad -exit -no_init -python flow/checks/physical.py DATABASE [options])
import argparse
import re
import sys
from pathlib import Path

import odb

FLOW = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(FLOW))
import check_floorplan  # noqa: E402

PARTITION = "camera_partition"
TOP = "hermit_ppu"

# The specification's targets
MAX_CHAIN_FLOPS = check_floorplan.MAX_CHAIN_FLOPS
CHAIN_BALANCE = check_floorplan.CHAIN_BALANCE
HOLD_SHARE = {PARTITION: 0.08, TOP: 0.10}
SLVT_SHARE = 0.25
MAX_CHANNEL_UM = 12.0
RESERVED_LAYER = "M7"
RESERVED_SHARE = 1 / 3

# Repair names each hold buffer holdN. The kit's delay cells (HBNxp67) count as hold buffers
# wherever they appear, since nothing else in the flow uses them.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^HB\d+xp\d+_ASAP7")
SLVT_MASTER = re.compile(r"_ASAP7_75t_SL$")
# Fill, decap and taps are not logic, so they count in no share
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}

# Registers that the floorplan document keeps off the top's chains. Asynchronously reset flops
# (the kit has no scan flop with a set or reset) are plain as a class; every other plain register
# must be named here.
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
ASYNCHRONOUS_PINS = ("SETN", "RESETN")
PLAIN_AT_TOP = (
    ("clock controller", re.compile(r"^u_clock_control\.|^scan_phase\$")),
    ("partition reset pipes", re.compile(r"^g_partition_reset")),
    ("synchronizer first stages", re.compile(r"\.first_stage")),
)


def percent(value):
    return f"{100 * value:.2f}%"


def load(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database {path}")
    return check_floorplan.load(str(path))


class Level:
    def __init__(self, db):
        self.db = db
        self.block = db.getChip().getBlock()
        self.name = self.block.getName()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.insts = list(self.block.getInsts())
        self.traced = None

    def um(self, value):
        return value / self.dbu

    def area(self, inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / self.dbu ** 2

    def standard_cells(self):
        cells = []
        for inst in self.insts:
            kind = inst.getMaster().getType()
            if kind.startswith("CORE") and kind not in PHYSICAL_ONLY:
                cells.append(inst)
        return cells

    def partitions(self):
        return sorted((inst for inst in self.insts if inst.getMaster().getName() == PARTITION),
                      key=lambda inst: inst.getName())


# Hold buffers and threshold voltage

def hold_buffers(level, options):
    cells = level.standard_cells()
    if not cells:
        return "no standard cells", False
    limit = HOLD_SHARE[level.name]
    total = sum(level.area(inst) for inst in cells)
    hold = [inst for inst in cells
            if HOLD_NAME.match(inst.getName()) or DELAY_MASTER.match(inst.getMaster().getName())]
    hold_area = sum(level.area(inst) for inst in hold)
    share = hold_area / total
    figure = (f"{len(hold)} hold buffers and delay cells, {hold_area:.1f} of {total:.1f} um2 of standard cells "
              f"({percent(share)}), at most {percent(limit)}")
    return figure, share <= limit


def slvt_share(level, options):
    cells = level.standard_cells()
    if not cells:
        return "no standard cells", False
    slvt = [inst for inst in cells if SLVT_MASTER.search(inst.getMaster().getName())]
    share = len(slvt) / len(cells)
    area_share = sum(level.area(inst) for inst in slvt) / sum(level.area(inst) for inst in cells)
    figure = (f"{len(slvt)} of {len(cells)} standard cells in SLVT ({percent(share)}, "
              f"{percent(area_share)} of their area), at most {percent(SLVT_SHARE)}")
    return figure, share <= SLVT_SHARE


# Plain registers at the top

def asynchronously_reset(inst):
    for name in ASYNCHRONOUS_PINS:
        iterm = inst.findITerm(name)
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            continue
        driver = driver_of(net)
        if net.getBTerms() or driver is None or not driver.getInst().getMaster().getName().startswith("TIE"):
            return True
    return False


def plain_flops(level, options):
    counts = {"asynchronously reset": 0}
    counts.update((group, 0) for group, _ in PLAIN_AT_TOP)
    unlisted = []
    for inst in level.insts:
        master = inst.getMaster().getName()
        if not REGISTER.match(master) or SCAN_FLOP.match(master):
            continue
        if asynchronously_reset(inst):
            counts["asynchronously reset"] += 1
            continue
        group = next((group for group, pattern in PLAIN_AT_TOP if pattern.search(inst.getName())), None)
        if group is None:
            unlisted.append(inst.getName())
        else:
            counts[group] += 1
    listed = ", ".join(f"{count} {group}" for group, count in counts.items())
    figure = f"{sum(counts.values()) + len(unlisted)} plain registers: {listed}, {len(unlisted)} others"
    if unlisted:
        figure += f" (first {sorted(unlisted)[0]})"
    return figure, not unlisted


# Partition outline, read from the floorplan database

def floorplan_figure(options, check):
    path = options.floorplan or str(Path(options.database).with_name("2_floorplan.odb"))
    floorplan = check_floorplan.Floorplan(load(path))
    figure, passed = check(floorplan)
    return f"{figure} ({Path(path).name})", passed


def utilization(level, options):
    return floorplan_figure(options, check_floorplan.Floorplan.utilization)


def aspect_ratio(level, options):
    return floorplan_figure(options, check_floorplan.Floorplan.aspect_ratio)


# Whole scan chains at the top

def partition_chains(options):
    path = options.partition
    if not path:
        raise ValueError("the partition's database is needed for its part of each chain (--partition)")
    chains, faults, _ = check_floorplan.Floorplan(load(path)).trace_chains()
    if faults:
        raise ValueError(f"partition chains in {path} are broken: {faults[0]}")
    return {index: len(flops) for index, flops in chains.items()}


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def trace_top_chain(level, port, chains_per_partition, on_chains):
    # From scan_out[i] back to scan_in[i]: a top segment first, then chain j of partition k,
    # where i = k * chains_per_partition + j. Buffers and inverters are passed through.
    index = check_floorplan.bus_index(port)
    camera, chain = divmod(index, chains_per_partition)
    expected = f"u_camera{camera}"
    top_flops = 0
    partition = None
    net = port.getNet()
    where = port.getName()
    seen = set()
    while True:
        if net is None:
            return None, f"chain {index} is open at {where}"
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            if inputs[0].getName() != f"scan_in[{index}]":
                return None, f"chain {index} starts at {inputs[0].getName()}"
            if partition is None:
                return None, f"chain {index} does not pass through {expected}"
            return (top_flops, partition), None
        driver = driver_of(net)
        if driver is None:
            return None, f"chain {index} reaches net {net.getName()} without a single driver"
        inst = driver.getInst()
        if inst.getId() in seen:
            return None, f"chain {index} meets {inst.getName()} twice"
        seen.add(inst.getId())
        master = inst.getMaster()
        if master.getName().startswith("SDFH"):
            if partition is not None:
                return None, f"chain {index} has top flop {inst.getName()} ahead of {expected}"
            top_flops += 1
            on_chains.add(inst.getId())
            net = inst.findITerm("SI").getNet()
            where = f"{inst.getName()}/SI"
            continue
        if master.getName() == PARTITION:
            pin = driver.getMTerm().getName()
            if inst.getName() != expected or pin != f"scan_out[{chain}]":
                return None, f"chain {index} leaves {inst.getName()}/{pin}, not {expected}/scan_out[{chain}]"
            partition = chain
            net = inst.findITerm(f"scan_in[{chain}]").getNet()
            where = f"{inst.getName()}/scan_in[{chain}]"
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None, f"chain {index} passes through {inst.getName()} ({master.getName()})"
        net = inputs[0].getNet()
        where = f"{inst.getName()}/{inputs[0].getMTerm().getName()}"


def top_chains(level, options):
    if level.traced is None:
        inside = partition_chains(options)
        outputs = sorted((bterm for bterm in level.block.getBTerms() if bterm.getName().startswith("scan_out[")),
                         key=check_floorplan.bus_index)
        partitions = level.partitions()
        if not outputs or not partitions or len(outputs) % len(partitions):
            raise ValueError(f"{len(outputs)} scan outputs for {len(partitions)} partitions")
        per_partition = len(outputs) // len(partitions)
        if per_partition != len(inside):
            raise ValueError(f"the partition database has {len(inside)} chains, the top expects {per_partition}")
        lengths = {}
        faults = []
        on_chains = set()
        for port in outputs:
            result, fault = trace_top_chain(level, port, per_partition, on_chains)
            if fault:
                faults.append(fault)
                continue
            top_flops, chain = result
            lengths[check_floorplan.bus_index(port)] = (inside[chain], top_flops)
        level.traced = (lengths, faults, len(outputs), on_chains)
    return level.traced


def scan_chains(level, options):
    lengths, faults, count, on_chains = top_chains(level, options)
    scan_flops = [inst for inst in level.insts if SCAN_FLOP.match(inst.getMaster().getName())]
    off_chains = sum(1 for inst in scan_flops if inst.getId() not in on_chains)
    figure = (f"{count} chains, {len(lengths)} run from scan_in through their partition and a top segment to scan_out, "
              f"{off_chains} of {len(scan_flops)} top scan flops on none")
    if faults:
        figure += f", {len(faults)} do not ({faults[0]})"
    return figure, not faults and len(lengths) == count and off_chains == 0


def chain_length(level, options):
    lengths, faults, count, _ = top_chains(level, options)
    if not lengths:
        return "no whole chain", False
    whole = {index: inside + top for index, (inside, top) in lengths.items()}
    longest = max(whole, key=whole.get)
    inside, top = lengths[longest]
    figure = (f"longest chain {whole[longest]} flops (chain {longest}: {inside} in the partition, {top} at the top), "
              f"at most {MAX_CHAIN_FLOPS}")
    if faults:
        figure += f"; {len(faults)} chains could not be traced"
    return figure, whole[longest] <= MAX_CHAIN_FLOPS and not faults


def chain_balance(level, options):
    lengths, faults, count, _ = top_chains(level, options)
    whole = [inside + top for inside, top in lengths.values()]
    if not whole or min(whole) == 0:
        return "no whole chain", False
    spread = (max(whole) - min(whole)) / min(whole)
    inside = [value for value, _ in lengths.values()]
    top = [value for _, value in lengths.values()]
    figure = (f"chains of {min(whole)} to {max(whole)} flops ({min(inside)} to {max(inside)} in the partitions, "
              f"{min(top)} to {max(top)} at the top), {percent(spread)} apart, at most {percent(CHAIN_BALANCE)}")
    if faults:
        figure += f"; {len(faults)} chains could not be traced"
    return figure, spread <= CHAIN_BALANCE and not faults


# Channels between the partitions, the spine and the die edge

def channels(level, options):
    partitions = level.partitions()
    if len(partitions) < 2:
        return f"{len(partitions)} partitions placed", False
    die = level.die
    middle = die.xCenter()
    west = [inst for inst in partitions if inst.getBBox().xMin() + inst.getBBox().xMax() < 2 * middle]
    east = [inst for inst in partitions if inst not in west]
    # The spine starts where the innermost partition of each column ends, so a partition set back
    # from that line leaves a channel against the spine
    spine_west = max((inst.getBBox().xMax() for inst in west), default=die.xMin())
    spine_east = min((inst.getBBox().xMin() for inst in east), default=die.xMax())
    gaps = []
    for inst in partitions:
        box = inst.getBBox()
        name = inst.getName()
        if inst in west:
            gaps.append((box.xMin() - die.xMin(), f"{name} to the west die edge"))
            gaps.append((spine_west - box.xMax(), f"{name} to the spine"))
        else:
            gaps.append((die.xMax() - box.xMax(), f"{name} to the east die edge"))
            gaps.append((box.xMin() - spine_east, f"{name} to the spine"))
        column = [other for other in partitions
                  if other is not inst and other.getBBox().xMin() < box.xMax() and other.getBBox().xMax() > box.xMin()]
        above = [other.getBBox().yMin() - box.yMax() for other in column if other.getBBox().yMin() >= box.yMin()]
        below = [box.yMin() - other.getBBox().yMax() for other in column if other.getBBox().yMin() < box.yMin()]
        if above:
            gaps.append((min(above), f"{name} to the partition above"))
        else:
            gaps.append((die.yMax() - box.yMax(), f"{name} to the north die edge"))
        if below:
            gaps.append((min(below), f"{name} to the partition below"))
        else:
            gaps.append((box.yMin() - die.yMin(), f"{name} to the south die edge"))

    widest = max(gaps)
    narrowest = min(gaps)
    limit = round(MAX_CHANNEL_UM * level.dbu)
    figure = f"widest channel {level.um(widest[0]):.3f} um ({widest[1]}), at most {MAX_CHANNEL_UM} um"
    if narrowest[0] < 0:
        figure += f"; {narrowest[1]} is {level.um(narrowest[0]):.3f} um, so they overlap or leave the die"
    cells = cells_in_channels(level, partitions)
    figure += f"; {cells} standard cells between stacked partitions"
    return figure, widest[0] <= limit and narrowest[0] >= 0


def cells_in_channels(level, partitions):
    strips = []
    for inst in partitions:
        box = inst.getBBox()
        for other in partitions:
            facing = other.getBBox()
            if facing.yMin() >= box.yMax() and facing.xMin() < box.xMax() and facing.xMax() > box.xMin():
                strips.append((max(box.xMin(), facing.xMin()), box.yMax(), min(box.xMax(), facing.xMax()), facing.yMin()))
    count = 0
    for inst in level.standard_cells():
        box = inst.getBBox()
        for x0, y0, x1, y1 in strips:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                count += 1
                break
    return count


# Routing reserved for the buses that cross the block

def reserved_tracks(level, options):
    tech = level.db.getTech()
    layer = tech.findLayer(RESERVED_LAYER)
    die = level.die
    stripes = sorted((obstruction.getBBox() for obstruction in level.block.getObstructions()
                      if obstruction.getBBox().getTechLayer() is not None
                      and obstruction.getBBox().getTechLayer().getName() == RESERVED_LAYER),
                     key=lambda box: box.xMin())
    if not stripes:
        return f"no {RESERVED_LAYER} routing blockage", False
    faults = []

    # Full height, equal widths, equal pitch, and stripes out to both edges of the die
    short = [box for box in stripes if box.yMin() > die.yMin() or box.yMax() < die.yMax()]
    if short:
        faults.append(f"{len(short)} stripes short of the die height")
    widths = {box.xMax() - box.xMin() for box in stripes}
    if len(widths) > 1:
        faults.append(f"stripe widths {level.um(min(widths)):.3f} to {level.um(max(widths)):.3f} um")
    pitches = {b.xMin() - a.xMin() for a, b in zip(stripes, stripes[1:])}
    if len(pitches) > 1:
        faults.append(f"stripe pitch {level.um(min(pitches)):.3f} to {level.um(max(pitches)):.3f} um")
    pitch = max(pitches) if pitches else die.dx()
    if stripes[0].xMin() - die.xMin() > pitch or die.xMax() - stripes[-1].xMax() > pitch:
        faults.append("stripes stop more than a pitch from the die edge")

    # Tracks whose wire would lie wholly inside a stripe
    grid = level.block.findTrackGrid(layer)
    if grid is None:
        return f"no {RESERVED_LAYER} track grid", False
    vertical = layer.getDirection() == "VERTICAL"
    patterns = grid.getNumGridPatternsX() if vertical else grid.getNumGridPatternsY()
    tracks = []
    for index in range(patterns):
        origin, count, step = grid.getGridPatternX(index) if vertical else grid.getGridPatternY(index)
        tracks.extend(origin + step * k for k in range(count))
    half = layer.getWidth() // 2
    low, high = (die.xMin(), die.xMax()) if vertical else (die.yMin(), die.yMax())
    tracks = [track for track in tracks if low <= track <= high]
    free = 0
    for track in tracks:
        if any(box.xMin() <= track - half and track + half <= box.xMax() for box in stripes):
            free += 1
    share = free / len(tracks)
    if share < RESERVED_SHARE:
        faults.append(f"only {percent(share)} of the tracks kept free")

    metal = metal_in_stripes(level, layer, stripes)
    if metal:
        faults.append(f"{metal[0]} {RESERVED_LAYER} shapes inside the stripes ({metal[1]})")
    figure = (f"{len(stripes)} {RESERVED_LAYER} stripes of {level.um(max(widths)):.3f} um every {level.um(pitch):.3f} um, "
              f"{free} of {len(tracks)} tracks kept free ({percent(share)}), at least {percent(RESERVED_SHARE)}")
    if faults:
        figure += "; " + ", ".join(faults)
    return figure, not faults


def metal_in_stripes(level, layer, stripes):
    def inside(x0, x1):
        return any(box.xMin() < x1 and x0 < box.xMax() for box in stripes)

    count = 0
    example = ""
    for net in level.block.getNets():
        shapes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    if touches(box.getTechVia() or box.getBlockVia(), layer):
                        shapes.append((box.xMin(), box.xMax()))
                elif box.getTechLayer().getName() == layer.getName():
                    shapes.append((box.xMin(), box.xMax()))
        wire = net.getWire()
        if wire is not None:
            shapes.extend(wire_shapes(wire, layer))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                shapes.extend((box.xMin(), box.xMax()) for box in bpin.getBoxes()
                              if box.getTechLayer().getName() == layer.getName())
        hits = [shape for shape in shapes if inside(*shape)]
        if hits:
            count += len(hits)
            example = example or net.getName()
    return (count, example) if count else None


def touches(via, layer):
    # A via's box covers its enclosures on both layers
    return via is not None and layer.getName() in (via.getTopLayer().getName(), via.getBottomLayer().getName())


def wire_shapes(wire, layer):
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                if touches(shape.getTechVia() or shape.getVia(), layer):
                    shapes.append((shape.xMin(), shape.xMax()))
            elif shape.getTechLayer() is not None and shape.getTechLayer().getName() == layer.getName():
                shapes.append((shape.xMin(), shape.xMax()))
    return shapes


CHECKS = {
    PARTITION: (
        ("utilization", utilization),
        ("aspect ratio", aspect_ratio),
        ("hold buffers", hold_buffers),
        ("SLVT share", slvt_share),
    ),
    TOP: (
        ("plain flops", plain_flops),
        ("scan chains", scan_chains),
        ("chain length", chain_length),
        ("chain balance", chain_balance),
        ("hold buffers", hold_buffers),
        ("SLVT share", slvt_share),
        ("channels", channels),
        ("reserved tracks", reserved_tracks),
    ),
}


def main():
    parser = argparse.ArgumentParser(prog="physical.py")
    parser.add_argument("database")
    parser.add_argument("--floorplan", help="the partition's floorplan database (default: 2_floorplan.odb beside DATABASE)")
    parser.add_argument("--partition", help="the partition's database, for its part of each chain at the top")
    parser.add_argument("--only", help="comma-separated check names")
    options = parser.parse_args(sys.argv[1:])

    try:
        level = Level(load(options.database))
    except Exception as error:
        print(f"FAIL database: {error}")
        return 1
    if level.name not in CHECKS:
        print(f"FAIL database: {level.name} is neither {PARTITION} nor {TOP}")
        return 1
    checks = CHECKS[level.name]
    if options.only:
        wanted = [name.strip() for name in options.only.split(",")]
        unknown = [name for name in wanted if name not in dict(checks)]
        if unknown:
            print(f"FAIL options: no check {unknown[0]!r} at {level.name}")
            return 1
        checks = [(name, check) for name, check in checks if name in wanted]

    print(f"{level.name}: {options.database}")
    failed = 0
    for name, check in checks:
        try:
            figure, passed = check(level, options)
        except Exception as error:
            figure, passed = f"could not run ({type(error).__name__}: {error})", False
        print(f"{name}: {figure}")
        if passed:
            print(f"PASS {name}")
        else:
            print(f"FAIL {name}: {figure}")
            failed += 1
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
