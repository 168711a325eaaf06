# Static IR drop of one level at 1.25 times the worse of the painting and shift workloads
import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import session  # noqa: E402
from power_sources import LAYER as BUMP_LAYER, PAD as BUMP_SIZE_UM, PITCH as BUMP_PITCH_UM  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "ir_drop.tcl"
PARTITION = "camera_partition"
TOP = "hermit_ppu"

# The specification's budget: 3% a rail at 1.25 times the workload power, which is 2.4% at the
# workload power itself, split as 1.6% for the top grid and 0.8% inside a partition
WORKLOAD_FACTOR = 1.25
RAIL_LIMIT = 0.03
SHARE = {TOP: 0.016, PARTITION: 0.008}

# Memory power at 1,000 MHz from the requirements. Every memory counts as active in both workloads,
# because random scan data toggles the memories' enables during shift.
MEMORY_POWER = {
    "fakeram_256x64": 2.0e-3,
    "fakeram7_128x64": 1.0e-3,
    "fakeram_256x128": 3.0e-3,
    "fakeram7_64x256": 3.0e-3,
}

SUPPLY = {"TT": 0.70, "SS": 0.63, "FF": 0.77}
MIN_ANNOTATED = 0.95
WORKLOADS = {"painting": "func", "shift": "shift"}
TIMEOUT = 3600


def parse_report(output):
    figures = {"annotation": {}, "given": [], "bumps": {}, "drops": {}, "unsolved": {}}
    for line in output.splitlines():
        fields = line.split()
        if re.fullmatch(r"[a-z_]+ +\d+", line.strip()):
            figures["annotation"][fields[0]] = int(fields[1])
        elif line.startswith("Total ") and len(fields) >= 5 and "power" not in figures:
            figures["power"] = float(fields[4])
        elif fields[:1] == ["GIVEN"]:
            figures["given"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        elif fields[:1] == ["UNSOLVED"]:
            figures["unsolved"][fields[1]] = " ".join(fields[2:])
        elif fields[:1] == ["BUMPS"]:
            figures["bumps"][fields[1]] = (int(fields[2]), int(fields[3]))
        elif line.startswith("Net") and ":" in line:
            net = line.split(":", 1)[1].strip()
        elif line.startswith("Worstcase IR drop:"):
            figures["drops"][net] = float(line.split(":", 1)[1].split()[0])
    if "power" not in figures:
        raise ValueError("no total power in the report")
    if set(figures["drops"]) | set(figures["unsolved"]) != {"VDD", "VSS"}:
        raise ValueError(f"drop reported for {sorted(figures['drops']) or 'no net'}, not VDD and VSS")
    if not figures["annotation"]:
        raise ValueError("no activity annotation in the report")
    return figures


def worst_instance(path, net, supply):
    # The voltage file has more digits than the report, so the drop is taken from it
    with open(path) as table:
        rows = list(csv.DictReader(table))
    if not rows:
        raise ValueError(f"{path} is empty")
    if net == "VDD":
        row = min(rows, key=lambda row: float(row["Voltage"]))
        drop = supply - float(row["Voltage"])
    else:
        row = max(rows, key=lambda row: float(row["Voltage"]))
        drop = float(row["Voltage"])
    return drop, f"{row['Instance']} at ({float(row['X location']):.1f}, {float(row['Y location']):.1f})"


def analyse(level, database, workload, activity, scope, corner, folder, block_power):
    if not Path(activity).is_file():
        raise session.SessionError(f"no activity file {activity}")
    output_folder = Path(folder) / level / workload
    output_folder.mkdir(parents=True, exist_ok=True)
    values = dict(LEVEL=level, CORNER=corner, SIGNOFF_MODE=WORKLOADS[workload], DATABASE=database,
                  ACTIVITY=Path(activity).resolve(), SCOPE=scope, SUPPLY=SUPPLY[corner], OUTPUT=output_folder.resolve(),
                  MEMORY_POWER=" ".join(f"{name} {watts}" for name, watts in MEMORY_POWER.items()))
    if level == TOP:
        values.update(BUMP_PITCH=BUMP_PITCH_UM, BUMP_SIZE=BUMP_SIZE_UM, BUMP_LAYER=BUMP_LAYER, BLOCK_POWER=block_power)
    output = session.openroad(SCRIPT, output_folder / "ir_drop.log", TIMEOUT, **values)
    session.finished(output, SCRIPT)
    figures = parse_report(output)
    figures["power"] += sum(target - liberty for _, _, liberty, target in figures["given"])
    figures["worst"] = {}
    for net, reported in figures["drops"].items():
        drop, where = worst_instance(output_folder / f"voltage_{net}.csv", net, SUPPLY[corner])
        if abs(drop - reported) > 0.01 * reported + 1e-5:
            raise ValueError(f"{net} drop of {drop:.6f} V in the voltage file, {reported:.6f} V in the report")
        figures["drops"][net] = drop
        figures["worst"][net] = where
    return figures


def main():
    parser = argparse.ArgumentParser(prog="ir_drop.py")
    parser.add_argument("level", choices=(PARTITION, TOP))
    parser.add_argument("database")
    parser.add_argument("--painting", metavar="ACTIVITY", help="VCD or SAIF of the painting workload")
    parser.add_argument("--painting-scope", default="hermit_ppu_tb/dut")
    parser.add_argument("--shift", metavar="ACTIVITY", help="VCD or SAIF of the shift workload")
    parser.add_argument("--shift-scope", default="hermit_ppu_tb/dut")
    parser.add_argument("--partition-result", help="the partition's result file, for its power at the top")
    parser.add_argument("--corner", default="TT", choices=sorted(SUPPLY))
    parser.add_argument("--out", default="build/checks/ir")
    options = parser.parse_args()

    supply = SUPPLY[options.corner]
    share = SHARE[options.level]
    limit = WORKLOAD_FACTOR * share
    results = {}
    failed = 0

    def verdict(name, figure, passed):
        nonlocal failed
        print(f"{name}: {figure}")
        if passed:
            print(f"PASS {name}")
        else:
            print(f"FAIL {name}: {figure}")
            failed += 1

    partition = None
    if options.level == TOP:
        try:
            partition = json.loads(Path(options.partition_result or "").read_text())
        except (OSError, ValueError) as error:
            verdict("partition power", f"could not read the partition's result ({error})", False)
            return 1

    for workload in WORKLOADS:
        activity = getattr(options, workload)
        scope = getattr(options, f"{workload}_scope")
        if not activity:
            verdict(f"activity {workload}", f"no activity file given (--{workload})", False)
            continue
        try:
            block_power = partition[workload]["power_w"] if partition else None
            figures = analyse(options.level, options.database, workload, activity, scope, options.corner,
                              options.out, block_power)
        except (session.SessionError, OSError, ValueError, KeyError, TypeError) as error:
            verdict(f"activity {workload}", f"could not run ({type(error).__name__}: {error})", False)
            continue
        annotation = figures["annotation"]
        annotated = sum(count for source, count in annotation.items() if source in ("vcd", "saif"))
        share_annotated = annotated / max(1, sum(annotation.values()))
        verdict(f"activity {workload}",
                f"{annotated} of {sum(annotation.values())} pins annotated from {Path(activity).name} "
                f"({100 * share_annotated:.1f}%), at least {100 * MIN_ANNOTATED:.0f}%; "
                f"power {1e3 * figures['power']:.2f} mW with the memories at the requirements' figures",
                share_annotated >= MIN_ANNOTATED)
        if share_annotated < MIN_ANNOTATED:
            continue
        if figures["bumps"]:
            missed = {net: counts for net, counts in figures["bumps"].items() if counts[1]}
            listed = ", ".join(f"{counts[0]} {net}" for net, counts in sorted(figures["bumps"].items()))
            verdict(f"bumps {workload}", f"{listed} bumps of {BUMP_SIZE_UM:.0f} um at {BUMP_PITCH_UM:.0f} um pitch, "
                    f"{sum(counts[1] for counts in missed.values())} without a {BUMP_LAYER} strap of their net",
                    not missed)
        results[workload] = {
            "power_w": figures["power"],
            "drop_pct": {net: 100 * volts / supply for net, volts in figures["drops"].items()},
            "worst": figures["worst"],
            "unsolved": figures["unsolved"],
        }

    for net in ("VDD", "VSS"):
        measured = {workload: result["drop_pct"][net] for workload, result in results.items()
                    if net in result["drop_pct"]}
        missing = [workload for workload in WORKLOADS if workload not in measured]
        unsolved = [f"{workload} ({result['unsolved'][net]})" for workload, result in results.items()
                    if net in result["unsolved"]]
        listed = ", ".join(f"{workload} {value:.3f}%" for workload, value in measured.items()) or "no workload"
        figure = f"{listed} of {supply:.2f} V at workload power"
        if measured:
            worse = max(measured, key=measured.get)
            scaled = WORKLOAD_FACTOR * measured[worse]
            figure += (f"; {scaled:.3f}% at {WORKLOAD_FACTOR} times the {worse} workload "
                       f"(worst at {results[worse]['worst'][net]}), at most {100 * limit:.2f}%")
        if missing:
            figure += f"; not measured: {', '.join(missing)}"
        if unsolved:
            figure += f"; no solution for {', '.join(unsolved)}"
        verdict(f"IR drop {net}", figure, not missing and WORKLOAD_FACTOR * max(measured.values()) <= 100 * limit)

        if partition and not missing:
            inside = max(partition[workload]["drop_pct"].get(net, float("inf")) for workload in WORKLOADS)
            total = WORKLOAD_FACTOR * (max(measured.values()) + inside)
            verdict(f"rail total {net}", f"top and partition together {total:.3f}% at {WORKLOAD_FACTOR} times, "
                    f"at most {100 * RAIL_LIMIT:.1f}%", total <= 100 * RAIL_LIMIT)

    if results:
        result_file = Path(options.out) / f"{options.level}.json"
        result_file.parent.mkdir(parents=True, exist_ok=True)
        result_file.write_text(json.dumps(results, indent=2) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
