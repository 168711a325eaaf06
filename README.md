# Hermit-PPU

Hermit-PPU is the radar-camera point-painting block of a fusion SoC. It takes radar points on an AXI4-Stream port, moves each point into the vehicle frame at frame start, projects it into every camera that sees it with the pose of the exposure group it lands in, and returns the bilinear blend of eight INT8 feature channels around the landing point. It is built on ASAP7 for 1,000 MHz at SS (0.63 V, 100 C) as four identical hardened camera partitions (`camera_partition`) around a shared top (`hermit_ppu`), with 47 SRAMs.

![Routed top of the fifth layout, built by make from its floorplan (top_signoff_6): four partitions around the spine, under the M7 to M9 power mesh](doc/images/hermit_ppu_final.png)

**The design is not signed off.** The partition is signed off: its whole sign-off run, on a layout rebuilt from the committed files, ends in SIGNOFF PASS with the same figures as `partition_rebuild_1`. The top's last whole sign-off run with a verdict is the one on 192cea1 in runs/top_signoff_7.rst, on the fifth layout: SIGNOFF FAIL with 27 checks passed, size open by its pending row (88,029 cells against 45,000, a limit that misstates what the required function needs), and crossings at 20 of 22, because the new setup false path on the scan inputs in the functional modes made sign-off read those 176 paths as asynchronous. The crossing entry of ec27bb2 lists them, and the crossings check alone on the fifth layout then passes 23 of 23. A whole run on ec27bb2 had passed 18 checks, slack and crossings among them, when the machine was replaced, so it has no verdict. Slack passes in every mode and corner (setup +4.3 ps at SS, hold +4.6 ps at FF), and so do electrical (worst slew 0.3097 ns against 0.32 ns), clocks (clock slew 53.08 ps at TT, port skew 46.1 ps against 50 ps), DRC, LVS, equivalence and IR drop (1.472% and 1.5331%). The build folder was lost with the machine, and `make` rebuilt both levels from ec27bb2 (the sixth layout, runs/top_route_7.rst). Its partition ends in SIGNOFF PASS with the same figures as `partition_rebuild_1`, and its top is routed to 0 violations through ECO round 1, but its round 2, GDS and sign-off have not run, so the top's figures below are still the fifth layout's.

The fifth layout is the first that a clean `make` builds: the top from its floorplan on the corrected partition views, with the RTL of 61fde85, the layout scripts of 151ad64, the constraints of d8b14d3 and the bench of 93a6e93 (runs/top_route_6.rst). The partition's layout, GDS and views were not rebuilt for it: they are those of `partition_rebuild_1`, built by `make`, and the run's command line held them, the top's synthesized netlist and the constraints (whose change touches only the test modes, which no flow stage reads) with make's `-o`. Its ECO stage has two rounds. The second takes all the repairs that the fourth layout's rounds 2 to 4 found one at a time (runs/top_eco_4.rst), and its test-clock hold pass and scan-input pass now time the extracted wires, since on the fourth layout the first read the spine scan path from `bist_program[48]` at +32.3 ps on placement estimates against +0.034 ps on the extraction. The fourth layout's record stands in runs/top_signoff_5.rst (SIGNOFF OPEN, only size open), and its figures are replaced below.

In test mode both reset synchronizers are bypassed, so the tester now holds `core_rst_n` and `reg_rst_n` high while `test_mode` is 1 and resets the block in the functional mode first (interface document, section Scan), as the scan simulations already did. Shift and capture hold both by case analysis (d8b14d3). Before that, the project's flat timing check found 9 reset registers' D pins unconstrained in those modes.

RTL is frozen as of 61fde85. The last RTL change resets the clock controller's scan enable register asynchronously, because the top's reset simulation and the sign-off bench on the final netlist saw handshake outputs high or unknown during a reset. From here on an RTL change needs a reason from a report, a review or a failing test. The outlines at freeze are in the floorplan document: partition core 125.93 x 189.00 um at 51.9% (die 128.63 x 191.70 um), top die 342.36 x 390.69 um.

## Targets and results

Each figure names its run (runs/) and commit. Partition figures come from `partition_rebuild_1` (RTL of 61fde85, scripts of 964ebda). Top layout figures come from the fifth layout and its sign-off run `top_signoff_6` (RTL of 61fde85, layout scripts of 151ad64, constraints and sign-off configuration of d8b14d3, bench of 93a6e93; runs/top_route_6.rst and runs/top_signoff_6.rst), and the project's own checks on it ran with the scripts of 93a6e93. Bench figures come from `top_signoff_6` (bench of 93a6e93). Earlier layouts and their figures are in runs/table.rst.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | met after routing; within 50 ps after placement | partition +5.7 ps; top +4.3 ps in func and mbist, +105.6 ps in shift and capture | `partition_rebuild_1`, `top_signoff_6` |
| hold at SS and FF with 8 ps uncertainty | met in every mode | partition +6.4 ps; top +4.6 ps at FF in every mode, +32.7 ps at SS | `partition_rebuild_1`, `top_signoff_6` |
| paint latency, 16k-point balanced frame | at most 60,000 ns | 43,558 ns | `top_signoff_6` bench `workload` |
| cycles a point per camera, two passes | at most 6.0 | 6.000 | bench `two_pass`, runs/bench_rate.rst |
| cycles a point per camera, three passes | at most 9.0 | 9.000 | bench `three_pass` |
| azimuth-sorted frame | information only | 94,150 ns | bench `sorted` |
| partition cells | 48,000 planned (24,000 estimated) | 37,105 synthesized | `partition_rebuild_1`, `runs/synth_memories.rst` |
| top cells | 30,000 planned, 45,000 allowed (15,000 estimated) | **88,031** (miss) | `top_signoff_6` |
| partition utilization at floorplan, aspect | 52%, about 1.5:1 | 51.9%, core 125.93 x 189.00 um (1.501) | floorplan log, `make check-physical-partition` |
| scan chains | at most 250 flops, within 5% | 176 chains of 234 to 236 flops (0.85%) | `make check-physical-top` on `top_signoff_6`'s layout |
| SLVT share | at most 25% | partition 0.11%; top 0.09% (92 of 102,359 cells) | same |
| hold-buffer share of cell area | partition 8%, top 10% | top 2.98% (6,227 cells, 454.0 of 15,248.3 um2) | same |
| channels, M7 reservation | channels at most 12 um; a third of M7 free | widest channel 6.984 um; 33.65% of the M7 tracks free | same |
| shift-clock groups | 800 ps apart, skew at most 100 ps | group 0 skew 55.4 ps at SS and 27.8 ps at FF; closest groups 884.0 ps apart at SS and 940.8 ps at FF (passes) | `make check-shift-clocks` on `top_signoff_6`'s layout |
| clock slew at TT, port skew | 60 ps; 50 ps | clock slew 53.08 ps (passes); port skew at most 46.1 ps on core_clk at SS (passes) | `top_signoff_6` |
| signal slew at SS | 0.32 ns | 0 pins over, worst 0.3097 ns at `place12338/Y`; capacitance worst 18.67 of 23.04 fF (passes) | `top_signoff_6` |
| static IR drop | 1.6% at the top and 0.8% in a partition (locked), 3% per rail in all | sign-off: partition passes; top 1.472% on VDD and 1.5331% on VSS (passes). The project's script at 1.25 times the painting workload, the worse one: partition 0.652% and 0.566% (limit 1.00%), top 0.955% and 1.029% (limit 2.00%), rail totals 1.607% and 1.594% against 3% (passes) | `top_signoff_6`; script: runs/top_signoff_7.rst (fifth layout, scripts of 94a5145) |
| DRC, antennas, LVS | clean | both levels clean (the kit has no antenna rules; at the top the deck ran on 280 of 1,400 windows, as the tool does at this size) | `partition_rebuild_1`, `top_signoff_6` |
| clock-domain crossings | every crossing listed with its scheme | partition passes; top **20 of 22** in the whole run on 192cea1 (miss: the 176 scan input paths that its setup false path makes asynchronous in func and mbist), 23 of 23 in the check alone with the entry of ec27bb2 | `partition_rebuild_1`, runs/top_signoff_7.rst |
| mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 and 19 of 20 (3 survivors listed in runs/partition_rebuild_1.rst); top 28 of 30 and 19 of 20 in control (3 survivors, reasons in runs/top_signoff_6.rst) | `partition_rebuild_1`, `top_signoff_6` |
| coverage | 90% of lines and branches | passes at both levels (top 99.24% of lines, 98.38% of branches) | same |
| scan shift, capture and reset simulations | pass on the final netlist | `make netlist-sim` on `top_signoff_6`'s netlists passes (scan shift through every chain, reset simulations on netlist and RTL, shift, capture and shift from each counter phase); sign-off's gate-level simulation passes 24 of 24 | `make netlist-sim` on `top_signoff_6`'s layout |
| flat timing | met across the hierarchy | partition passes in all four modes at SS and FF; top with sign-off's budget references and the constraints of d8b14d3: **setup -29.8 ps at SS in func and mbist** (miss, `scan_in[102]` to a camera 2 scan input, a path that 192cea1 no longer times for setup in those modes), shift and capture met (setup +105.6 ps at SS), hold met everywhere (+4.6 ps at FF), no unconstrained endpoint in shift and capture. Not run with the constraints of 192cea1 | `make check-flat-timing` on `top_signoff_6`'s layout |
| scan inputs in the functional modes | every endpoint of a scan input is a data pin that the mode leaves unread | func and mbist: 176 ports reach 176 endpoints, each an SI pin with `scan_en` at 0 (passes) | `make check-scan-inputs` on the fifth layout, runs/top_signoff_7.rst |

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
| `make place-top`, `make cts-top`, `make final-top` | the partition's views from its routed layout (one session a corner, each timed on its extracted parasitics), then the top through placement, its clock trees, routing, two ECO rounds (the second on parasitics extracted as sign-off extracts them, at SS, TT and FF, with `test_mode` free for its slew repair, 8 ps more hold uncertainty at the partitions' clock pins, and the test-clock hold pass and the scan inputs timed on the extraction; `TOP_ECO_LAST=5_eco3.odb` adds a third round that repeats the second; an attempt whose router stops with DRT-1231 is routed again in a new session, up to three attempts a round), fill and GDS (the GDS takes each partition's layout from its own GDS) |
| `make activity` | the painting and shift workloads' switching activity from the gate-level netlists, for the IR script |
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own scripts, `make formal` among them. The top's detailed routing stops after 30 iterations (`TOP_DRT_END_ITER`), and the ECO stage routes the nets of any violations left again; on this machine the top's fifth layout took 84 minutes to route, and its two ECO rounds 62 and 43 minutes of routing; from the floorplan to the GDS took four and a half hours |
| `openroad -exit -no_init -python flow/power_sources.py DATABASE signoff/hermit_ppu.toml` | rewrites the top's generated feed points (the bump array) in its sign-off configuration |
| `make netlist-sim` | scan shift through every chain, shift, capture and shift from each counter phase, and the four-state reset simulation, on each level's final netlist |
| `make check-physical` | the project's physical checks: chains across the levels, hold-buffer and SLVT shares, utilization and aspect, channels and the M7 reservation, shift-clock groups, IR drop at 1.25 times the workloads, flat timing, and the scan inputs' loads in the functional modes |
| `make formal` | SymbiYosys proofs for four surviving mutants, in the projection loop and the bilinear gather, that their outputs stay equal where they are used, each with a task on a wrong input that must fail (tests/formal/README.rst) |
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |

The project's own checks cover what the command does not measure, and each is shown failing on a damaged input: `tests/test_check_floorplan.py` and `tests/test_physical_checks.py` for the floorplan and physical checks, `tests/test_netlist_checks.py` for the netlist simulations, and `make test-finish-checks` for the supply check and the GDS stream. `flow/check_placed.tcl` fails on an unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply, in each mode. The clock controller's unit test (`make unit-clock`) fails when a closed round is removed, and the TAP's (`make unit-tap`) when its state register loses the asynchronous reset. `flow/chain_ends.tcl` stops when a chain's last register is a synchroniser's and the register before it can't take its place (seen in a scratch session with `csr_ack` added to the registers it keeps off chain ends), and when a swap changes any load of the two registers' outputs other than scan inputs and scan ports (seen in a scratch session on the fourth layout's first-round database with the join point of 9f0ddf1 forced); no test in the repository repeats either, since both need a routed top.

CI in a fresh clone of ec27bb2 passed all 12 steps in about 47 minutes (2,818 s of steps), run with `THREADS=4 SIGNOFF_JOBS=4` beside the partition's layout build. Later commits add `make formal`, which CI does not run, and change records and documents; CI was not run again on them. CI does not run the ECO stage or `flow/chain_ends.tcl`, and does not place the top or build the partition's clock tree, so 10 of the project's Python tests skip there, and say so.

`build/` may be a link to a cache folder. `THREADS` sets the OpenROAD thread count (4 by default).

## Open items

Every miss stands in `signoff/pending` with its figure, and runs/top_signoff_6.rst, runs/top_signoff_7.rst, runs/top_route_6.rst and runs/top_route_7.rst give the causes. In short:

- The whole run on 192cea1 fails crossings on two items, the 176 paths from `scan_in` into the partitions in func and mbist, which its new setup false path makes asynchronous and no entry listed. `top_signoff_6`'s miss (chain 169 ending on `u_register_port.held_wdata[15]`) no longer fails, with the `scan_out` entry first. The entry of ec27bb2 lists the scan input paths, and the crossings check alone then passes 23 of 23 on the fifth layout; no whole run with it has ended.
- The project's flat timing check failed setup in func and mbist at SS by 29.8 ps on the fifth layout, from `scan_in[102]` to a scan input of camera 2 (`u_projection_loop.ring_seq[4][12]`/SI). Since 192cea1 the functional modes time no setup from the scan inputs, because their only loads are SI pins that `scan_en` at 0 leaves unread, which `make check-scan-inputs` checks on the final netlists (runs/top_signoff_7.rst). Flat timing has not run with that constraint yet.
- The build folder was lost with the machine during the whole sign-off run on ec27bb2, which has no verdict. The sixth layout, rebuilt from ec27bb2 with the scan inputs' false path in every flow stage, has reached the end of its first ECO round (0 router violations, hold -12.3 ps on the flow's extraction). Its second ECO round, finish, GDS, the top's whole sign-off run, flat timing, the scan input check, the netlist simulations, the activity and IR scripts and the physical checks on it are still to run. On this machine its detailed route took 139 minutes against 84 for the fifth layout.
- The top's router needs up to 33 GB at 8 threads: the fifth layout's detailed route took 84 minutes and its ECO rounds 62 and 43. Two top routes, or a route beside the activity builds, do not fit in this machine's 47 GB; sign-off beside both Verilator activity builds did not either.
- Three top mutants survive the bench (`projection_reciprocal.sv:158`, `projection_loop.sv:365`, `pose_interpolator.sv:178`). `make formal` proves that the first changes no output of the projection loop, that the second changes its result fields only while `result_valid` is low, and that the bilinear gather lets those fields reach no output or state while `result_valid` is low (runs/top_signoff_7.rst). That the two proofs chain to the partition's ports is argued in tests/formal/README.rst, not proved as one miter. A test for the third would pin timing that the specification leaves free (runs/top_signoff_6.rst).
- Verilator counts one toggle at the window's start for every net that is high then.
- The top is 88,031 cells against the 45,000 that the size check allows. The radar intake (about 37,600 cells at one point every two cycles) and the pose interpolator (17,300) account for most of it, each pipelined for 1.0 ns at SS. The requirements' estimate of 15,000 cells for the top does not cover the function they ask for.
- The partition is signed off with small margins: setup +5.7 ps and hold +6.4 ps. Its RTL check rests 94 of 21,220 multiplier compare points on random cycles, as the check's note says. Three partition mutants survive, listed in runs/partition_rebuild_1.rst. `make formal` now proves for two of them that the projection loop's and the bilinear gather's outputs stay equal where they are used: the `ring_frame` mutant under the condition that a point taken while the loop is busy carries the frame of the one before it, and the `finish_fields[22]` mutant for every valid record (runs/top_route_7.rst). The steps from there to the partition's ports rest on reading the point queue, the intake and the return queue. The third needs 262,144 records from one camera, which no bench run reaches.
- The painting activity for the top's own nets comes from a generated toggle monitor, because Verilator stops with an internal error (V3Localize) when it traces the top together with the bench; the partitions' activity comes from Verilator's own trace.
- The staging memory has one port, so at 1.5 camera hits a point the four cameras together receive at most 0.6 points a cycle, just under their combined 0.67 (design review, finding S1).
- The intake accepts one radar beat every two cycles, so a 16k-point frame needs at least 32 us on the radar port.
