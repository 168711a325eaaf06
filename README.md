# Hermit-PPU

Hermit-PPU is the radar-camera point-painting block of a fusion SoC. It takes radar points on an AXI4-Stream port, moves each point into the vehicle frame at frame start, projects it into every camera that sees it with the pose of the exposure group it lands in, and returns the bilinear blend of eight INT8 feature channels around the landing point. It is built on ASAP7 for 1,000 MHz at SS (0.63 V, 100 C) as four identical hardened camera partitions (`camera_partition`) around a shared top (`hermit_ppu`), with 47 SRAMs.

![Placed top: four partitions around the spine](doc/images/hermit_ppu_place.png)

**The design is not signed off.** The partition is signed off: its whole sign-off run on the routed layout after the ECO stage ends in SIGNOFF PASS (`partition_eco_1`). The top has its clock trees and is globally routed with setup and hold met on estimates, but its detailed routing had not converged (11 violations left) when the last session ended, so it has no routed database, GDS or sign-off run yet.

## Targets and results

Each figure names its run (runs/) and commit. Partition layout figures come from `partition_eco_1` (netlist of 6db36e1, scripts of 9f043f6; `partition_route_1` on 3e5f4ca where the row says so), top figures from `top_cts_1` and `top_route_1` (netlist of 6db36e1, scripts of 0f3650f and 13f9ae6) and `top_place_6`, netlist simulations of the top from `top_place_5` on 0b18056, bench figures from commit 0b18056.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | met after routing; within 50 ps after placement | partition routed: +3.3 ps (sign-off); top met after its clock tree and after global route (flow estimates), not yet routed | `partition_eco_1`, `top_cts_1`, `top_route_1` |
| hold at SS and FF with 8 ps uncertainty | met in every mode | partition routed: +6.2 ps at FF (sign-off; -4.6 ps before the ECO stage); top +12.0 ps at global route (flow estimates), not yet routed | same |
| paint latency, 16k-point balanced frame | at most 60,000 ns | 43,558 ns | bench run `workload` |
| cycles a point per camera, two passes | at most 6.0 | 6.000 | bench run `two_pass`, runs/bench_rate.rst |
| cycles a point per camera, three passes | at most 9.0 | 9.000 | bench run `three_pass` |
| azimuth-sorted frame | information only | 94,150 ns | bench run `sorted` |
| partition cells | 48,000 planned (24,000 estimated) | 37,105 synthesized on 6db36e1 | `partition_eco_1`, `runs/synth_memories.rst` |
| top cells | 30,000 planned, 45,000 allowed (15,000 estimated) | **88,175** synthesized on 6db36e1 (miss) | `top_place_6` |
| partition utilization at floorplan, aspect | 52%, about 1.5:1 | 51.9% (12,354 um2 of instances over a 23,800 um2 core), core 125.93 x 189.00 um (1.501) on 6db36e1; measured 52.3% and 1.502 on 3e5f4ca | floorplan log, `make check-physical-partition` on `partition_route_1` |
| scan chains | at most 250 flops, within 5% | 176 chains of 238 to 240 flops (0.8%), 145 to 146 in a partition, 41,962 scan flops | `make scan-sim` on `top_place_5` |
| SLVT share | at most 25% | partition 0.11%; top 0.01% placed (5 of 98,800 cells) | same |
| hold-buffer share of cell area | partition 8%, top 10% | partition 0.85% (`partition_route_1`; the ECO added 6); top not measured, 2,887 hold buffers at the clock tree and 80 at global route | `partition_route_1`, `top_cts_1`, `top_route_1` |
| shift-clock groups | 800 ps apart, skew at most 100 ps | top clock tree on placement estimates: group 0 spans 61.2 ps of late arrival at SS, groups 1 to 3 under 8 ps, separation passes at SS and FF; not yet on the routed top | `make check-shift-clocks` on `top_cts_1` |
| static IR drop | 3% per rail at 1.25 times the workload, 0.8% in a partition | partition 0.652% on VDD and 0.566% on VSS at 1.25 times the painting workload (own script, 100% of pins annotated, routed partition before its ECO); sign-off's check passes; top not routed | `make check-ir-partition`, `partition_eco_1` |
| DRC, antennas, LVS | clean | partition 0, 0, clean; top: 11 router violations left when its detailed route stopped | `partition_eco_1`, `top_route_1` |
| mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 and 19 of 20 on d92c4cf; top 27 of 30 and 17 of 20 on 0b18056 | `signoff --only mutants` |
| coverage | 90% of lines and branches | partition 99.9% and 98.3% on d92c4cf; top 98.5% and 97.3% on 0b18056 | `signoff --only coverage` |
| scan shift, capture and reset simulations | pass on the final netlist | partition final netlist: shift and reset pass; top placed netlist of `top_place_5`: shift, capture from every counter phase and reset pass; the top has no final netlist yet | `make netlist-sim` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `partition/`, `top/`, `test/` (clock control, TAP, BIST engine), `common/` (memory wrappers with BIST collars, clock gate, clock mux, synchronizers) |
| `macros/` | behavioural models of `fakeram7_128x64` and `fakeram7_64x256`, whose kit Verilog is an empty stub |
| `tb/` | the self-checking top-level testbench |
| `refmodel/` | the bit-accurate Python reference model and the case generator |
| `tests/cases/` | test inputs and expected records, generated by `refmodel/make_cases.py` |
| `constraints/` | SDC for each level, one file covering the four modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `doc/` | specification, interface, floorplan and clocking, design review |
| `runs/` | run table and records |

## Building and testing

The tools are the installed OpenROAD, Yosys (with `read_slang`), Verilator and the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7`. The project's sign-off is the installed `signoff` command, which the project needs and does not contain.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants at both levels, the unit tests, partition placement, the floorplan and placed checks, the early sign-off checks, and the project's Python tests |
| `make place-partition`, `make final-partition` | `camera_partition` through placement, and on through clock tree, routing, the ECO stage on the routed database, fill and GDS |
| `make signoff-partition` | the partition's whole sign-off run |
| `make place-top`, `make cts-top`, `make final-top` | the partition's views from its routed layout, then the top through placement, its clock trees, routing, ECO, fill and GDS (the GDS takes each partition's layout from its own GDS) |
| `make activity` | the painting and shift workloads' switching activity from the gate-level netlists, for the IR script |
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own scripts; the top's detailed routing has not yet completed on this machine |
| `make netlist-sim` | scan shift through every chain, shift, capture and shift from each counter phase, and the four-state reset simulation, on each level's final netlist |
| `make check-physical` | the project's physical checks: chains across the levels, hold-buffer and SLVT shares, utilization and aspect, channels and the M7 reservation, shift-clock groups, IR drop at 1.25 times the workloads, flat timing |
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |

The project's own checks cover what the command does not measure, and each is shown failing on a damaged input: `tests/test_check_floorplan.py` and `tests/test_physical_checks.py` for the floorplan and physical checks, `tests/test_netlist_checks.py` for the netlist simulations, and `make test-finish-checks` for the supply check and the GDS stream. `flow/check_placed.tcl` fails on an unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply, in each mode. The clock controller's unit test (`make unit-clock`) fails when a closed round is removed, and the TAP's (`make unit-tap`) when its state register loses the asynchronous reset.

CI in a fresh clone of 6db36e1 passed all 12 steps in 24 minutes (and of 95bafce, before the synthesis change, in 22). CI does not place the top or build the partition's clock tree, so 10 of the project's Python tests skip there, and say so. They ran on this machine's built databases (`make test-netlist`: 8 passed on the placed top of `top_place_5`). CI has not been run on the commits of the last session; `make test-physical` passed 39 tests on this machine.

`build/` may be a link to a cache folder. `THREADS` sets the OpenROAD thread count (4 by default).

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- The top's detailed routing did not converge in its first run: 27,199 violations fell to 11 over 54 iterations in about 3.3 hours, and the run was stopped with no database written (runs/top_route_1.rst). The top's ECO, GDS, whole sign-off run, flat timing, hold-buffer share and IR check wait for a routed top. Its clock trees and global route are in place with timing met on estimates (runs/top_cts_1.rst).
- The partition is signed off (`partition_eco_1`), with small margins: setup +3.3 ps and hold +6.2 ps. Its RTL check rests 94 of 21,220 multiplier compare points on random cycles, as the check's note says.
- The top is 88,175 synthesized cells against the 45,000 that the size check allows. The radar intake (about 37,600 cells at one point every two cycles) and the pose interpolator (17,300) account for most of it, each pipelined for 1.0 ns at SS. The requirements' estimate of 15,000 cells for the top does not cover the function they ask for.
- A painting bench run of the placed top netlist from random start values (Verilator seed 7, and one of seeds 4 and 5) saw `feat0_ready` high at the second edge of power-on reset. The likely cause, not yet confirmed, is that the clock controller's `scan_enable` register has no reset, so a random 1 makes the flops shift instead of reset. Seeds 1 to 3 and all-zero and all-one starts pass, and the project's four-state reset simulation passes. The activity run starts from zeros for this reason.
- The painting activity for the top's own nets comes from a generated toggle monitor, because Verilator stops with an internal error (V3Localize) when it traces the top together with the bench; the partitions' activity comes from Verilator's own trace.
- The staging memory has one port, so at 1.5 camera hits a point the four cameras together receive at most 0.6 points a cycle, just under their combined 0.67 (design review, finding S1).
- The intake accepts one radar beat every two cycles, so a 16k-point frame needs at least 32 us on the radar port.
- RTL freeze is not declared. The outlines proposed for it are in the floorplan document, sections Partition and Top (partition core 125.93 x 189.00 um at 51.9%, top die 342.58 x 390.69 um); freeze waits for the top's first sign-off run.
