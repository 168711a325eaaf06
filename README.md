# Hermit-PPU

Hermit-PPU is the radar-camera point-painting block of a fusion SoC. It takes radar points on an AXI4-Stream port, moves each point into the vehicle frame at frame start, projects it into every camera that sees it with the pose of the exposure group it lands in, and returns the bilinear blend of eight INT8 feature channels around the landing point. It is built on ASAP7 for 1,000 MHz at SS (0.63 V, 100 C) as four identical hardened camera partitions (`camera_partition`) around a shared top (`hermit_ppu`), with 47 SRAMs.

![Routed top of the fourth layout after its fourth ECO round (top_signoff_5): four partitions around the spine, under the M7 to M9 power mesh](doc/images/hermit_ppu_final.png)

**The design is not signed off.** The partition is signed off: its whole sign-off run, on a layout rebuilt from the committed files, ends in SIGNOFF PASS with the same figures as `partition_rebuild_1`. The top's last whole sign-off run is `top_signoff_5` (runs/top_signoff_5.rst, layout of 743b1f0), which ends in SIGNOFF OPEN: 28 checks pass, none fails, and only size stays open, by its pending row: 88,029 cells against 45,000, a limit that misstates what the required function needs. Slack passes in every mode and corner (setup +16.6 ps at SS; hold +0.034 ps at FF in shift and capture on one spine scan path, +6.1 ps in func and mbist), and so do electrical (worst slew 0.3099 ns against 0.32 ns), clocks (clock slew 57.64 ps at TT), crossings (24 of 24), DRC, LVS and IR drop (1.4719% and 1.5331%). The project's flat timing check still fails, on 9 unconstrained reset endpoints in shift and capture; its setup and hold are met everywhere.

The layout of `top_signoff_5` is the fourth layout (`top_route_5`: RTL of 61fde85, layout scripts of c84337e, constraints of 7fed49f) with four ECO rounds: its first, the second of 149f058, the third of e7fb384 and the fourth of 743b1f0 (runs/top_eco_4.rst), then the finish stage and GDS through `make`. The third round mended the scan inputs' hold (`scan_in[90]` at -7.2 ps in `top_signoff_4`). The fourth repairs slew with `test_mode` free, since with it held the phase gates' enables are constants that `repair_design` passes by (rounds 2 and 3 left `u_phase_gate2`'s enable at 0.336 ns), and repairs hold into the partitions with 8 ps more uncertainty at their clock pins, since flat timing read a path into partition 3 10 ps below its view-based figure. From `5_eco2.odb` on, every stage of this layout ran from the committed scripts and Makefile; the stages before ran with the partition views from before d5a3bee, so a clean `make` builds a different top from its floorplan on, and no sign-off run has read that one (open items).

Two faults of the earlier ECO rounds were found and fixed in 149f058 (runs/top_eco_3.rst). The chain-end change had joined `csr_ack` to `scan_out[169]`'s path at a hold buffer that also fed the request synchroniser, so that synchroniser took `csr_ack` in place of `request_level`: a whole sign-off run on that result, stopped after LVS, failed equiv (16,411 registers), gatesim (no `csr_ack` for the first access) and crossings. `flow/chain_ends.tcl` now joins the path after the last shared buffer and stops if any functional load changes (149f058). And the routers' 433 and 132 markers of those rounds were stale: the router keeps its markers from one `detailed_route` call to the next in a session, and both rounds had retried after DRT-1231 within the session. An attempt that stops with DRT-1231 now writes its database, and the next attempt routes it in a new session; rebuilt so, the second round's router routed to 0 violations in its second attempt.

Every top layout so far was placed, clocked and routed on partition timing views that were wrong until d5a3bee (`flow/views.tcl` never read the extracted parasitics back; runs/top_eco_2.rst). The second to fourth ECO rounds are the first stages to read the corrected views; a rebuild of the top from its floorplan on them, which a clean `make` now does, has reached global route only.

RTL is frozen as of 61fde85. The last RTL change resets the clock controller's scan enable register asynchronously, because the top's reset simulation and the sign-off bench on the final netlist saw handshake outputs high or unknown during a reset. From here on an RTL change needs a reason from a report, a review or a failing test. The outlines at freeze are in the floorplan document: partition core 125.93 x 189.00 um at 51.9% (die 128.63 x 191.70 um), top die 342.36 x 390.69 um.

## Targets and results

Each figure names its run (runs/) and commit. Partition figures come from `partition_rebuild_1` (RTL of 61fde85, scripts of 964ebda). Top layout figures come from `top_route_3` and its sign-off run `top_signoff_2` (RTL of 61fde85, layout scripts of 3b30e20, configuration of b45f9e8); `top_timing_2` is a second run of the timing checks on the same layout with the constraints of 0d32a74. The project's own checks ran on that layout with the scripts of 0d32a74. Bench figures come from `top_signoff_2`. The third layout (`top_route_4`, scripts of 5045cdc up to detailed routing) has no sign-off figures yet, and its flow figures are in its record. Where a row names `top_route_5` or `top_signoff_3`, the figure comes from the fourth layout (RTL of 61fde85, layout scripts of c84337e, constraints of 7fed49f) and replaces the earlier one. Where a row names `top_signoff_4`, the figure comes from the fourth layout after the rebuilt second ECO round (ECO scripts of 149f058, finish and GDS by hand from `5_eco2.odb`; runs/top_signoff_4.rst), and the project's own checks on it ran with the scripts of e7fb384. Where a row names `top_signoff_5`, the figure comes from the fourth layout after its third and fourth ECO rounds (scripts of 743b1f0, finish and GDS through `make`; runs/top_signoff_5.rst), and the project's own checks on it ran with the scripts of 743b1f0.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | met after routing; within 50 ps after placement | partition +5.7 ps; top +16.6 ps in func and mbist, +124.5 ps in shift and capture | `partition_rebuild_1`, `top_signoff_5` |
| hold at SS and FF with 8 ps uncertainty | met in every mode | partition +6.4 ps; top met in every mode: +0.034 ps at FF in shift and capture (`bist_program[48]` to `ret_data_spine[179]`/SI), +6.1 ps at FF in func and mbist | `partition_rebuild_1`, `top_signoff_5` |
| paint latency, 16k-point balanced frame | at most 60,000 ns | 43,558 ns | `top_signoff_2` bench `workload` |
| cycles a point per camera, two passes | at most 6.0 | 6.000 | bench `two_pass`, runs/bench_rate.rst |
| cycles a point per camera, three passes | at most 9.0 | 9.000 | bench `three_pass` |
| azimuth-sorted frame | information only | 94,150 ns | bench `sorted` |
| partition cells | 48,000 planned (24,000 estimated) | 37,105 synthesized | `partition_rebuild_1`, `runs/synth_memories.rst` |
| top cells | 30,000 planned, 45,000 allowed (15,000 estimated) | **88,031** (miss) | `top_signoff_2` |
| partition utilization at floorplan, aspect | 52%, about 1.5:1 | 51.9%, core 125.93 x 189.00 um (1.501) | floorplan log, `make check-physical-partition` |
| scan chains | at most 250 flops, within 5% | 176 chains of 234 to 236 flops (0.85%) | `make check-physical-top` on `top_signoff_5`'s layout |
| SLVT share | at most 25% | partition 0.11%; top 0.04% (44 of 99,990 cells) | same |
| hold-buffer share of cell area | partition 8%, top 10% | top 1.90% (3,931 cells, 286.6 of 15,074.2 um2) | same |
| channels, M7 reservation | channels at most 12 um; a third of M7 free | widest channel 6.984 um; 33.65% of the M7 tracks free | same |
| shift-clock groups | 800 ps apart, skew at most 100 ps | group 0 skew 85.6 ps at SS and 45.7 ps at FF; closest groups 891.7 ps apart at SS and 942.0 ps at FF (passes) | `make check-shift-clocks` on `top_signoff_5`'s layout |
| clock slew at TT, port skew | 60 ps; 50 ps | clock slew 57.64 ps (passes); port skew at most 40.1 ps on core_clk (passes) | `top_signoff_5` |
| signal slew at SS | 0.32 ns | 0 pins over, worst 0.3099 ns at `place12229/Y`; capacitance worst 19.31 of 23.04 fF (passes) | `top_signoff_5` |
| static IR drop | 1.6% at the top and 0.8% in a partition (locked), 3% per rail in all | sign-off: partition passes; top 1.4719% on VDD and 1.5331% on VSS (passes). The project's script at 1.25 times the worse workload (painting; shift 134.00 mW against painting's 191.45 mW at the top) passes: top 1.126% on VDD and 1.029% on VSS, partition 0.652% and 0.566%, rail totals 1.778% and 1.594% against 3%, run on this layout with the activity of its own netlist (`make activity check-ir-partition check-ir-top`) | `top_signoff_5` |
| DRC, antennas, LVS | clean | both levels clean (the kit has no antenna rules; at the top the deck ran on 280 of 1,400 windows, as the tool does at this size) | `partition_rebuild_1`, `top_signoff_5` |
| clock-domain crossings | every crossing listed with its scheme | partition passes; top 24 of 24 | `partition_rebuild_1`, `top_signoff_5` |
| mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 and 19 of 20 (3 survivors listed in runs/partition_rebuild_1.rst); top 90% and 85% in control (survivors in the run's notes) | `partition_rebuild_1`, `top_signoff_5` |
| coverage | 90% of lines and branches | passes at both levels | same |
| scan shift, capture and reset simulations | pass on the final netlist | scan shift through every chain on `top_signoff_5`'s netlist passes (946 shift rounds, 125,274 `scan_out` bits compared and 0 differ, walking one through all 176 chains of 234 to 236 flops, opposite values at all 176 spine crossings), run by `make activity-shift`; `make netlist-sim` on it passes too (scan shift, reset and capture simulations on both levels); sign-off's own gate-level simulation of this netlist passes 20 of 20 | `make activity-shift` and `make netlist-sim` on `top_signoff_5`'s layout |
| flat timing | met across the hierarchy | partition passes in all four modes at SS and FF; top with sign-off's budget references: setup and hold met in every mode and corner (setup +16.6 ps at SS, hold +3.2 ps at FF in func and mbist and +0.03 ps in shift and capture); 9 unconstrained reset endpoints in shift and capture (miss) | `make check-flat-timing` on `top_signoff_5`'s layout |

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
| `make place-top`, `make cts-top`, `make final-top` | the partition's views from its routed layout (one session a corner, each timed on its extracted parasitics), then the top through placement, its clock trees, routing, four ECO rounds (the second to fourth on parasitics extracted as sign-off extracts them, at SS, TT and FF, the fourth with `test_mode` free for its slew repair and 8 ps more hold uncertainty at the partitions' clock pins; an attempt whose router stops with DRT-1231 is routed again in a new session, up to three attempts a round), fill and GDS (the GDS takes each partition's layout from its own GDS) |
| `make activity` | the painting and shift workloads' switching activity from the gate-level netlists, for the IR script |
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own scripts. The top's detailed routing stops after 30 iterations (`TOP_DRT_END_ITER`), and the ECO stage routes the nets of any violations left again; on this machine the top's second layout took 69 minutes to route and 31 more in the ECO stage's routing |
| `openroad -exit -no_init -python flow/power_sources.py DATABASE signoff/hermit_ppu.toml` | rewrites the top's generated feed points (the bump array) in its sign-off configuration |
| `make netlist-sim` | scan shift through every chain, shift, capture and shift from each counter phase, and the four-state reset simulation, on each level's final netlist |
| `make check-physical` | the project's physical checks: chains across the levels, hold-buffer and SLVT shares, utilization and aspect, channels and the M7 reservation, shift-clock groups, IR drop at 1.25 times the workloads, flat timing |
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |

The project's own checks cover what the command does not measure, and each is shown failing on a damaged input: `tests/test_check_floorplan.py` and `tests/test_physical_checks.py` for the floorplan and physical checks, `tests/test_netlist_checks.py` for the netlist simulations, and `make test-finish-checks` for the supply check and the GDS stream. `flow/check_placed.tcl` fails on an unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply, in each mode. The clock controller's unit test (`make unit-clock`) fails when a closed round is removed, and the TAP's (`make unit-tap`) when its state register loses the asynchronous reset. `flow/chain_ends.tcl` stops when a chain's last register is a synchroniser's and the register before it can't take its place (seen in a scratch session with `csr_ack` added to the registers it keeps off chain ends), and when a swap changes any load of the two registers' outputs other than scan inputs and scan ports (seen in a scratch session on the fourth layout's first-round database with the join point of 9f0ddf1 forced); no test in the repository repeats either, since both need a routed top.

CI in a fresh clone of a3fa71d (the scripts of 743b1f0) passed all 12 steps in about 35 minutes (2,077 s of steps), run with `THREADS=4 SIGNOFF_JOBS=4` beside the shift activity and IR runs. Later commits change records and documents only. CI does not run the ECO stage or `flow/chain_ends.tcl`, and does not place the top or build the partition's clock tree, so 10 of the project's Python tests skip there, and say so. The flat timing tests of `tests/test_physical_checks.py` ran on this machine after the last change to the script and passed (4 of 4).

`build/` may be a link to a cache folder. `THREADS` sets the OpenROAD thread count (4 by default).

## Open items

Every miss stands in `signoff/pending` with its figure, and runs/top_signoff_5.rst and runs/top_eco_4.rst give the causes. In short:

- `top_signoff_5` leaves only size open. Its thinnest figure is the hold of one spine scan path in shift and capture at FF, +0.034 ps (`bist_program[48]` to `ret_data_spine[179]`/SI): the ECO rounds repair the paths of the register and test clock branches in a pass of their own, which calls placement estimates before it repairs; a scratch session on round 4's database read this path there at +32.3 ps, against +0.034 ps on the extraction, so no round buffered it. The next round should time that pass on the extraction.
- What a clean `make` builds has no sign-off run. Every top layout so far was placed, clocked and routed on the partition views from before d5a3bee, and the signed-off ECO rounds were run on that layout. A rebuild of the top from its floorplan on the corrected views, which a clean `make` does, reached global route in an earlier run (hold -4.3 ps, no overflow, 4,514 hold buffers in the tree stage against 3,000) and was stopped to free memory; no routed layout of it exists.
- The top's router needs 25 to 30 GB at 8 threads and reads the whole die in each iteration: an ECO round's routing takes 35 to 45 minutes an attempt, and each DRT-1231 costs an attempt (rounds 3 and 4 each needed two). Two top routes, or a route beside the activity builds, do not fit in this machine's 47 GB; sign-off beside both Verilator activity builds did not either (the shift build was stopped by the out-of-memory handler and run again alone).
- Flat timing fails on 9 unconstrained endpoints in shift and capture, the D pins of reset registers that take `core_rst_n` through the reset synchronizer's test-mode bypass, a port with only its max-delay bound. A trial that gave `core_rst_n` and `reg_rst_n` the test inputs' 400 ps budget on phase 0 failed sign-off's setup by 0.796 ns into `u_phase_gate2`'s enable and was withdrawn; the specification gives `core_rst_n` no budget in test mode. Its setup and hold are met everywhere, hold by +0.03 ps at FF in shift and capture.
- Six top mutants survive the bench (three in all, three in control), named in runs/top_signoff_5.rst; no test was added for them.
- Verilator counts one toggle at the window's start for every net that is high then.
- The top is 88,031 cells against the 45,000 that the size check allows. The radar intake (about 37,600 cells at one point every two cycles) and the pose interpolator (17,300) account for most of it, each pipelined for 1.0 ns at SS. The requirements' estimate of 15,000 cells for the top does not cover the function they ask for.
- The partition is signed off with small margins: setup +5.7 ps and hold +6.4 ps. Its RTL check rests 94 of 21,220 multiplier compare points on random cycles, as the check's note says. Three partition mutants survive, listed with reasons in runs/partition_rebuild_1.rst; two of those reasons come from reading the RTL and no proof was run.
- The painting activity for the top's own nets comes from a generated toggle monitor, because Verilator stops with an internal error (V3Localize) when it traces the top together with the bench; the partitions' activity comes from Verilator's own trace.
- The staging memory has one port, so at 1.5 camera hits a point the four cameras together receive at most 0.6 points a cycle, just under their combined 0.67 (design review, finding S1).
- The intake accepts one radar beat every two cycles, so a 16k-point frame needs at least 32 us on the radar port.
