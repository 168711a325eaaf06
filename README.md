# Hermit-PPU

Hermit-PPU is the radar-camera point-painting block of a fusion SoC. It takes radar points on an AXI4-Stream port, moves each point into the vehicle frame at frame start, projects it into every camera that sees it with the pose of the exposure group it lands in, and returns the bilinear blend of eight INT8 feature channels around the landing point. It is built on ASAP7 for 1,000 MHz at SS (0.63 V, 100 C) as four identical hardened camera partitions (`camera_partition`) around a shared top (`hermit_ppu`), with 47 SRAMs.

![Routed top: four partitions around the spine, with the M7 to M9 power mesh](doc/images/hermit_ppu_final.png)

**The design is not signed off.** The partition is signed off: its whole sign-off run on the routed layout after the ECO stage ends in SIGNOFF PASS (`partition_eco_1`). The top is routed and streamed to GDS (`top_route_2`), and its first whole sign-off run ends in SIGNOFF FAIL (`top_signoff_1`, runs/top_signoff_1.rst): 18 checks pass, and gatesim, routing, IR, DRC, LVS, slack, clocks and electrical fail, each with a cause found and listed in `signoff/pending`. The scripts and RTL committed since that run carry the fixes for the next top layout, which has not been built yet.

RTL is frozen as of 61fde85. The last RTL change resets the clock controller's scan enable register asynchronously, because the top's reset simulation and the sign-off bench on the final netlist saw handshake outputs high or unknown during a reset. From here on an RTL change needs a reason from a report, a review or a failing test. The outlines at freeze are in the floorplan document: partition core 125.93 x 189.00 um at 51.9% (die 128.63 x 191.70 um), top die 342.36 x 390.69 um.

## Targets and results

Each figure names its run (runs/) and commit. Partition layout figures come from `partition_eco_1` (netlist of 6db36e1, scripts of 9f043f6). Top layout figures come from `top_route_2` and its sign-off run `top_signoff_1` (netlist of 6db36e1, layout scripts of 0ea7a24, sign-off configuration of 0ea7a24, with the feed points and crossing entries of f46a63f where the row says so). The top's own checks and netlist simulations ran on that layout and its final netlist with the scripts of 4062537. Bench figures come from `top_signoff_1`.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | met after routing; within 50 ps after placement | partition +3.3 ps; top func register paths +69.1 ps, one scan_out port -0.8 ps; shift and capture -1,746.7 ps from the scan enable (miss) | `partition_eco_1`, `top_signoff_1` |
| hold at SS and FF with 8 ps uncertainty | met in every mode | partition +6.2 ps at FF; top -120.8 ps in func at FF (547 endpoints) and -324.0 ps in shift at SS (miss) | same |
| paint latency, 16k-point balanced frame | at most 60,000 ns | 43,558 ns | `top_signoff_1` bench `workload` |
| cycles a point per camera, two passes | at most 6.0 | 6.000 | bench `two_pass`, runs/bench_rate.rst |
| cycles a point per camera, three passes | at most 9.0 | 9.000 | bench `three_pass` |
| azimuth-sorted frame | information only | 94,150 ns | bench `sorted` |
| partition cells | 48,000 planned (24,000 estimated) | 37,105 synthesized on 6db36e1 | `partition_eco_1`, `runs/synth_memories.rst` |
| top cells | 30,000 planned, 45,000 allowed (15,000 estimated) | **88,166** (miss) | `top_signoff_1` |
| partition utilization at floorplan, aspect | 52%, about 1.5:1 | 51.9%, core 125.93 x 189.00 um (1.501) | floorplan log, `make check-physical-partition` |
| scan chains | at most 250 flops, within 5% | 176 chains of 234 to 236 flops (0.85%) on the routed top | `make check-physical-top` on `top_route_2` |
| SLVT share | at most 25% | partition 0.11%; top 0.02% (15 of 99,177 cells) | same |
| hold-buffer share of cell area | partition 8%, top 10% | partition 0.85% (`partition_route_1`); top 1.49% (3,076 cells, 224.2 of 15,033.8 um2) | `make check-physical-top` on `top_route_2` |
| channels, M7 reservation | channels at most 12 um; a third of M7 free | widest channel 6.98 um; 33.63% of the M7 tracks free | same |
| shift-clock groups | 800 ps apart, skew at most 100 ps | routed top: group 0 skew 50.3 ps at SS, closest groups 922.2 ps apart at FF | `make check-shift-clocks` on `top_route_2` |
| static IR drop | 1.6% at the top and 0.8% in a partition (locked), 3% per rail in all | own script at 1.25 times the painting workload: partition 0.652% on VDD and 0.566% on VSS; top 2.819% and 3.651%, 3.471% and 4.217% with the partition's drop (miss). Sign-off's check at the top: 8.51% and 6.22% fed at the bump array (miss), 20.96% in the whole run, which fed the supplies only at the strap ends | `make check-ir-partition` and `make check-ir-top` on `top_route_2`, `top_signoff_1` and its `--only ir` rerun |
| DRC, antennas, LVS | clean | partition 0, 0, clean; top 9 router markers and 6 deck markers at ports on the die edge, and 4 LVS shorts through the partitions' tied outputs (miss) | `partition_eco_1`, `top_signoff_1` |
| clock-domain crossings | every crossing listed with its scheme | top 439 crossings, all listed, passes (`--only structure,crossings` on the `top_route_2` layout) | f46a63f |
| mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 and 19 of 20 on d92c4cf; top 27 of 30 and 17 of 20 | `top_signoff_1` |
| coverage | 90% of lines and branches | partition 99.9% and 98.3% on d92c4cf; top 98.5% and 97.3% | `top_signoff_1` |
| scan shift, capture and reset simulations | pass on the final netlist | both levels' final netlists: scan shift and capture pass; reset passes on the partition and on both RTLs and fails on the top's final netlist (handshakes unknown after the first edge of a reset, fixed in the RTL since) | `make netlist-sim` on `top_route_2` |
| flat timing | met across the hierarchy | fails: in func and mbist 85,375 endpoints are untimed, because OpenSTA passes no edge through the phase gates in the flat session, so its func figures leave the spine out; shift and capture -666 ps setup and -329 ps hold (current constraints); 191 drivers without loads are counted as unannotated | `make check-flat-timing` on `top_signoff_1`, scripts of 21c37c1 |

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
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own scripts. The top's detailed routing stops after 30 iterations (`TOP_DRT_END_ITER`), and the ECO stage routes the nets of any violations left again; on this machine the top took about 84 minutes to route and 65 more in the ECO stage |
| `openroad -exit -no_init -python flow/power_sources.py DATABASE signoff/hermit_ppu.toml` | rewrites the top's generated feed points (the bump array) in its sign-off configuration |
| `make netlist-sim` | scan shift through every chain, shift, capture and shift from each counter phase, and the four-state reset simulation, on each level's final netlist |
| `make check-physical` | the project's physical checks: chains across the levels, hold-buffer and SLVT shares, utilization and aspect, channels and the M7 reservation, shift-clock groups, IR drop at 1.25 times the workloads, flat timing |
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |

The project's own checks cover what the command does not measure, and each is shown failing on a damaged input: `tests/test_check_floorplan.py` and `tests/test_physical_checks.py` for the floorplan and physical checks, `tests/test_netlist_checks.py` for the netlist simulations, and `make test-finish-checks` for the supply check and the GDS stream. `flow/check_placed.tcl` fails on an unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply, in each mode. The clock controller's unit test (`make unit-clock`) fails when a closed round is removed, and the TAP's (`make unit-tap`) when its state register loses the asynchronous reset.

CI in a fresh clone of 964ebda (the frozen RTL and the scripts for the next top layout) passed all 12 steps in 31 minutes, run beside other jobs with `THREADS=4 SIGNOFF_JOBS=6`; that of e4cf1a7 passed in 25. CI does not place the top or build the partition's clock tree, so 10 of the project's Python tests skip there, and say so. They ran on this machine's built databases: `make test-netlist` 9 passed (with the reset simulation's new check during reset), `make test-physical` 39 passed on the routed top of `top_route_2`.

`build/` may be a link to a cache folder. `THREADS` sets the OpenROAD thread count (4 by default).

## Open items

Every miss stands in `signoff/pending` with its figure, and runs/top_signoff_1.rst gives each class its likely cause and the change that the next run makes. In short:

- The top's first whole sign-off run fails (`top_signoff_1`). The committed scripts and RTL already carry these changes for the next top layout, none of which has been built or signed off yet:
  - the scan enable register's asynchronous reset (reset behaviour in gatesim and the project's reset simulation);
  - the clock controller's registers and the core reset synchronizer clocked at the spine's mean arrival (func hold, test-mode port hold, port skew at `scan_phase`); on the clock tree of the new RTL their branch arrives at 206.5 ps against a target of 202.2 ps;
  - a multicycle path of four core cycles from the scan enable register in shift and capture (setup), with the clock controller's unit test as its proof;
  - `test_mode` freed for port buffering and repair, and one tie cell for each tied load (slew);
  - ports kept 0.144 um clear of the M5 straps at the die edge (routing and DRC);
  - the partition's tied outputs on tie cells of their own (LVS); this needs the partition built and signed off again;
  - the four phase gates moved to the middle of the partitions' clock pins before the tree, after the new RTL's placement put them 300 um from two partitions.
- Still without a change in hand: IR drop fed at the bump array is 8.51% against 1.6% in sign-off's check and 3.471% against 3% per rail in the project's script, worst at a partition's supply pins, so the M7 straps that carry the current into the partitions need widening; the TAP's `tdo` output and `trst_n` removal in the test modes; flat timing, whose session leaves the spine's registers untimed behind the phase gates and counts load-less drivers as unannotated.
- The top is 88,166 cells against the 45,000 that the size check allows. The radar intake (about 37,600 cells at one point every two cycles) and the pose interpolator (17,300) account for most of it, each pipelined for 1.0 ns at SS. The requirements' estimate of 15,000 cells for the top does not cover the function they ask for.
- The partition is signed off (`partition_eco_1`), with small margins: setup +3.3 ps and hold +6.2 ps. Its RTL check rests 94 of 21,220 multiplier compare points on random cycles, as the check's note says.
- The painting activity for the top's own nets comes from a generated toggle monitor, because Verilator stops with an internal error (V3Localize) when it traces the top together with the bench; the partitions' activity comes from Verilator's own trace.
- The staging memory has one port, so at 1.5 camera hits a point the four cameras together receive at most 0.6 points a cycle, just under their combined 0.67 (design review, finding S1).
- The intake accepts one radar beat every two cycles, so a 16k-point frame needs at least 32 us on the radar port.
