# Damaged copies of a placed partition for the floorplan check's tests (openroad -python)
import sys

import odb


def move_macro_onto_cells(block):
    # The last bank goes to the middle of the loop logic, south-east of the banks
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    bank = banks[-1]
    x = core.xMin() + core.dx() // 2
    y = core.yMin() + core.dy() // 4
    site = round(0.054 * dbu)
    row = round(0.27 * dbu)
    bank.setPlacementStatus("PLACED")
    bank.setLocation(x - x % site, y - y % row)
    bank.setPlacementStatus("LOCKED")
    return bank.getName()


def move_pin_west(block):
    die = block.getDieArea()
    bterm = block.findBTerm("feat_valid")
    old = bterm.getBPins()[0]
    box = old.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.getDX()
    height = box.getDY()
    y = box.yMin()
    odb.dbBPin.destroy(old)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, die.xMin(), y, die.xMin() + width, y + height)
    bpin.setPlacementStatus("PLACED")
    return bterm.getName()


def break_chain(block):
    # Cut the scan input of a flop that follows another flop, in the middle of some chain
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
    raise RuntimeError("no flop follows another flop")


DAMAGES = {
    "macro": move_macro_onto_cells,
    "pin": move_pin_west,
    "chain": break_chain,
}


def main():
    kind, source, target = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    if kind == "def":
        odb.write_def(block, target)
        print(f"wrote {target}")
        return 0
    changed = DAMAGES[kind](block)
    odb.write_db(db, target)
    print(f"{kind}: changed {changed}, wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
