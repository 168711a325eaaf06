# Hermit-PPU

Hermit-PPU is the radar-camera point-painting block of a fusion SoC. It takes radar points on an AXI4-Stream port, moves each point into the vehicle frame at frame start, projects it into every camera that sees it with the pose of the exposure group it lands in, and returns the bilinear blend of eight INT8 feature channels around the landing point. It is built on ASAP7 for 1,000 MHz at SS (0.63 V, 100 C) as four identical hardened camera partitions (`camera_partition`) around a shared top (`hermit_ppu`), with 47 SRAMs.

![Routed top of the fourth layout (top_route_5): four partitions around the spine, under the M7 to M9 power mesh](doc/images/hermit_ppu_final.png)

**The design is not signed off.** The partition is signed off: its whole sign-off run, on a layout rebuilt from the committed files, ends in SIGNOFF PASS with the same figures as `partition_rebuild_1`. The top's last whole sign-off run is `top_signoff_3` on its fourth layout (`top_route_5`; runs/top_route_5.rst and runs/top_signoff_3.rst), which ends in SIGNOFF FAIL: 23 checks pass, crossings fails on one item (`u_register_port.request_level` reaches `scan_out[169]`), and size, slack (hold -0.9 ps at FF at one endpoint; setup +12.6 ps), clocks (clock slew 65.2 ps at TT on 20 pins, limit 60) and electrical (7 pins over the 0.32 ns slew limit at SS) stay open by their pending rows. Figures of this paragraph come from commit 7fed49f's constraints and c84337e's layout scripts.

That run read the partition through timing views that were wrong: `flow/views.tcl` never read the extracted parasitics back, so the fast view's clock tree path was 72 to 83 ps where the partition's registers sit 107 to 143 ps from its clock pin (corrected in d5a3bee; runs/top_eco_2.rst). With the corrected views, sign-off's timing checks on the fourth layout read hold -19.6 ps at FF at each partition's `rst_n` and -18.0 ps at `scan_in[145]` in shift. A second ECO round (`5_eco2.odb`) repairs the routed top on parasitics extracted as sign-off extracts them, at SS, TT and FF, moves synchronisers' registers off the chain ends and splits clock leaves by their slew at TT; a third (`5_eco3.odb`, e7fb384) repeats those repairs on the second round's extracted wires.

The first results of those rounds were wrong in two ways, both found this session (runs/top_eco_3.rst). The chain-end change joined `csr_ack` to `scan_out[169]`'s path at a hold buffer that also fed the request synchroniser, so the synchroniser took `csr_ack` in place of `request_level`: a whole sign-off run on that result, stopped after LVS, failed equiv (16,411 registers), gatesim (no `csr_ack` for the first access) and crossings. `flow/chain_ends.tcl` now joins the path after the last shared buffer and stops if any functional load changes (149f058). And the routers' 433 and 132 markers of those rounds were stale: the router keeps its markers from one `detailed_route` call to the next in a session, and both rounds had retried after DRT-1231 within the session. An attempt that stops with DRT-1231 now writes its database and the next attempt routes it in a new session. Rebuilt so, the second round's router stopped once with DRT-1231 and its second attempt routed to 0 violations (setup met and hold +1.5 ps on its own extraction). The third round and a whole sign-off run of its result were running when this paragraph was written; until the next commit's figures, the fourth layout's `top_signoff_3` figures below are the top's last whole sign-off figures, and they are from a netlist before the chain-end change.

RTL is frozen as of 61fde85. The last RTL change resets the clock controller's scan enable register asynchronously, because the top's reset simulation and the sign-off bench on the final netlist saw handshake outputs high or unknown during a reset. From here on an RTL change needs a reason from a report, a review or a failing test. The outlines at freeze are in the floorplan document: partition core 125.93 x 189.00 um at 51.9% (die 128.63 x 191.70 um), top die 342.36 x 390.69 um.

## Targets and results

Each figure names its run (runs/) and commit. Partition figures come from `partition_rebuild_1` (RTL of 61fde85, scripts of 964ebda). Top layout figures come from `top_route_3` and its sign-off run `top_signoff_2` (RTL of 61fde85, layout scripts of 3b30e20, configuration of b45f9e8); `top_timing_2` is a second run of the timing checks on the same layout with the constraints of 0d32a74. The project's own checks ran on that layout with the scripts of 0d32a74. Bench figures come from `top_signoff_2`. The third layout (`top_route_4`, scripts of 5045cdc up to detailed routing) has no sign-off figures yet, and its flow figures are in its record. Where a row names `top_route_5` or `top_signoff_3`, the figure comes from the fourth layout (RTL of 61fde85, layout scripts of c84337e, constraints of 7fed49f) and replaces the earlier one.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | met after routing; within 50 ps after placement | partition +5.7 ps; top +12.6 ps in every mode | `partition_rebuild_1`, `top_signoff_3` |
| hold at SS and FF with 8 ps uncertainty | met in every mode | partition +6.4 ps; top -0.9 ps at FF at one spine scan path (`geometry[437]` to `geometry[469]`/SI) in every mode (miss) | `partition_rebuild_1`, `top_signoff_3` |
| paint latency, 16k-point balanced frame | at most 60,000 ns | 43,558 ns | `top_signoff_2` bench `workload` |
| cycles a point per camera, two passes | at most 6.0 | 6.000 | bench `two_pass`, runs/bench_rate.rst |
| cycles a point per camera, three passes | at most 9.0 | 9.000 | bench `three_pass` |
| azimuth-sorted frame | information only | 94,150 ns | bench `sorted` |
| partition cells | 48,000 planned (24,000 estimated) | 37,105 synthesized | `partition_rebuild_1`, `runs/synth_memories.rst` |
| top cells | 30,000 planned, 45,000 allowed (15,000 estimated) | **88,031** (miss) | `top_signoff_2` |
| partition utilization at floorplan, aspect | 52%, about 1.5:1 | 51.9%, core 125.93 x 189.00 um (1.501) | floorplan log, `make check-physical-partition` |
| scan chains | at most 250 flops, within 5% | 176 chains of 234 to 236 flops (0.85%) | `make check-physical-top` on `top_route_5` |
| SLVT share | at most 25% | partition 0.11%; top 0.04% (41 of 99,655 cells) | same |
| hold-buffer share of cell area | partition 8%, top 10% | top 1.75% (3,621 cells, 264.0 of 15,048.8 um2) | same |
| channels, M7 reservation | channels at most 12 um; a third of M7 free | widest channel 6.984 um; 33.65% of the M7 tracks free | same |
| shift-clock groups | 800 ps apart, skew at most 100 ps | group 0 skew 60.8 ps at SS and 34.3 ps at FF; closest groups 916.2 ps apart at SS and 953.1 ps at FF (passes) | `make check-shift-clocks` on `top_route_5` |
| clock slew at TT, port skew | 60 ps; 50 ps | clock slew 65.2 ps on 20 of 16,647 pins (miss); port skew passes | `top_signoff_3` |
| signal slew at SS | 0.32 ns | 7 pins over, worst 0.4456 ns (miss) | `top_signoff_3` |
| static IR drop | 1.6% at the top and 0.8% in a partition (locked), 3% per rail in all | sign-off: partition passes; top 1.4719% on VDD and 1.5331% on VSS (passes). The project's script has not read this layout: the shift activity run failed (see open items); on the second layout it passed with painting the worse workload | `top_signoff_3` |
| DRC, antennas, LVS | clean | both levels clean (the kit has no antenna rules) | `partition_rebuild_1`, `top_signoff_3` |
| clock-domain crossings | every crossing listed with its scheme | partition passes; top 23 of 24 items, `u_register_port.request_level` reaches `scan_out[169]` (miss) | `partition_rebuild_1`, `top_signoff_3` |
| mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 and 19 of 20 after the bench change of this session (3 survivors listed in runs/partition_rebuild_1.rst); top passes (survivors in the run's notes) | `partition_rebuild_1`, `top_signoff_2` |
| coverage | 90% of lines and branches | passes at both levels | same |
| scan shift, capture and reset simulations | pass on the final netlist | all pass on both levels' final netlists of the second layout; not yet run on the fourth | `make netlist-sim` and `make scan-sim capture-sim` on `top_route_3` |
| flat timing | met across the hierarchy | partition passes in all four modes at SS and FF; top on the fourth layout with sign-off's budget references: setup met everywhere (+12.6 ps at SS, sign-off's figure); hold -32.9 ps at FF in every mode from the top's reset pipe of partition 1 into the partition's `reset_n` flop, which sign-off passes through the partition's view, and -6.6 ps in shift at SS; 9 unconstrained reset endpoints in shift and capture (miss) | `make check-flat-timing` on `top_signoff_3` |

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
| `make place-top`, `make cts-top`, `make final-top` | the partition's views from its routed layout (one session a corner, each timed on its extracted parasitics), then the top through placement, its clock trees, routing, two ECO rounds (the second on parasitics extracted as sign-off extracts them, at SS, TT and FF), fill and GDS (the GDS takes each partition's layout from its own GDS) |
| `make activity` | the painting and shift workloads' switching activity from the gate-level netlists, for the IR script |
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own scripts. The top's detailed routing stops after 30 iterations (`TOP_DRT_END_ITER`), and the ECO stage routes the nets of any violations left again; on this machine the top's second layout took 69 minutes to route and 31 more in the ECO stage's routing |
| `openroad -exit -no_init -python flow/power_sources.py DATABASE signoff/hermit_ppu.toml` | rewrites the top's generated feed points (the bump array) in its sign-off configuration |
| `make netlist-sim` | scan shift through every chain, shift, capture and shift from each counter phase, and the four-state reset simulation, on each level's final netlist |
| `make check-physical` | the project's physical checks: chains across the levels, hold-buffer and SLVT shares, utilization and aspect, channels and the M7 reservation, shift-clock groups, IR drop at 1.25 times the workloads, flat timing |
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |

The project's own checks cover what the command does not measure, and each is shown failing on a damaged input: `tests/test_check_floorplan.py` and `tests/test_physical_checks.py` for the floorplan and physical checks, `tests/test_netlist_checks.py` for the netlist simulations, and `make test-finish-checks` for the supply check and the GDS stream. `flow/check_placed.tcl` fails on an unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply, in each mode. The clock controller's unit test (`make unit-clock`) fails when a closed round is removed, and the TAP's (`make unit-tap`) when its state register loses the asynchronous reset. `flow/chain_ends.tcl` stops when a chain's last register is a synchroniser's and the register before it can't take its place (seen in a scratch session with `csr_ack` added to the registers it keeps off chain ends; no test in the repository repeats this).

CI in a fresh clone of 74bd2fe passed all 12 steps in about 37 minutes, run with `THREADS=4 SIGNOFF_JOBS=4` beside the second ECO round. Later commits change the ECO router's retry (a2e258d), which CI does not run, and records and documents. CI does not place the top or build the partition's clock tree, so 10 of the project's Python tests skip there, and say so. The flat timing tests of `tests/test_physical_checks.py` ran on this machine after the last change to the script and passed (4 of 4).

`build/` may be a link to a cache folder. `THREADS` sets the OpenROAD thread count (4 by default).

## Open items

Every miss stands in `signoff/pending` with its figure, and runs/top_signoff_3.rst gives each its likely cause. In short:

- Fourth layout (`top_signoff_3`): one hold endpoint at -0.9 ps at FF; 20 clock pins at 65.2 ps of slew at TT (limit 60); 7 data pins over the 0.32 ns slew limit at SS (worst 0.4456 ns at `wire21324/A`); `u_register_port.request_level` at the end of chain 169, which fails crossings. With the corrected partition views sign-off's timing checks also read the partition reset inputs at -19.6 ps and `scan_in[145]` at -18.0 ps (runs/top_eco_2.rst). The second ECO round addresses each of these; its result has no sign-off figures in this commit.
- The second ECO round's router stopped once with DRT-1231 on a scan flop's SE pin; the retry (a2e258d) cleared that cell's nets and routed again from the start, which took about as long again (about 50 minutes an attempt at 8 threads), and ended with 433 shorts that stayed from its fifth iteration to its thirtieth. Why the second attempt left them is not traced. The third round's router reads the whole die in each iteration: its iteration 0 alone took about 25 minutes for 259 nets. The top's router needs 25 to 30 GB at 8 threads, so two top routes, or a route beside the activity builds, do not fit in this machine's 47 GB; two runs this session were killed for memory.
- The partition's timing views were built without parasitics until d5a3bee (runs/top_eco_2.rst). Every top layout so far was placed, clocked and routed on those views; the second ECO round is the first stage to read the corrected ones. A rebuild of the top from its floorplan on the corrected views reached global route (hold -4.3 ps, no overflow, 4,514 hold buffers in the tree stage against 3,000) and was stopped to free memory; no routed layout of it exists.
- Flat timing with sign-off's budget references (7fed49f) on the fourth layout's netlists: setup is met in every mode and corner, at SS at sign-off's own +12.6 ps. Hold fails at FF in every mode by 32.9 ps from `g_partition_reset[1].reset_pipe[1]` into `u_camera1/reset_n$_DFF_P_`. Sign-off passed that path through the old partition view; with the corrected view it reads -19.6 ps there, and the 13 ps between the two readings is not traced. Shift at SS reads -6.6 ps at `scan_in[145]`. Shift and capture still find 9 unconstrained endpoints, the D pins of reset flops that take `core_rst_n` through the reset synchronizer's test-mode bypass, a port with only its max-delay bound. Flat timing has not run on the second round's result.
- The shift workload's activity was not made for the fourth layout (two runs collided on one temporary file, fixed in b6e6d52), nor for the second round's netlist (both runs were stopped in their Verilator builds to free memory for the third round's router), so the IR script and `make netlist-sim` have not read the fourth layout or the second round's result.
- The ECO stage's router stopped with DRT-1231 twice on the third layout, after 753 hold buffers. With the scan-input hold moved to the tree and global-route stages, the fourth layout's ECO changed 235 nets and routed to 0 violations without stopping. The retry on DRT-1231 (c84337e) first ran in the second round, where it found no pin in the stage's log file and stopped the stage; since a2e258d it reads the router's output and routed again.
- The shift workload's activity window opened one round early, because it counted a phase 3 pulse before the power-on reset. The check is fixed and passes on the second layout's netlists in a scratch run, and it fails with the window opened one round early. The IR script read that run's SAIF on the second layout with the same figures as before (shift 133.80 mW, 1.021% at the top against painting's 1.362%). Neither has run on the third layout yet. Verilator also counts one toggle at the window's start for every net that is high then.
- The top is 88,031 cells against the 45,000 that the size check allows. The radar intake (about 37,600 cells at one point every two cycles) and the pose interpolator (17,300) account for most of it, each pipelined for 1.0 ns at SS. The requirements' estimate of 15,000 cells for the top does not cover the function they ask for.
- The partition is signed off with small margins: setup +5.7 ps and hold +6.4 ps. Its RTL check rests 94 of 21,220 multiplier compare points on random cycles, as the check's note says. Three partition mutants survive, listed with reasons in runs/partition_rebuild_1.rst; two of those reasons come from reading the RTL and no proof was run.
- The painting activity for the top's own nets comes from a generated toggle monitor, because Verilator stops with an internal error (V3Localize) when it traces the top together with the bench; the partitions' activity comes from Verilator's own trace.
- The staging memory has one port, so at 1.5 camera hits a point the four cameras together receive at most 0.6 points a cycle, just under their combined 0.67 (design review, finding S1).
- The intake accepts one radar beat every two cycles, so a 16k-point frame needs at least 32 us on the radar port.
