# Damaged copies of a level's database for the physical checks' tests (openroad -python)
import sys

import odb


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")]


def add_hold_buffers(db, block):
    # Unplaced hold buffers worth a fifth of the standard-cell area
    master = db.findMaster("BUFx16f_ASAP7_75t_R")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in standard_cells(block))
    count = int(0.2 * area / (master.getWidth() * master.getHeight())) + 1
    for index in range(count):
        odb.dbInst_create(block, master, f"hold{900000 + index}")
    return f"{count} hold buffers"


def swap_to_slvt(db, block):
    # Two cells in five to the SLVT twin of their master
    swapped = 0
    for index, inst in enumerate(standard_cells(block)):
        if index % 5 > 1:
            continue
        name = inst.getMaster().getName()
        stem, _, flavour = name.rpartition("_")
        twin = db.findMaster(f"{stem}_SL") if flavour in ("R", "L") else None
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    return f"{swapped} cells to SLVT"


def squash_core(db, block):
    # The core keeps its width and loses a third of its height
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + 2 * core.dy() // 3))
    return "core height"


def widen_die(db, block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 20 * block.getDbUnitsPerMicron(), die.yMax()))
    return "die 20 um wider"


def cut_top_chain(db, block):
    # The scan input of a top flop that follows another top flop
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        scan_input = inst.findITerm("SI")
        net = scan_input.getNet()
        if net is None:
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if drivers and drivers[0].getMaster().getName().startswith("SDFH"):
            scan_input.disconnect()
            return inst.getName()
    raise RuntimeError("no top flop follows another")


def plain_tap_flop(db, block):
    # A flop of the TAP's data register back to its plain master, with its functional nets, as
    # a scan exclusion that matched the TAP's name left it
    def twin(inst):
        return db.findMaster(inst.getMaster().getName().replace("SDFH", "DFFHQN"))

    flops = sorted((inst for inst in block.getInsts()
                    if inst.getMaster().getName().startswith("SDFH") and twin(inst) is not None),
                   key=lambda inst: (not inst.getName().startswith("u_tap.data_shift"), inst.getName()))
    if not flops:
        raise RuntimeError("no scan flop with a plain twin")
    flop = flops[0]
    name = flop.getName()
    plain = twin(flop)
    nets = {pin: flop.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst_destroy(flop)
    inst = odb.dbInst_create(block, plain, name)
    for pin, net in nets.items():
        if net is not None:
            inst.findITerm(pin).connect(net)
    return f"{name} plain"


def reserved_stripes(block):
    return sorted((obstruction for obstruction in block.getObstructions()
                   if obstruction.getBBox().getTechLayer().getName() == "M7"),
                  key=lambda obstruction: obstruction.getBBox().xMin())


def drop_stripe(db, block):
    stripes = reserved_stripes(block)
    middle = stripes[len(stripes) // 2]
    x = middle.getBBox().xMin()
    odb.dbObstruction_destroy(middle)
    return f"stripe at {x / block.getDbUnitsPerMicron():.2f} um"


def strap_in_stripe(db, block):
    box = reserved_stripes(block)[3].getBBox()
    layer = db.getTech().findLayer("M7")
    net = block.findNet("VDD")
    wire = odb.dbSWire_create(net, "ROUTED")
    x = (box.xMin() + box.xMax()) // 2
    odb.dbSBox_create(wire, layer, x - 272, box.yMin(), x + 272, box.yMin() + 20000, "STRIPE")
    return f"VDD strap at {x / block.getDbUnitsPerMicron():.2f} um"


def route_in_stripe(db, block):
    box = reserved_stripes(block)[5].getBBox()
    layer = db.getTech().findLayer("M7")
    net = next(net for net in block.getNets()
               if net.getSigType() == "SIGNAL" and net.getWire() is None and net.getITermCount() >= 2)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    x = (box.xMin() + box.xMax()) // 2
    encoder.addPoint(x, box.yMin() + 10000)
    encoder.addPoint(x, box.yMin() + 30000)
    encoder.end()
    return f"{net.getName()} routed on M7 at {x / block.getDbUnitsPerMicron():.2f} um"


DAMAGES = {
    "hold": add_hold_buffers,
    "slvt": swap_to_slvt,
    "outline": squash_core,
    "channel": widen_die,
    "chain": cut_top_chain,
    "plain": plain_tap_flop,
    "stripe": drop_stripe,
    "strap": strap_in_stripe,
    "route": route_in_stripe,
}


def main():
    kind, source, target = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    changed = DAMAGES[kind](db, block)
    odb.write_db(db, target)
    print(f"{kind}: {changed}, wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
