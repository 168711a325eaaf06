#!/usr/bin/env python3
"""Four-state start of one level in Icarus: handshakes low through each reset at its minimum length, and no
unknown control output after it."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import scan_sim  # noqa: E402
from netlist import CheckError  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=netlist.LEVELS, required=True)
    parser.add_argument("--netlist", default="")
    parser.add_argument("--partition-netlist", default="")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL instead of a netlist")
    parser.add_argument("--out", default="")
    return parser.parse_args()


def rtl_sources():
    listed = (netlist.ROOT / "flow" / "rtl.f").read_text().split()
    sources = [netlist.ROOT / name for name in listed]
    for source in sources:
        if not source.exists():
            raise CheckError(f"RTL file {source} does not exist")
    # The RTL instantiates a few kit cells by name (clock gate, clock mux)
    return [netlist.kit_cells(), netlist.HERE / "cell_models.sv", *netlist.macro_models(), *sources]


def edge_ranges(edges):
    """Edge numbers as ranges, for example 1, 3 to 5."""
    ranges = []
    for edge in sorted(edges):
        if ranges and edge == ranges[-1][1] + 1:
            ranges[-1][1] = edge
        else:
            ranges.append([edge, edge])
    return ", ".join(str(first) if first == last else f"{first} to {last}" for first, last in ranges)


def held_low(level, lines):
    """Handshake outputs that were not low during a reset, one entry per output."""
    windows = [re.match(r"HELD (\S+) (\S+) edges (\d+) to (\d+)", line) for line in lines]
    windows = [window.groups() for window in windows if window]
    summary = next((line for line in lines if re.match(r"HELD \d+ samples", line)), None)
    if not windows or summary is None:
        raise CheckError("the bench printed no HELD lines")
    for reset, clock, first, last in windows:
        if int(first) == 0:
            raise CheckError(f"the bench checked the handshakes at no {clock} edge of {reset}")
        print(f"{level}: handshakes checked after {clock} edges {first} to {last} of {reset}")
    print(f"{level}: {summary[5:]} during reset")

    found = {}
    for line in lines:
        match = re.match(r"NOTLOW (\S+) (\S+) (\d+) (\S+)", line)
        if match:
            name, clock, edge, value = match.groups()
            print(f"{level}: {name} is {value} after {clock} edge {edge} of the reset")
            entry = found.setdefault((name, clock), ([], set()))
            entry[0].append(int(edge))
            entry[1].add(value)
    return [f"{name} {'/'.join(sorted(values))} after {clock} edge{'s' if len(edges) > 1 else ''} {edge_ranges(edges)}"
            for (name, clock), (edges, values) in found.items()]


def run(options):
    level = options.level
    kind = "rtl" if options.rtl else "netlist"
    out = Path(options.out) if options.out else netlist.BUILD / level / f"reset_{kind}"
    out.mkdir(parents=True, exist_ok=True)

    if options.rtl:
        print(f"{level}: RTL from flow/rtl.f")
        sources = rtl_sources()
        clocks = "wire [3:0] phase_clock = dut.phase_clk;\n"
    else:
        level_netlist, partition_netlist = scan_sim.netlists(options)
        print(f"{level}: netlist {level_netlist}" + (f", partition {partition_netlist}" if partition_netlist else ""))
        design = netlist.Design(level, level_netlist, partition_netlist)
        sources = design.sources(out)
        clocks = ""
        if level == "hermit_ppu":
            gates, _, _ = netlist.clock_probes(design)
            clocks = "wire [3:0] phase_clock;\n" + "".join(
                f"assign phase_clock[{k}] = {netlist.sv_name(gates[k][1])};\n" for k in range(4))
    (out / "clocks.svh").write_text(clocks)

    bench = netlist.HERE / f"{level}_reset_tb.sv"
    executable, seconds = netlist.icarus_build(out, bench.stem, sources + [bench])
    print(f"{level}: icarus build {seconds:.0f} s")
    text, seconds = netlist.run(["vvp", "-n", str(executable)], timeout=900, log=out / "reset_sim.log")
    print(f"{level}: simulated in {seconds:.0f} s")
    lines = text.splitlines()
    errors = [line[6:] for line in lines if line.startswith("ERROR")]
    if "DONE" not in text and not errors:
        raise CheckError("the bench stopped before its end")

    for line in lines:
        if line.startswith(("RELEASE", "CHECKED", "SHIFT", "CLOCKS", "STATUS")):
            print(f"{level}: {line.lower()}")
    unknown = []
    for line in lines:
        match = re.match(r"KNOWN (\S+) (\S+)", line)
        if match:
            time = float(match.group(2))
            print(f"{level}: {match.group(1)} known from {time:.1f} ns" if time >= 0 else f"{level}: {match.group(1)} never known")
            if time < 0:
                unknown.append(match.group(1))
    violations = [line.split()[1:] for line in lines if line.startswith("UNKNOWN ")]
    for name, count, *rest in violations:
        print(f"{level}: {name} unknown in {count} samples from {rest[-2]} ns")

    failures = []
    checked = re.search(r"CHECKED \d+ cycles from \S+ ns, (\d+) unknown outputs", text)
    if checked is None:
        raise CheckError("the bench printed no CHECKED line" + (f" ({errors[0]})" if errors else ""))
    not_low = held_low(level, lines)
    if not_low:
        failures.append("handshake outputs not low during reset: " + ", ".join(not_low))
    if int(checked.group(1)) > 0 or unknown:
        names = ", ".join(name for name, *_ in violations) if violations else unknown[0]
        failures.append(f"{checked.group(1)} unknown output samples after reset ({names})")
    failures += errors
    if level == "camera_partition":
        # The BIST status has no valid, so it only has to settle within 100 cycles of the release
        status = re.search(r"STATUS mbist_status last unknown at (\S+) ns", text)
        start = re.search(r"CHECKED \d+ cycles from (\S+) ns", text)
        if status is None:
            raise CheckError("the bench printed no STATUS line")
        if float(status.group(1)) >= float(start.group(1)) + 100.0:
            failures.append(f"mbist_status is still unknown at {status.group(1)} ns, 100 cycles after the release")
    if level == "hermit_ppu" and not errors:
        shift = re.search(r"SHIFT 32 rounds, (\d+) with", text)
        clock = re.search(r"CLOCKS (\d+) core cycles", text)
        if shift is None or clock is None:
            raise CheckError("the bench printed no SHIFT or CLOCKS line")
        if int(shift.group(1)) > 0 or int(clock.group(1)) > 0:
            failures.append(f"in shift from reset, {shift.group(1)} rounds without one pulse per group, "
                            f"{clock.group(1)} cycles with an unknown phase clock")
    if failures:
        raise CheckError("; ".join(failures))


if __name__ == "__main__":
    options = arguments()
    netlist.finish(f"reset_sim {options.level} {'rtl' if options.rtl else 'netlist'}", lambda: run(options))
