#!/usr/bin/env python3
"""Switching activity of the painting workload, from the top-level testbench on the gate-level netlists."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import activity  # noqa: E402
import netlist  # noqa: E402
import scan_sim  # noqa: E402
from netlist import CheckError  # noqa: E402

BENCH = "hermit_ppu_tb"


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--partition-netlist", default="")
    parser.add_argument("--out", default=str(netlist.ROOT / "build" / "activity" / "painting.saif"))
    # The workload case paints steadily from about cycle 18,000 to 57,000, at 0.4 records a cycle with
    # all four cameras busy, and the window opens halfway through its records
    parser.add_argument("--case", default="workload")
    parser.add_argument("--start", type=float, default=0.5,
                        help="the window opens once this share of the case's records has left on paint_")
    parser.add_argument("--cycles", type=int, default=4000, help="core cycles in the window")
    # The run starts from zeros. From some random starts the top netlist breaks the bench's rule that
    # outputs are quiet from the second edge of the power-on reset, which says nothing of the window.
    parser.add_argument("--start-state", default="+verilator+rand+reset+0",
                        help="Verilator's start state of registers and memories")
    options = parser.parse_args()
    options.level = "hermit_ppu"
    return options


def case_records(name):
    meta = netlist.ROOT / "tests" / "cases" / name / "meta.hex"
    if not meta.exists():
        raise CheckError(f"case {name} has no {meta.relative_to(netlist.ROOT)}")
    lines = meta.read_text().split()
    if len(lines) != 16:
        raise CheckError(f"{meta.relative_to(netlist.ROOT)} has {len(lines)} lines, not 16")
    return int(lines[2], 16)


def run(options):
    if options.cycles <= 0 or not 0.0 < options.start < 1.0:
        raise CheckError(f"a window of {options.cycles} cycles from {options.start} of the records is empty")
    target = Path(options.out)
    folder = target.parent / "painting"
    folder.mkdir(parents=True, exist_ok=True)
    level_netlist, partition_netlist = scan_sim.netlists(options)
    print(f"painting: netlist {level_netlist}, partition {partition_netlist}")

    records = case_records(options.case)
    start_records = int(records * options.start)
    print(f"painting: case {options.case}, window of {options.cycles} cycles once {start_records} of "
          f"{records} records have left")

    # Netlists, cell and memory models, the bench, the window and the monitor of the top's nets.
    # Verilator stops with an internal error (V3Localize, at the bench's fork blocks) when it traces the
    # top's own nets in this bench, so it traces the partitions alone and a monitor counts the rest.
    design = netlist.Design("hermit_ppu", level_netlist, partition_netlist)
    module = design.modules["hermit_ppu"]
    nets = activity.top_nets(module)
    monitor = folder / "top_net_activity.sv"
    activity.write_net_monitor(monitor, module, nets, "hermit_ppu_tb.u_painting_window")
    bench = json.loads((netlist.ROOT / "design.json").read_text())["bench"]
    files = [netlist.ROOT / name for name in bench["files"]] + [netlist.HERE / "painting_window.sv", monitor]
    executable, seconds = activity.build(folder, BENCH, design.sources(folder), files, trace_top=False)
    print(f"painting: verilator build {seconds:.0f} s" + (" (reused)" if seconds == 0 else ""))

    raw = folder / "raw.saif"
    counts = folder / "top_nets.txt"
    raw.unlink(missing_ok=True)
    counts.unlink(missing_ok=True)
    plusargs = [f"+test={options.case}", f"+activity_file={raw}", f"+activity_records={start_records}",
                f"+activity_cycles={options.cycles}", f"+activity_nets={counts}"]
    text, seconds = activity.simulate(executable, plusargs, folder / "simulation.log", start=options.start_state)
    print(f"painting: simulated in {seconds:.0f} s")
    window = activity.window(text)
    if "end" not in window:
        raise CheckError("the bench finished before the window closed")
    for kind in ("start", "end"):
        print(f"painting: window {kind} at {window[kind][0] / 1000:.1f} ns, {window[kind][1]}")

    start, end = window["start"][0], window["end"][0]
    values = activity.read_net_monitor(counts, nets, start, end)
    partitions = [name for cell, name, _ in module.instances if cell == "camera_partition"]
    length, written, instances = activity.cut(raw, target, BENCH, start, end, clock=("u_camera0", "clk"),
                                              top_lines=activity.top_saif(module, values), children=partitions)
    if length != options.cycles * activity.CORE_PERIOD_PS:
        raise CheckError(f"the window holds {length} ps, not {options.cycles} cycles")
    clock = values.get("core_clk")
    if clock is None or abs(clock[1] - 2 * options.cycles) > 2:
        raise CheckError(f"the monitor counts {clock} for core_clk in a window of {options.cycles} cycles")
    raw.unlink()
    print(f"painting: {target} holds {written} nets of {instances} instances over {length / 1000:.0f} ns, "
          f"{target.stat().st_size / 1e6:.0f} MB, scope {'/'.join(activity.DESIGN_SCOPE)}")


if __name__ == "__main__":
    options = arguments()
    netlist.finish("painting activity", lambda: run(options))
