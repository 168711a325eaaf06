#!/usr/bin/env python3
"""Scan shift simulation through every chain of one level's netlist."""

import argparse
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import activity  # noqa: E402
import netlist  # noqa: E402
from netlist import CheckError  # noqa: E402

# Rounds before the first shift at the top: two in capture, the entry round, the old-mode round and
# two closed rounds around the change
PRELUDE = ["capture", "capture", "capture", "capture", "closed", "closed"]


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=netlist.LEVELS, required=True)
    parser.add_argument("--netlist", default="")
    parser.add_argument("--partition-netlist", default="")
    parser.add_argument("--out", default="")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="",
                        help="default: Icarus for the partition, Verilator for the top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--activity", default="", metavar="SAIF",
                        help="top only: unload with random data and write the activity of the unload rounds")
    return parser.parse_args()


def netlists(options):
    level_netlist = Path(options.netlist) if options.netlist else netlist.default_netlist(options.level)
    partition_netlist = None
    if options.level == "hermit_ppu":
        if options.partition_netlist:
            partition_netlist = Path(options.partition_netlist)
        else:
            partition_netlist = netlist.ROOT / "build" / "camera_partition" / level_netlist.name
    for path in (level_netlist, partition_netlist):
        if path is not None and not path.exists():
            hint = " (until final.v is built, name 3_place.v)" if path.name == "final.v" else ""
            raise CheckError(f"netlist {path} does not exist{hint}")
    return level_netlist, partition_netlist


def check_ends(chains, level):
    for chain in chains:
        if chain.end != f"scan_out[{chain.index}]":
            raise CheckError(f"the chain from scan_in[{chain.index}] leaves at {chain.end}")
        if level == "hermit_ppu":
            camera, inner = divmod(chain.index, netlist.CHAINS_PER_PARTITION)
            if chain.entered != (f"u_camera{camera}", inner):
                raise CheckError(f"the chain from scan_in[{chain.index}] enters {chain.entered[0]} chain {chain.entered[1]}, "
                                 f"not u_camera{camera} chain {inner}")


def stimulus(chains, level, generator, random_unload=False):
    """Walking one, then a random load and its unload, one bit a chain for each shift. A random unload
    keeps every flop toggling at random for the activity window."""
    longest = max(len(chain) for chain in chains)
    count = len(chains)
    rows = []
    injected = [longest + chain.index % 16 for chain in chains]
    for shift in range(2 * longest):
        rows.append([1 if shift == injected[number] else 0 for number in range(count)])

    # Load: random state, with opposite values on each side of the spine crossing at the top
    wanted = []
    load = [[generator.getrandbits(1) for _ in range(count)] for _ in range(longest)]
    for number, chain in enumerate(chains):
        state = [generator.getrandbits(1) for _ in range(len(chain))]
        if level == "hermit_ppu":
            crossing = chain.partition_length
            state[crossing - 1] = chain.index & 1
            state[crossing] = 1 - (chain.index & 1)
        wanted.append(state)
        bits = netlist.load_pattern(chain, state)
        for position, bit in enumerate(bits):
            load[longest - len(chain) + position][number] = bit
    rows += load
    if random_unload:
        rows += [[generator.getrandbits(1) for _ in range(count)] for _ in range(longest + 2)]
    else:
        rows += [[0] * count for _ in range(longest + 2)]
    return rows, injected, wanted


def run(options):
    level = options.level
    out = Path(options.out) if options.out else netlist.BUILD / level
    out.mkdir(parents=True, exist_ok=True)
    level_netlist, partition_netlist = netlists(options)
    print(f"{level}: netlist {level_netlist}" + (f", partition {partition_netlist}" if partition_netlist else ""))

    # Chains traced from every scan_in
    design = netlist.Design(level, level_netlist, partition_netlist)
    chains, flops = netlist.trace(design)
    netlist.report_chains(chains, flops, level)
    check_ends(chains, level)
    if level == "hermit_ppu":
        print(f"{level}: every chain runs through its partition before its top segment")

    # Program: the top first enters shift mode through the clock controller
    if options.activity and level != "hermit_ppu":
        raise CheckError("the shift activity comes from the top, whose run covers the partitions too")
    generator = random.Random(options.seed)
    shifts, injected, wanted = stimulus(chains, level, generator, random_unload=bool(options.activity))
    count = len(chains)
    probes = None
    if level == "hermit_ppu":
        rows = [(0, [0] * count)] * 2 + [(1, [0] * count)] * 4 + [(1, bits) for bits in shifts]
        probes = netlist.clock_probes(design)
        expected_kinds = PRELUDE + ["shift"] * len(shifts)
    else:
        rows = [(1, bits) for bits in shifts]
        expected_kinds = ["shift"] * len(shifts)
    first = len(rows) - len(shifts)
    netlist.write_program(out / "scan_program.hex", rows, count)

    simulator = options.simulator or netlist.default_simulator(level)
    plusargs = [f"+program={out / 'scan_program.hex'}", f"+rounds={len(rows)}"]
    if options.activity:
        # The window opens once the load is in, so every flop holds random data throughout
        longest = max(len(chain) for chain in chains)
        window_start = 3 * longest
        opened = first + window_start
        folder = out / "activity"
        raw = folder / "raw.saif"
        executable, seconds = activity_build(design, folder, probes)
        print(f"{level}: verilator build with activity {seconds:.0f} s" + (" (reused)" if seconds == 0 else ""))
        raw.unlink(missing_ok=True)
        plusargs += [f"+activity_file={raw}", f"+activity_rounds={opened}"]
        text, seconds = activity.simulate(executable, plusargs, out / "scan_sim.log")
    else:
        build = netlist.build_simulation(design, f"{level}_scan_tb.sv", out, simulator, probes)
        print(f"{level}: {simulator} build {build[2]:.0f} s" + (" (reused)" if build[2] == 0 else ""))
        text, seconds = netlist.simulate(build, plusargs, out / "scan_sim.log")
    print(f"{level}: {len(rows)} rounds simulated in {seconds:.0f} s")
    rounds = netlist.read_rounds(text, count)
    if len(rounds) != len(rows):
        raise CheckError(f"the bench printed {len(rounds)} rounds of {len(rows)}")

    # Clock pulses and scan enable in every round
    groups = 4 if level == "hermit_ppu" else 1
    for number, (observed, want) in enumerate(zip(rounds, expected_kinds)):
        if observed.kind(groups) != want:
            raise CheckError(f"round {number} is {observed.kind(groups)}, expected {want}")
    print(f"{level}: {len(shifts)} shift rounds, each with one pulse per phase group and scan enable high")

    # Every bit against the zero-delay model of the traced chains
    expected, _ = netlist.shift_model(chains, shifts + [[0] * count])
    compared = 0
    mismatches = []
    for shift in range(len(shifts)):
        seen = rounds[first + shift].out
        for number, chain in enumerate(chains):
            want = expected[shift + 1][number]
            if want is None:
                continue
            compared += 1
            if seen[number] != want:
                mismatches.append((chain.index, shift, want, seen[number]))
    print(f"{level}: {compared} scan_out bits compared with the traced chains, {len(mismatches)} differ")
    if mismatches:
        listed = "; ".join(f"chain {c} shift {s}: expected {w}, got {'x' if g is None else g}" for c, s, w, g in mismatches[:4])
        raise CheckError(f"{len(mismatches)} scan_out bits differ from the traced chains ({listed})")

    # Walking one: the shift at which it appears gives each chain's length
    longest = max(len(chain) for chain in chains)
    shortest = min(len(chain) for chain in chains)
    measured = []
    for number, chain in enumerate(chains):
        background = chain.inversions() & 1
        hits = []
        for shift in range(longest, 2 * longest + shortest):
            bit = rounds[first + shift - 1].out[number]
            if bit is None:
                raise CheckError(f"chain {chain.index} gives X at shift {shift}, after the flush")
            if bit != background:
                hits.append(shift)
        if len(hits) != 1:
            raise CheckError(f"the walking one of chain {chain.index} is seen {len(hits)} times")
        length = hits[0] - injected[number]
        if length != len(chain):
            raise CheckError(f"chain {chain.index} shifts through {length} flops, but {len(chain)} are traced")
        measured.append(length)
    print(f"{level}: walking one through every chain, {min(measured)} to {max(measured)} flops, "
          f"equal to the traced length on all {len(chains)} chains")

    if level == "hermit_ppu":
        # The load is unloaded from shift 3 * longest on; flop q of chain c leaves after len(c) - 1 - q shifts
        start = 3 * longest
        arrived = 0
        for number, chain in enumerate(chains):
            crossing = chain.partition_length
            for position in (crossing - 1, crossing):
                after = len(chain) - 1 - position
                parity = (after + sum(link.inversions for link in chain.links[position + 1:]) + chain.tail_inversions) & 1
                bit = rounds[first + start + after - 1].out[number]
                if bit != wanted[number][position] ^ parity:
                    raise CheckError(f"chain {chain.index}: flop {chain.links[position].path} did not carry its loaded value out")
            arrived += 1
        print(f"{level}: {arrived} spine crossings loaded with opposite values on the partition's last and the top's "
              f"first flop, all arrived at scan_out")

    if options.activity:
        rounds, nets, instances = activity_window(text, raw, options.activity, opened, len(rows), window_start,
                                                  len(shifts))
        raw.unlink()
        print(f"{level}: activity of the last {rounds} shift rounds, random data in and out, written to "
              f"{options.activity}: {nets} nets of {instances} instances, scope {'/'.join(activity.DESIGN_SCOPE)}")


def activity_window(text, raw, target, opened, total_rounds, loaded, total_shifts):
    """Cuts the activity window, which must run from the end of round opened, with the load in, to the
    bench's finish at the end of its last round. Returns the rounds, nets and instances written."""
    window = activity.window(text)
    if "end" not in window:
        raise CheckError("the simulation gives no end of the activity window")
    expected = {"start": ("opens", f"after {opened} rounds, {loaded} shifts"),
                "end": ("closes", f"after {total_rounds} rounds, {total_shifts} shifts")}
    for kind, (verb, want) in expected.items():
        if window[kind][1] != want:
            raise CheckError(f"the activity window {verb} {window[kind][1]}, not {want}")

    rounds = total_rounds - opened
    start, end = window["start"][0], window["end"][0]
    if end - start != rounds * 4 * activity.CORE_PERIOD_PS:
        raise CheckError(f"the activity window runs from {start} to {end} ps, not the {rounds} rounds after the load")
    length, nets, instances = activity.cut(raw, target, "hermit_ppu_scan_tb", start, end)
    if length != rounds * 4 * activity.CORE_PERIOD_PS:
        raise CheckError(f"the activity window holds {length} ps, not the {rounds} rounds after the load")
    return rounds, nets, instances


def activity_build(design, folder, probes):
    folder.mkdir(parents=True, exist_ok=True)
    netlist.write_probes(folder / "probes.svh", *probes)
    bench = [netlist.HERE / "hermit_ppu_scan_tb.sv", netlist.HERE / "shift_window.sv"]
    return activity.build(folder, "hermit_ppu_scan_tb", design.sources(folder), bench, [f"ROUNDS={netlist.ROUNDS}"],
                          includes=[folder / "probes.svh"])


if __name__ == "__main__":
    options = arguments()
    netlist.finish(f"scan_sim {options.level}", lambda: run(options))
