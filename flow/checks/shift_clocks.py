# Shift-mode phase groups after the clock tree: separation between groups and skew inside each
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import session  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "clock_arrivals.tcl"
PARTITION = "camera_partition"
TOP = "hermit_ppu"

# The specification's targets, in ps
MIN_SEPARATION = 800.0
MAX_SKEW = 100.0
TIMEOUT = 1800
PHASE_CLOCK = re.compile(r"^shift_clk(\d*)$")
BLOCK_NAME = re.compile(r"^u_camera(\d+)$")


class Table:
    """Arrivals that clock_arrivals.tcl printed for one level and corner."""

    def __init__(self, text, source):
        self.source = source
        if "END" not in [line.strip() for line in text.splitlines()]:
            raise ValueError(f"{source} ends before its last line")
        self.tree = None
        self.periods = {}
        self.registers = []
        self.blocks = []
        for number, line in enumerate(text.splitlines(), 1):
            fields = line.split()
            if not fields or fields[0] not in ("TREE", "CLOCK", "REGISTER", "BLOCK"):
                continue
            try:
                if fields[0] == "TREE":
                    self.tree = int(fields[1])
                elif fields[0] == "CLOCK":
                    self.periods[fields[1]] = float(fields[2])
                else:
                    name, clocks, early, late = fields[1:5]
                    cell = fields[5] if len(fields) > 5 else None
                    entry = (name, clocks.split(","), float(early), float(late), cell)
                    (self.registers if fields[0] == "REGISTER" else self.blocks).append(entry)
            except (IndexError, ValueError):
                raise ValueError(f"{source} line {number} is not understood: {line.strip()}")
        if self.tree is None:
            raise ValueError(f"{source} has no tree line")
        if not self.registers:
            raise ValueError(f"{source} lists no register")


class Window:
    """Early and late arrivals of one phase group."""

    def __init__(self):
        self.early = float("inf")
        self.late = float("-inf")
        self.first_late = float("inf")
        self.count = 0

    def add(self, early, late, count=1):
        self.early = min(self.early, early)
        self.late = max(self.late, late)
        self.first_late = min(self.first_late, late)
        self.count += count

    def add_range(self, early_low, late_low, late_high, count):
        self.early = min(self.early, early_low)
        self.first_late = min(self.first_late, late_low)
        self.late = max(self.late, late_high)
        self.count += count

    # Skew is the spread of the late arrivals, so that the derate counts alike on every register
    def skew(self):
        return self.late - self.first_late


def phase_of(clock):
    match = PHASE_CLOCK.match(clock)
    if not match:
        return None
    return int(match.group(1) or 0)


# Only scan flops shift. The TAP's falling-edge and reset flops, the reset synchronizers and the
# partitions' reset pipes are clocked by a phase too, but hold no scan data.
def shifts(cell):
    return cell is None or cell.startswith("SDF")


def group_registers(table):
    groups = {}
    faults = []
    for name, clocks, early, late, cell in table.registers:
        if not shifts(cell):
            continue
        phases = {phase_of(clock) for clock in clocks} - {None}
        if len(phases) > 1:
            faults.append(f"{name} is clocked by {', '.join(clocks)}")
            continue
        if phases:
            groups.setdefault(phases.pop(), Window()).add(early, late)
    return groups, faults


def partition_range(table):
    groups, faults = group_registers(table)
    if faults:
        raise ValueError(f"{table.source}: {faults[0]}")
    if list(groups) != [0]:
        raise ValueError(f"{table.source}: the partition's registers are not all on shift_clk")
    window = groups[0]
    early = min(early for _, clocks, early, _, cell in table.registers if "shift_clk" in clocks and shifts(cell))
    return early, window.first_late, window.late, window.count


def separation(first, second, period):
    # Distance between two windows on a repeating schedule, negative where they overlap
    gaps = []
    for shift in (-period, 0, period):
        gaps.append(max(second.early + shift - first.late, first.early - (second.late + shift)))
    return min(gaps)


def judge(top, partition):
    """Returns (name, figure, passed) for each check."""
    results = []
    tables = [table for table in (top, partition) if table is not None]
    bare = [table.source for table in tables if table.tree == 0]
    if bare:
        return [("clock tree", f"no clock tree buffer (clkbuf_*) in {bare[0]}", False)]

    early, late_low, late_high, count = partition_range(partition)
    if top is None:
        window = Window()
        window.add_range(early, late_low, late_high, count)
        figure = (f"{count} registers at {late_low:.1f} to {late_high:.1f} ps late, skew {window.skew():.1f} ps, "
                  f"at most {MAX_SKEW:.0f} ps")
        return [("shift skew", figure, window.skew() <= MAX_SKEW)]

    groups, faults = group_registers(top)
    for name, clocks, block_early, block_late, _ in top.blocks:
        match = BLOCK_NAME.match(name)
        phases = {phase_of(clock) for clock in clocks} - {None}
        if not match or len(phases) != 1:
            faults.append(f"{name}/clk is clocked by {', '.join(clocks)}")
            continue
        phase = phases.pop()
        if phase != int(match.group(1)):
            faults.append(f"{name} is on shift_clk{phase}")
        groups.setdefault(phase, Window()).add_range(block_early + early, block_late + late_low,
                                                     block_late + late_high, count)
    # Generated clocks' periods come out of the timer in single precision (3999.999512)
    periods = {top.periods.get(f"shift_clk{phase}") for phase in groups}
    periods = {None if period is None else round(period, 1) for period in periods}
    if len(groups) < 2 or None in periods or len(periods) != 1:
        faults.append(f"phase groups {sorted(groups)} with periods {sorted(map(str, periods))}")

    figures = [f"group {phase}: {window.count} registers at {window.first_late:.1f} to {window.late:.1f} ps late"
               for phase, window in sorted(groups.items())]
    results.append(("phase groups", "; ".join(figures + faults), not faults))
    if faults:
        return results

    period = periods.pop()
    pairs = []
    phases = sorted(groups)
    for index, first in enumerate(phases):
        for second in phases[index + 1:]:
            pairs.append((separation(groups[first], groups[second], period), first, second))
    closest = min(pairs)
    results.append(("phase separation",
                    f"closest groups {closest[1]} and {closest[2]}, {closest[0]:.1f} ps apart "
                    f"(early against late, over a {period:.0f} ps period), at least {MIN_SEPARATION:.0f} ps",
                    closest[0] >= MIN_SEPARATION))
    worst = max(groups, key=lambda phase: groups[phase].skew())
    results.append(("shift skew",
                    f"largest in group {worst}, {groups[worst].skew():.1f} ps, at most {MAX_SKEW:.0f} ps",
                    groups[worst].skew() <= MAX_SKEW))
    return results


def arrivals(level, database, corner, folder):
    if not Path(database).is_file():
        raise session.SessionError(f"no database {database}")
    log = Path(folder) / f"clock_arrivals_{level}_{corner}.log"
    values = dict(LEVEL=level, CORNER=corner, SIGNOFF_MODE="shift", DATABASE=database)
    if level == PARTITION:
        # The top's tree drives the partition's clock pin, so the partition is timed without the
        # port driver that its constraints model
        values["TIMING_MODEL"] = 1
    output = session.openroad(SCRIPT, log, TIMEOUT, **values)
    return Table(output, f"{database} at {corner}")


def main():
    parser = argparse.ArgumentParser(prog="shift_clocks.py")
    parser.add_argument("--top", help="the top's database with its clock tree")
    parser.add_argument("--partition", help="the partition's database with its clock tree")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--out", default="build/checks/shift_clocks")
    parser.add_argument("--tables", nargs="+", metavar="FILE",
                        help="judge saved arrival tables instead (partition table, then the top's)")
    options = parser.parse_args()

    failed = 0
    runs = []
    try:
        if options.tables:
            tables = [Table(Path(name).read_text(), name) for name in options.tables]
            runs.append(("tables", tables[0], tables[1] if len(tables) > 1 else None))
        else:
            if not options.partition:
                raise session.SessionError("the partition's database is needed (--partition)")
            for corner in options.corners.split(","):
                partition = arrivals(PARTITION, options.partition, corner, options.out)
                top = arrivals(TOP, options.top, corner, options.out) if options.top else None
                runs.append((corner, partition, top))
    except (session.SessionError, OSError, ValueError) as error:
        print(f"FAIL shift clocks: could not run ({error})")
        return 1

    for corner, partition, top in runs:
        try:
            results = judge(top, partition)
        except ValueError as error:
            results = [("shift clocks", f"could not judge ({error})", False)]
        for name, figure, passed in results:
            label = f"{name} {corner}"
            print(f"{label}: {figure}")
            if passed:
                print(f"PASS {label}")
            else:
                print(f"FAIL {label}: {figure}")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
