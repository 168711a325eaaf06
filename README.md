# Hermit-PPU

Hermit-PPU is the radar-camera point-painting block of a fusion SoC. It takes radar points on an AXI4-Stream port, moves each point into the vehicle frame at frame start, projects it into every camera that sees it with the pose of the exposure group it lands in, and returns the bilinear blend of eight INT8 feature channels around the landing point. It is built on ASAP7 for 1,000 MHz at SS (0.63 V, 100 C) as four identical hardened camera partitions (`camera_partition`) around a shared top (`hermit_ppu`), with 47 SRAMs.

![Top of the seventh layout after its ECO round 3 (build/hermit_ppu/5_eco3.odb, routed to 0 violations; built by make from the files of 0774d05), drawn by `LEVEL=hermit_ppu DATABASE=5_eco3.odb PICTURE=... QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/picture.tcl`: four partitions around the spine, under the M7 to M9 power mesh](doc/images/hermit_ppu_routed.png)

**The design is not signed off.** The top's whole sign-off run on its seventh layout, `top_signoff_10`, ends SIGNOFF OPEN: every check passes except size, which stays open by its pending row (87,830 cells against 45,000, a limit that does not cover the function that the requirements ask for; see Open items). The partition is signed off (SIGNOFF PASS, `partition_rebuild_1`, runs/top_route_8.rst). The seventh layout carries the repairs below (RTL of 5354bee, scan and constraints of 497dce2). It was built by `make` from the files of 0acf7fb to ECO round 2 and finished by ECO round 3, which rebuilds the registered scan enable's buffers as a tree (`flow/scan_enable_tree.tcl`, 0774d05; `make -o flow/eco.tcl -o flow/scan_enable_tree.tcl TOP_ECO_LAST=5_eco3.odb final-top`, so that rounds 1 and 2 stand as routed). A fresh `make` builds that tree in ECO round 1, which no fresh build has yet run. On this layout sign-off reads setup +6.2 ps at SS in func and mbist and +71.7 ps in shift and capture, hold +6.08 ps at FF, and IR drop 1.5923% on VDD against 1.6%. The runs, the miss that round 3 mends and the router's DRT-1231 stops are recorded in runs/top_route_8.rst, runs/top_signoff_9.rst and runs/top_signoff_10.rst. The project's own checks pass on it, the IR script among them, run on the gate-level activity of this layout's netlists.

The repairs, each with a bench test that fails on the earlier RTL:

- A feature map that completed after its frame's pose tables could leave `featk_ready` low for good, because the feature skid reopened only if the partition's ready was still low when its closing wait ended. It now remembers a low seen after the map's last beat was sent (test `late_maps`).
- A core reset during a register access made the core side execute the access again after the reset, and cleared `ODO_INDEX` and the odometry holding register, so a later `ODO_DATA7` write stored into entry 0. The core side now ends a taken access as done and never takes it again, and the core reset keeps `ODO_INDEX` and the holding register with the history (test `access_reset`).
- `radar_tready` and the `featk_ready` took a beat at the first edge after `core_rst_n` asserted. Their registers now take the synchronized core reset asynchronously (test `reset_handshake`).
- The TAP's shift registers and the synchronizers' second stages were off the scan chains, and `scan_en` was timed in no mode. Both are on chains now, and shift and capture time `scan_en` as an input. The top's physical check fails on a plain register outside the floorplan document's list (section Clocks and modes).

The sign-off bench runs at most 12 runs, so each new test runs after a related one in the same run (`+test=frames,late_maps`, `odometry,access_reset` and `resets,reset_handshake`), each from its own power-on reset. The chain-end step of the top's ECO rounds (`flow/port_skew.tcl`) now moves a register only to a leaf within 30 um whose worst sink slew at TT is at most 45 ps, because on the sixth layout's third round it left two leaves at 65.7 and 65.5 ps against 60 ps (runs/top_route_7.rst).

The sixth layout, built by `make` from ec27bb2 (RTL of 61fde85, constraints of 192cea1), and its runs are recorded in runs/top_route_7.rst and runs/top_signoff_8.rst, the fifth in runs/top_route_6.rst, runs/top_signoff_6.rst and runs/top_signoff_7.rst.

In test mode both reset synchronizers are bypassed, so the tester holds `core_rst_n` and `reg_rst_n` high while `test_mode` is 1 and resets the block in the functional mode first (interface document, section Scan). Shift and capture hold both by case analysis.

RTL changes need a reason from a report, a review or a failing test. The last change is 5354bee, for the faults above. The outlines are in the floorplan document: partition core 125.93 x 189.00 um at 51.9% (die 128.63 x 191.70 um), top die 342.58 x 390.69 um.

## Targets and results

Each figure names its run (runs/) and commit. Partition figures come from `partition_rebuild_1` (RTL of 61fde85, scripts of 964ebda), whose figures the seventh layout's partition repeated exactly (runs/top_route_8.rst). Top layout figures come from the seventh layout after ECO round 3 and its sign-off run `top_signoff_10` (built by `make` from the files of 0acf7fb to ECO round 2 and of 0774d05 for round 3: RTL of 5354bee with the repairs, scan and constraints of 497dce2; runs/top_route_8.rst and runs/top_signoff_10.rst), and the project's own checks on it ran with the scripts of 19e5393. Bench figures come from `top_signoff_10`. Earlier layouts and their figures are in runs/table.rst.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | met after routing; within 50 ps after placement | partition +5.7 ps; top +6.2 ps in func and mbist (`radar_tvalid` to `u_intake.head_data[26]`), +71.7 ps in shift and capture | `partition_rebuild_1`, `top_signoff_10` |
| hold at SS and FF with 8 ps uncertainty | met in every mode | partition +6.4 ps; top +6.08 ps at FF in every mode, +30.0 ps at SS | `partition_rebuild_1`, `top_signoff_10` |
| paint latency from the last feature beat to `paint_tlast`, 16k-point balanced frame | at most 60,000 ns | 43,558 ns | `top_signoff_10` bench `workload` |
| cycles a point per camera, two passes | at most 6.0 | 6.000 | bench `two_pass`, runs/bench_rate.rst |
| cycles a point per camera, three passes | at most 9.0 | 9.000 | bench `three_pass` |
| azimuth-sorted frame | information only | 94,150 ns | bench `sorted` |
| partition cells | 48,000 planned (24,000 estimated) | 37,105 synthesized | `partition_rebuild_1`, `runs/synth_memories.rst` |
| top cells | 30,000 planned, 45,000 allowed (15,000 estimated) | **87,830** by sign-off's count (miss) | `top_signoff_10` |
| partition utilization at floorplan, aspect | 52%, about 1.5:1 | 51.9%, core 125.93 x 189.00 um (1.501) | floorplan log, `make check-physical-partition` |
| scan chains | at most 250 flops, within 5% | 176 chains of 235 to 237 flops (0.85%), no top scan flop off a chain; 46 plain registers, each in a group of the floorplan document's list (25 asynchronously reset, 8 clock controller, 7 partition reset pipes, 6 synchronizer first stages) | `make check-physical-top` on the seventh layout after ECO round 3 |
| SLVT share | at most 25% | partition 0.11%; top 0.03% (29 of 102,075 cells) | same |
| hold-buffer share of cell area | partition 8%, top 10% | partition 0.94%; top 2.87% (6,018 cells, 438.7 of 15,264.4 um2) | same |
| channels, M7 reservation | channels at most 12 um; a third of M7 free | widest channel 6.984 um; 33.63% of the M7 tracks free | same |
| shift-clock groups | 800 ps apart, skew at most 100 ps | group 0 skew 54.6 ps at SS and 27.4 ps at FF; closest groups 884.7 ps apart at SS and 941.2 ps at FF (passes) | `make check-shift-clocks` on the seventh layout after ECO round 3 |
| clock slew at TT, port skew | 60 ps; 50 ps | clock slew 46.493 ps; port skew on core_clk 36.48 ps at SS, 32.6 ps at TT, 30.5 ps at FF (`u_packer.queue_entry[2][144]`; passes) | `top_signoff_10` |
| signal slew at SS | 0.32 ns | 0 pins over, worst 0.3079 ns at `place12679/Y`; capacitance worst 20.3 of 23.04 fF (passes) | `top_signoff_10` |
| static IR drop | 1.6% at the top and 0.8% in a partition (locked), 3% per rail in all | sign-off: partition passes; top 1.5923% on VDD and 1.513% on VSS (passes). The project's script at 1.25 times the painting workload, the worse one, with the 16 um pads and sign-off's bump array: partition 0.652% and 0.566% (limit 1.00%), top 1.677% and 1.382% (limit 2.00%), rail totals 2.330% and 1.948% against 3% (passes) | `top_signoff_10`; script: `make check-ir-partition check-ir-top` on `make activity` of the same netlists (runs/top_signoff_10.rst) |
| DRC, antennas, LVS | clean | both levels clean (the kit has no antenna rules; at the top the deck's markers of the rules that stock blocks break are not judged, as the tool does) | `partition_rebuild_1`, `top_signoff_10` |
| clock-domain crossings | every crossing listed with its scheme | partition passes; top 23 of 23 | `partition_rebuild_1`, `top_signoff_10` |
| mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 and 19 of 20 (3 survivors listed in runs/partition_rebuild_1.rst); top 27 of 30 and 19 of 20 in control (survivors `projection_reciprocal.sv:158`, `pose_interpolator.sv:178`, `feature_skid.sv:114`, and `projection_loop.sv:365` in control; reasons in runs/top_signoff_6.rst and runs/top_route_8.rst, proofs for three in `make formal`) | `partition_rebuild_1`, `top_signoff_10` |
| coverage | 90% of lines and branches | passes at both levels (top 99.25% of lines, 98.68% of branches) | same |
| scan shift, capture and reset simulations | pass on the final netlist | `make netlist-sim` on the netlists of the seventh layout after ECO round 3 passes (scan shift through every chain, reset simulations on netlist and RTL, shift, capture and shift from each counter phase); sign-off's gate-level simulation passes 24 of 24 | `make netlist-sim`, `top_signoff_10` |
| flat timing | met across the hierarchy | partition alone passes in all four modes at SS and FF (`partition_rebuild_1`'s layout); top, flat with its partitions, with sign-off's budget references: passes in all four modes (setup +6.2 ps at SS in func and mbist, +71.7 ps in shift and capture; hold +30.0 ps at SS, +6.1 ps at FF) | `make check-flat-timing` on `top_signoff_10`'s netlists and parasitics |
| scan inputs in the functional modes | every endpoint of a scan input is a data pin that the mode leaves unread | func and mbist: 176 ports reach 176 endpoints, each an SI pin with `scan_en` at 0 (passes) | `make check-scan-inputs` on `top_signoff_10`'s netlists |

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
| `make place-top`, `make cts-top`, `make final-top` | the partition's views from its routed layout (one session a corner, each timed on its extracted parasitics), then the top through placement, its clock trees, routing, two ECO rounds (the second on parasitics extracted as sign-off extracts them, at SS, TT and FF, with `test_mode` free for its slew repair, 8 ps more hold uncertainty at the partitions' clock pins, and the test-clock hold pass and the scan inputs timed on the extraction; `TOP_ECO_LAST=5_eco3.odb` adds a third round that repeats the second; an attempt whose router stops with DRT-1231 clears the wires of every cell that the router names and is routed again in a new session, up to four attempts a round), fill and GDS (the GDS takes each partition's layout from its own GDS) |
| `make activity` | the painting and shift workloads' switching activity from the gate-level netlists, for the IR script |
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own scripts, `make formal` among them. The top's detailed routing stops after 30 iterations (`TOP_DRT_END_ITER`), and the ECO stage routes the nets of any violations left again; on an earlier machine the top's fifth layout took 84 minutes to route, and its two ECO rounds 62 and 43 minutes of routing, and from the floorplan to the GDS four and a half hours; on the present machine the sixth layout took about nine hours from the floorplan to the GDS (runs/top_route_7.rst) |
| `openroad -exit -no_init -python flow/power_sources.py DATABASE signoff/hermit_ppu.toml` | rewrites the top's generated feed points (the bump array) in its sign-off configuration |
| `make netlist-sim` | scan shift through every chain, shift, capture and shift from each counter phase, and the four-state reset simulation, on each level's final netlist |
| `make check-physical` | the project's physical checks: chains across the levels, hold-buffer and SLVT shares, utilization and aspect, channels and the M7 reservation, shift-clock groups, IR drop at 1.25 times the workloads, flat timing, and the scan inputs' loads in the functional modes |
| `make formal` | SymbiYosys proofs for five surviving mutants, in the projection loop, the bilinear gather and the feature skid, that their outputs stay equal where they are used, each with a task on a wrong input that must fail (tests/formal/README.rst) |
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |

The project's own checks cover what the command does not measure, and each is shown failing on a damaged input: `tests/test_check_floorplan.py` and `tests/test_physical_checks.py` for the floorplan and physical checks, `tests/test_netlist_checks.py` for the netlist simulations, and `make test-finish-checks` for the supply check and the GDS stream. `flow/check_placed.tcl` fails on an unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply, in each mode. The clock controller's unit test (`make unit-clock`) fails when a closed round is removed, and the TAP's (`make unit-tap`) when its state register loses the asynchronous reset. `flow/chain_ends.tcl` stops when a chain's last register is a synchroniser's and the register before it can't take its place (seen in a scratch session with `csr_ack` added to the registers it keeps off chain ends), and when a swap changes any load of the two registers' outputs other than scan inputs and scan ports (seen in a scratch session on the fourth layout's first-round database with the join point of 9f0ddf1 forced); no test in the repository repeats either, since both need a routed top.

CI in a fresh clone of bdc78ff passed all 12 steps in 3,220 s of steps, run with `THREADS=4 SIGNOFF_JOBS=4` beside the painting activity run and the IR script (and on 6389b13 in 3,054 s). Later commits change records, `signoff/pending` and this file only. CI does not run `make formal`. CI does not run the ECO stage or `flow/chain_ends.tcl`, and does not place the top or build the partition's clock tree, so 11 of the project's Python tests skip there, and say so.

`build/` may be a link to a cache folder. `THREADS` sets the OpenROAD thread count (4 by default).

## Open items

Every miss stands in `signoff/pending` with its figure, and runs/top_signoff_10.rst, runs/top_signoff_9.rst, runs/top_route_8.rst and the earlier records give the causes. In short:

- A fresh build strings the registered scan enable's 16,614-pin net at its clock tree stage: the placement session holds that register's output (functional mode), so its `repair_design` passes the net by, and the clock tree stage's, with the mode pins free, buffers the placed net as strings (47 buffers in series on the seventh layout, -160.8 ps in shift and capture at SS in `top_signoff_9`). The flow cuts setup through the register in its own sessions, since the path has four core cycles, so only `flow/scan_enable_tree.tcl` in the ECO rounds mends it. Building the tree at the clock tree stage would be cleaner and has not been done.
- A fourth top mutant survives the bench on the repaired RTL: `feature_skid.sv:114`, which sets the skid's "last beat sent" flag in every cycle but the one that should set it. `make formal` proves by k-induction that the skid and its mutant, each driving its own copy of the registered path to the partition's feature intake, give the same handshake and intake outputs in every cycle after a first reset of at least 3 cycles, for any pin traffic and any release timing (tests/formal/README.rst). The proof models one camera in the functional mode. That the intake's outputs are the only way to the partition's ports is argued there, not proved.
- Port skew on the core clock passes on the seventh layout (36.48 ps at SS against 50 ps); the ECO rounds' chain-end step found no chain end more than 40 ps from its clock's mean and moved none, so it has not been seen to move one on a layout that a sign-off run then read.
- Flat timing on the seventh layout passes with hold at +6.1 ps at FF, and sign-off's view-based figure is +6.08 ps. The sign-off tool's notes put flat hold inside a block 4 to 6 ps below a view's, so these margins are thin.
- The top's router needs up to 33 GB at 8 threads. On this machine the seventh layout's detailed route took 82 minutes and ECO round 1 about 67. In rounds 2 and 3 the router stopped with DRT-1231 five times, each time in its third iteration on the SI or SE pin of a different scan flop that the round had not touched, and the rounds routed in their fourth and third attempts, about an hour an attempt (runs/top_route_8.rst). Each attempt clears the wires of every cell that the router names, and a round may take four attempts (fc0f8ff). The cause of the stops is not known. Two top routes, or a route beside the activity builds, do not fit in this machine's 47 GB.
- After round 2's fourth attempt wrote its database and report, the stage stopped with a Tcl error from the `clock` command (`unknown or ambiguous subcommand "leaves"`) at the end of its report block; the same block in a scratch session on the written database, without the route, passed, and the cause was not found. The block now runs in a procedure that prints the error's trace (402952a). The finish stage and GDS were run with the Makefile's own commands after it.
- Sign-off's IR drop on VDD is 1.5923% against the 1.6% limit on the seventh layout after ECO round 3 (1.4719% on the sixth), at a clock leaf buffer of camera 0's feature skid; the cause of the rise was not read.
- Three more top mutants survive the bench (`projection_reciprocal.sv:158`, `projection_loop.sv:365`, `pose_interpolator.sv:178`). `make formal` proves that the first changes no output of the projection loop, that the second changes its result fields only while `result_valid` is low, and that the bilinear gather lets those fields reach no output or state while `result_valid` is low (runs/top_signoff_7.rst). That the two proofs chain to the partition's ports is argued in tests/formal/README.rst, not proved as one miter. A test for the third would pin timing that the specification leaves free (runs/top_signoff_6.rst).
- Verilator counts one toggle at the window's start for every net that is high then.
- The top is 87,830 cells by sign-off's count against the 45,000 that the size check allows. The radar intake (about 37,600 cells at one point every two cycles) and the pose interpolator (17,300) account for most of it, each pipelined for 1.0 ns at SS. The requirements' estimate of 15,000 cells for the top does not cover the function they ask for.
- The partition is signed off with small margins: setup +5.7 ps and hold +6.4 ps. Its RTL check rests 94 of 21,220 multiplier compare points on random cycles, as the check's note says. Three partition mutants survive, listed in runs/partition_rebuild_1.rst. `make formal` now proves for two of them that the projection loop's and the bilinear gather's outputs stay equal where they are used: the `ring_frame` mutant under the condition that a point taken while the loop is busy carries the frame of the one before it, and the `finish_fields[22]` mutant for every valid record (runs/top_route_7.rst). The steps from there to the partition's ports rest on reading the point queue, the intake and the return queue. The third needs 262,144 records from one camera, which no bench run reaches.
- The painting activity for the top's own nets comes from a generated toggle monitor, because Verilator stops with an internal error (V3Localize) when it traces the top together with the bench; the partitions' activity comes from Verilator's own trace.
- The staging memory has one port, so at 1.5 camera hits a point the four cameras together receive at most 0.6 points a cycle, just under their combined 0.67 (design review, finding S1).
- The intake accepts one radar beat every two cycles, so a 16k-point frame needs at least 32 us on the radar port.
