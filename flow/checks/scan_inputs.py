# The premise of the functional modes' setup false path from the scan inputs: in each mode, every
# endpoint that a scan input reaches (across the hierarchy, through every arc) is a data pin of a
# flip-flop whose next state, with the mode's constants on the cell's other inputs, does not
# depend on that pin. The next state is read from the cell's Liberty function.
import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import session  # noqa: E402
from flat_timing import netlist, without_blocks  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "scan_inputs.tcl"
TOP = "hermit_ppu"
PARTITION = "camera_partition"
TIMEOUT = 1800
EXPRESSION = re.compile(r"^[A-Za-z0-9_ !*+()]+$")


class Library:
    """Flip-flop next-state functions of the kit's slow-corner Liberty files, by cell name"""

    def __init__(self, folder):
        self.files = sorted(Path(folder).glob("asap7sc7p5t_*VT_SS_nldm_2*.lib"))
        if not self.files:
            raise ValueError(f"no Liberty files in {folder}")
        self.functions = {}

    def next_state(self, cell):
        if cell in self.functions:
            return self.functions[cell]
        for path in self.files:
            text = path.read_text()
            match = re.search(rf"\n\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
            if match is None:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end >= 0 else len(text)]
            flop = re.search(r"\n\s*ff\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
            function = None
            if flop:
                state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", flop.group(1))
                function = state.group(1) if state else None
            self.functions[cell] = function
            return function
        raise ValueError(f"cell {cell} is in no Liberty file")


def depends(function, pin, constants):
    """Whether the Liberty function reads pin once the constants are put in"""
    if not EXPRESSION.match(function):
        raise ValueError(f"unparsed function {function!r}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    if pin not in names:
        return None
    code = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", function)
    code = code.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    free = [name for name in names if name != pin and name not in constants]
    for values in itertools.product((False, True), repeat=len(free)):
        v = dict(constants)
        v.update(zip(free, values))
        results = set()
        for level in (False, True):
            v[pin] = level
            results.add(bool(eval(code, {}, {"v": v})))
        if len(results) > 1:
            return True
    return False


def parse(output, log, library):
    session.finished(output, SCRIPT)
    match = re.search(r"^PORTS (\d+)$", output, re.M)
    if match is None:
        raise ValueError(f"no count of scan inputs in {log}")
    ports = int(match.group(1))
    if ports == 0:
        raise ValueError("no port matches the scan inputs' pattern")
    faults = []
    reached = re.findall(r"^PORT (\S+) (\d+)$", output, re.M)
    if len(reached) != ports:
        raise ValueError(f"{log} traces {len(reached)} of {ports} scan inputs")
    faults += [f"{name} reaches no endpoint" for name, count in reached if int(count) == 0]
    endpoints = 0
    for line in output.splitlines():
        if not line.startswith("ENDPOINT "):
            continue
        endpoints += 1
        fields = line.split()
        if len(fields) < 3:
            raise ValueError(f"unparsed line in {log}: {line}")
        name = fields[1]
        if fields[2] == "port":
            faults.append(f"{name} is an output port")
            continue
        if len(fields) < 4:
            raise ValueError(f"unparsed line in {log}: {line}")
        cell, pin = fields[2], fields[3]
        constants = {}
        for item in fields[4:]:
            other, _, value = item.partition("=")
            if value not in ("0", "1", "X"):
                raise ValueError(f"unparsed value {item!r} in {log}")
            if value != "X":
                constants[other] = value == "1"
        function = library.next_state(cell)
        if function is None:
            faults.append(f"{name} is on {cell}, which is no flip-flop")
            continue
        read = depends(function, pin, {key: value for key, value in constants.items() if key != pin})
        if read is None:
            faults.append(f"{name} is no data input of {cell} ({function})")
        elif read:
            faults.append(f"{name} is read in this mode ({cell}: {function})")
    expected = sum(int(count) for _, count in reached)
    if endpoints != expected:
        raise ValueError(f"{log} lists {endpoints} of its {expected} endpoints")
    return ports, endpoints, faults


def main():
    parser = argparse.ArgumentParser(prog="scan_inputs.py")
    parser.add_argument("--design", default=TOP, help="the module to link")
    parser.add_argument("--level", action="append", metavar="NAME=FOLDER",
                        help="a level's folder with layout/final.v, the design's first")
    parser.add_argument("--sdc", help="default constraints/DESIGN.sdc")
    parser.add_argument("--modes", default="func,mbist")
    parser.add_argument("--ports", default="scan_in*", help="the scan inputs, as a port pattern")
    parser.add_argument("--out", default="build/checks/scan_inputs")
    options = parser.parse_args()

    levels = options.level or [f"{name}=build/signoff/{name}" for name in (TOP, PARTITION)]
    folders = dict(level.split("=", 1) for level in levels)
    sdc = options.sdc or f"constraints/{options.design}.sdc"
    out = Path(options.out) / options.design
    blocks = [name for name in folders if name != options.design]
    try:
        if options.design not in folders:
            raise ValueError(f"no folder for {options.design}")
        if not Path(sdc).is_file():
            raise ValueError(f"no constraints {sdc}")
        netlists = [netlist(folders[block]) for block in blocks]
        netlists.append(without_blocks(netlist(folders[options.design]), blocks, out / "design.v"))
        library = Library(Path(session.environment({})["KIT_DIR"]) / "lib")
    except (OSError, ValueError) as error:
        print(f"FAIL scan inputs: could not run ({error})")
        return 1

    failed = 0
    for mode in options.modes.split(","):
        name = f"scan inputs {mode}"
        log = out / f"{mode}.log"
        try:
            output = session.sta(SCRIPT, log, TIMEOUT, DESIGN=options.design, SIGNOFF_MODE=mode, SDC=sdc,
                                 NETLISTS=" ".join(str(path) for path in netlists), SCAN_PORTS=options.ports)
            ports, endpoints, faults = parse(output, log, library)
        except (session.SessionError, ValueError) as error:
            figure, passed = f"could not run ({error})", False
        else:
            figure = f"{ports} ports reach {endpoints} endpoints"
            if faults:
                figure += f"; {len(faults)} not left unread: " + "; ".join(faults[:3])
            else:
                figure += ", each a flip-flop data pin that the mode leaves unread"
            passed = not faults
        print(f"{name}: {figure}")
        print(f"PASS {name}" if passed else f"FAIL {name}: {figure}")
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
