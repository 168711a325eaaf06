# Flat timing across the hierarchy in sta: every level's final netlist and parasitics, each mode
# at the slow and the fast corner
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import session  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
PARTITION = "camera_partition"
TOP = "hermit_ppu"
MODES = "func,shift,capture,mbist"
CORNERS = "SS,FF"
GATE_ENABLE = re.compile(r"^u_clock_control\.u_phase_gate\d\.u_icg/ENA$")
TIMEOUT = 3600

# Names by which a sign-off folder's parasitics can be told apart, for each corner
CORNER_WORDS = {"SS": ("slow", "ss", "max"), "FF": ("fast", "ff", "min")}


def pick_spef(folder, corner):
    files = sorted((Path(folder) / "parasitics").glob("*.spef"))
    if not files:
        raise ValueError(f"no parasitics in {folder}/parasitics")
    if len(files) == 1:
        return files[0]
    matches = [path for path in files if any(word in re.split(r"[\W_]+", path.stem.lower())
                                             for word in CORNER_WORDS[corner])]
    if len(matches) != 1:
        names = ", ".join(path.name for path in files)
        raise ValueError(f"cannot tell which of {names} in {folder}/parasitics is the {corner} corner")
    return matches[0]


def netlist(folder):
    path = Path(folder) / "layout" / "final.v"
    if not path.is_file():
        raise ValueError(f"no netlist {path}")
    return path


# A port delay in sign-off's effective constraints, with the register it counts from
REFERENCE = re.compile(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]")


def budget_references(folder, mode, corner, target):
    """Each clock's budget reference register in sign-off's run of the mode and corner, written as
    'clock pin' lines for the constraints' FLAT_BUDGET_REFERENCES."""
    path = Path(folder) / "timing" / mode / corner / "effective.sdc"
    if not path.is_file():
        raise ValueError(f"no sign-off constraints {path}")
    references = {}
    for line in path.read_text().splitlines():
        match = REFERENCE.match(line)
        if match is None:
            if line.startswith(("set_input_delay", "set_output_delay")) and "-reference_pin" in line:
                raise ValueError(f"unparsed port delay in {path}: {line[:120]}")
            continue
        clock, pin = match.groups()
        if references.setdefault(clock, pin) != pin:
            raise ValueError(f"{path} counts {clock} from both {references[clock]} and {pin}")
    if not references:
        raise ValueError(f"no port delay with a reference register in {path}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(f"{clock} {{{pin}}}\n" for clock, pin in sorted(references.items())))
    return target


def without_blocks(path, blocks, target):
    # A top netlist may declare each hardened block as an empty module, which would replace the
    # block's own netlist when read after it
    text = path.read_text()
    for block in blocks:
        text = re.sub(rf"(?ms)^\s*module\s+{re.escape(block)}\b.*?^\s*endmodule\b[^\n]*\n?", "", text)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return target


def parse(output, log, gates_free=False):
    session.finished(output, SCRIPT)
    faults = []
    spef_warnings = [line.strip() for line in output.splitlines()
                     if re.search(r"\.spef line \d+, .* not found", line)]
    if spef_warnings:
        faults.append(f"{len(spef_warnings)} parasitic entries match nothing ({spef_warnings[0]})")
    for kind in ("unannotated", "partially unannotated"):
        match = re.search(rf"^Found (\d+) {kind} drivers\.", output, re.M)
        if match is None:
            raise ValueError(f"no count of {kind} drivers in {log}")
        if kind == "partially unannotated" and int(match.group(1)):
            faults.append(f"{match.group(1)} {kind} drivers")
    # Drivers without loads have nothing to annotate; the script counts the others
    match = re.search(r"^UNANNOTATED WITH LOADS (\d+) WITHOUT LOADS (\d+)$", output, re.M)
    if match is None:
        raise ValueError(f"no count of unannotated drivers with loads in {log}")
    if int(match.group(1)):
        faults.append(f"{match.group(1)} unannotated drivers with loads")
    if "UNCONSTRAINED CHECKED" not in [line.strip() for line in output.splitlines()]:
        raise ValueError(f"no check of unconstrained endpoints in {log}")
    # The phase gates' enables are left unknown in func and mbist so that core_clk passes the gates
    # (FLOW_GATED_CLOCKS=free), which leaves their own gating check without a launching clock. In
    # those modes test_mode holds them at 1, so only they are left out of the count.
    match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?\.\n((?:  \S+\n)*)", output)
    if match and int(match.group(1)):
        names = match.group(2).split()
        if len(names) != int(match.group(1)):
            raise ValueError(f"{log} names {len(names)} of its {match.group(1)} unconstrained endpoints")
        if gates_free:
            names = [name for name in names if not GATE_ENABLE.match(name)]
        if names:
            faults.append(f"{len(names)} unconstrained endpoints ({', '.join(names[:3])})")
    slack = {}
    for kind in ("SETUP", "HOLD"):
        match = re.search(rf"^{kind} (\S+)$", output, re.M)
        if match is None:
            raise ValueError(f"no {kind.lower()} slack in {log}")
        try:
            slack[kind] = float(match.group(1))
        except ValueError:
            raise ValueError(f"{kind.lower()} slack {match.group(1)!r} in {log} is not a number")
    return slack, faults


def main():
    parser = argparse.ArgumentParser(prog="flat_timing.py")
    parser.add_argument("--design", default=TOP, help="the module to link")
    parser.add_argument("--level", action="append", metavar="NAME=FOLDER",
                        help="a level's sign-off folder (layout/final.v, parasitics/*.spef), the design's first")
    parser.add_argument("--sdc", help="default constraints/DESIGN.sdc")
    parser.add_argument("--modes", default=MODES)
    parser.add_argument("--corners", default=CORNERS)
    parser.add_argument("--references", action="store_true",
                        help="count each port budget from the register that the design's sign-off run chose "
                             "(its timing/MODE/CORNER/effective.sdc) rather than the session's own mean")
    parser.add_argument("--out", default="build/checks/flat_timing")
    options = parser.parse_args()

    levels = options.level
    if not levels:
        names = [TOP, PARTITION] if options.design == TOP else [options.design]
        levels = [f"{name}=build/signoff/{name}" for name in names]
    folders = dict(level.split("=", 1) for level in levels)
    sdc = options.sdc or f"constraints/{options.design}.sdc"
    out = Path(options.out) / options.design
    blocks = [name for name in folders if name != options.design]

    failed = 0
    try:
        if options.design not in folders:
            raise ValueError(f"no folder for {options.design}")
        if not Path(sdc).is_file():
            raise ValueError(f"no constraints {sdc}")
        netlists = [netlist(folders[block]) for block in blocks]
        netlists.append(without_blocks(netlist(folders[options.design]), blocks, out / "design.v"))
        spefs = {corner: {name: pick_spef(folder, corner) for name, folder in folders.items()}
                 for corner in options.corners.split(",")}
    except (OSError, ValueError) as error:
        print(f"FAIL flat timing: could not run ({error})")
        return 1

    for mode in options.modes.split(","):
        for corner in options.corners.split(","):
            name = f"flat timing {mode} {corner}"
            log = out / f"{mode}_{corner}.log"
            values = dict(DESIGN=options.design, CORNER=corner, SIGNOFF_MODE=mode, SDC=sdc,
                          NETLISTS=" ".join(str(path) for path in netlists),
                          SPEF=spefs[corner][options.design],
                          BLOCK_SPEFS=" ".join(f"{block} {spefs[corner][block]}" for block in blocks),
                          REPORT=out / f"{mode}_{corner}.rpt")
            if mode in ("func", "mbist"):
                values["FLOW_GATED_CLOCKS"] = "free"
            try:
                if options.references:
                    values["FLAT_BUDGET_REFERENCES"] = budget_references(
                        folders[options.design], mode, corner, out / f"{mode}_{corner}.references")
                slack, faults = parse(session.sta(SCRIPT, log, TIMEOUT, **values), log, "FLOW_GATED_CLOCKS" in values)
            except (session.SessionError, ValueError) as error:
                figure, passed = f"could not run ({error})", False
            else:
                figure = f"setup WNS {slack['SETUP']:.1f} ps, hold WNS {slack['HOLD']:.1f} ps"
                if faults:
                    figure += "; " + ", ".join(faults)
                passed = not faults and slack["SETUP"] >= 0 and slack["HOLD"] >= 0
            print(f"{name}: {figure}")
            if passed:
                print(f"PASS {name}")
            else:
                print(f"FAIL {name}: {figure}")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
