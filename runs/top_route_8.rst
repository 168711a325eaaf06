hermit_ppu, seventh layout: the repaired RTL, scan and constraints, rebuilt by make
===================================================================================

The build folder was lost again, so ``make`` rebuilt both levels from the committed files, with the
Makefile's thread counts (4, and 8 for routing). The top's RTL carries the repairs of 5354bee (the
feature skid's reopening, the register port and odometry registers across a core reset, and the
ready outputs at a core reset's assertion), its scan the exclusion list and the scan_en timing of
497dce2, and its ECO rounds the chain-end step's slew bound of a31ebae. The partition's RTL and
layout scripts did not change.

Partition
---------

Synthesis to the three timing views took 56 minutes (18:23 to 19:19). The partition's netlist is
the same as before (37,105 cells). A later ``make final-top`` found ``flow/scan_replace.tcl`` newer
than the partition's floorplan, because 497dce2 changed that script, and began to rebuild the
partition from the floorplan. The change counts asynchronously reset flops and names nothing that
the partition's empty exclusion pattern or its flop swap read, so the partition's databases could
not change: the rebuild was stopped in its detailed route, and the routed databases and views of
the first build were kept, their dates set after their inputs'. A second make, started by mistake
beside the first, ran the partition's placement, clock tree and global route at the same time for
a few minutes; each stage of the kept chain had read its input before the second make wrote the
same file again, and the second make was stopped before its detailed route wrote anything.

The partition's whole sign-off run on this layout, with the bench of 9c17012, ``signoff run
signoff/camera_partition.toml --out build/signoff/camera_partition --record -j 4`` on 0acf7fb (21:42
to 22:26, beside the top's detailed route)::

    SIGNOFF PASS camera_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... synth_cells=37105 ... cell_area_um2=6054 wire_length_um=2.5466e+05 power_mw=47.043
    period_ns=1 setup_slack_ns=0.005723 hold_slack_ns=0.006403 timed_endpoints=54047 exceptions=10

An earlier run (19:57 to 20:45) had read the bench while its new tests were being written, and
ended the same way. The sign-off figures file (runs/signoff.csv) did not change. The partition's own
checks on this layout pass: ``make check-physical-partition`` 4 of 4, and the scan shift, netlist
reset and RTL reset simulations (``make scan-sim reset-sim reset-sim-rtl LEVEL=camera_partition``).

These are ``partition_rebuild_1``'s figures to the last digit.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result (sixth layout in parentheses)
   * - synthesis
     - 18:44
     - 25 asynchronously reset flops (16); the repairs make 9 registers asynchronously reset
   * - floorplan and placement
     - 20:08
     - spine 85.32 um wide, die 342.58 x 390.69 um (85.10, 342.36); ``scan_replace``: 16,609 flops
       swapped, 21 kept plain by name, 25 asynchronously reset; 176 chains of 94 and 95 top flops;
       117,651 um2 of design area, 88% of the core with the partitions and memories (117,631)
   * - clock trees, balance, repair
     - 20:31
     - partition insertion delay 192.8 ps from the views, spine mean arrival 509.1 ps, partition
       clock pins at 316.1 to 327.4 ps against 316.3 ps; hold repair found 2,382 endpoints and
       inserted 4,990 buffers, then 159 and 346 (2,017, 3,857, 204); setup WNS 0, hold +15.0 ps
       (+14.7)
   * - global route
     - 20:40
     - no overflow (M3 54.00%, M7 32.59% used); before repair setup WNS 0 and hold -4.5 ps; 54 slew
       violations, 157 and 37 hold buffers; hold +6.5 ps (+11.8)
   * - detailed route
     - 22:08
     - 0 violations after 9 iterations, 82 minutes, peak 27.2 GB; 928,271 um of wire, 1,089,800
       vias (9 iterations, 139 minutes, 952,192 um, 1,103,903 vias)

The router's violations by iteration::

    27581 3814 2911 353 108 34 21 21 0

Its first two iterations took 24 and 26 minutes.

On the placed top, the project's physical check passes 8 of 8 (``make check-physical-top
TOP_DB=build/hermit_ppu/3_place.odb``)::

    plain flops: 46 plain registers: 25 asynchronously reset, 8 clock controller, 7 partition reset pipes, 6 synchronizer first stages, 0 others
    scan chains: 176 chains, 176 run from scan_in through their partition and a top segment to scan_out, 0 of 16609 top scan flops on none
    chain balance: chains of 235 to 237 flops (141 to 142 in the partitions, 94 to 95 at the top), 0.85% apart, at most 5.00%

Before the repairs the exclusion list kept 221 registers plain by name, among them the TAP's 192
data and 4 instruction shift registers.

Bench, mutants and CI
---------------------

The three new bench tests, each run alone on 7edad69 (before the repairs) and on the repaired RTL:

.. list-table::
   :header-rows: 1

   * - test
     - on 7edad69
     - on the repaired RTL
   * - ``late_maps``
     - ``BENCH FAIL late_maps: feat3_ready still low 200 cycles after empty frame 1 closed on
       paint_ (its map started 3 cycles after camera 0's), so the next map is never taken``
     - pass
   * - ``access_reset``
     - ``BENCH FAIL access_reset: odometry entry 0 changed after core_rst_n 0.1 ns into the
       ODO_DATA7 write``
     - pass: 55 of 59 stores done, 8 of 59 register writes kept
   * - ``reset_handshake``
     - ``BENCH FAIL reset_handshake: radar_tready, feat0_ready, feat1_ready, feat2_ready,
       feat3_ready high at the first core_clk edge after core_rst_n asserted 0.137 ns after the
       last one, with valid high, so a beat is taken in reset``
     - pass

The register half of ``access_reset`` passes on 7edad69, because the replay there repeats only an
access that has not been acknowledged, which leaves a plain register as written. It was seen to fail
on a scratch copy of the RTL whose ``EXPOSURE_OFFSET`` register had lost its reset. A first form of
the register port repair, which put the core side in done at every core reset, failed the existing
``resets`` test: a request that arrives just after the reset asserts was answered with stale data
instead of being held to the reset's end, so the core side now ends only an access that it has
taken.

CI in a fresh clone of 0acf7fb (``THREADS=4 SIGNOFF_JOBS=4 bash .ci/run``, beside the top's
detailed route) passed all 12 steps in 2,843 s of steps. Its top mutants step::

    PASS  mutants      2 of 2 items passed, 1051 s
    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    survivor 24 (all): rtl/top/feature_skid.sv:114: 'send && head_last' inverted in 'last_sent <= 1'b1;'

Survivor 24 is new. It sets the skid's ``last_sent`` flag in every cycle except the one that should
set it, so lows of the partition's ready seen before the map's last beat was sent count towards
reopening the pin as well. The partition's feature intake lowers its ready in the cycle after it
writes a map's last beat and holds it low while a map is complete, so a low always follows the last
beat's send before the closing wait of 6 cycles ends, and at that cycle both forms reopen.
``make formal`` now proves this: the skid and its mutant, each with its own copy of the registered
path to a feature intake, give equal handshake and intake outputs in every cycle after a first
reset, by k-induction of depth 2 with invariants (tests/formal/README.rst)::

    skid_miter_proof         PASS         3.3 s  ok
    skid_miter_broken        FAIL         7.1 s  ok (handshake_equal)
    14 of 14 tasks as expected

The failing task compares the design with the reopen condition before the repair and finds the
trace of the fault: a one-beat map whose release raises the partition's ready again at once, so
the old skid waits for a second low that never comes.
The other three survivors are those of the earlier runs (runs/top_signoff_6.rst).

ECO round 1
-----------

On the flow's extraction of the routed top, setup WNS read -14.1 ps (``u_intake.head_data[26]``/D)
and hold -4.0 ps (``u_packer.paired_beat[150]``), and the new removal checks of the asynchronously
reset port registers +7.6 ps at FF (``eco/before.rpt``). 12 clock leaves were split by sink
distance, ``repair_design`` found 174 slew violations (90 buffers, 35 resized cells), hold repair
found 300 endpoints and inserted 467 buffers, the setup pass resized 2 cells to WNS +6.2 ps, and
the test-clock pass added 5 buffers. 975 nets changed, and the wires of 20,122 more nets within
2 um were cleared (sixth layout: 14 leaves, 203 slew violations, 324 hold endpoints and 621
buffers, 1,193 nets).

The router did not stop (no DRT-1231)::

    25455 1640 793 57 1 1 0

It routed to 0 violations in about 67 minutes (peak 31.3 GB) and wrote ``5_eco.odb`` at 23:28. On
the flow's extraction after the round (``eco/after.rpt``): setup WNS 0, hold -6.0 ps at
``u_camera3``'s ``rst_n`` pin from its reset pipe (-5.9 ps at ``u_camera2``), removal checks of the
port registers +9.0 ps at FF (sixth layout's round 1: hold -12.3 ps, from ``u_core_reset`` to
``scan_enable``). Round 2, which repairs hold on the extraction that sign-off uses, began at 23:31.

ECO round 2
-----------

On the extraction with cut resistances at SS, TT and FF, the chain-end step found no chain end of
``core_clk``, ``reg_clk`` or ``tck`` more than 40 ps from its clock's mean arrival at SS (mean of
16,163 ``core_clk`` registers 535.9 ps), so it moved none. ``repair_design`` found 94 slew
violations, hold repair found 6 endpoints (9 buffers) and then 2 (2 buffers), the scan inputs' pass
2 (2 buffers; worst hold 2.3 ps before, margin 4 ps). 28 nets changed, and the wires of 1,750 more
nets within 2 um were cleared. The first attempt's router found pin access, routed to 2,942 and then
253 violations, and stopped at about 00:33 with DRT-1231 at ``bist_program[114]``/SI (and
``u_mbist.top_results_q[11]``/SI), cells that the round had not touched. The stage cleared that
cell's 3 nets' wires and wrote ``eco2/retry.odb``, and the second attempt, in a new session, began
at 00:34. It took about 45 minutes to find pin access, routed to 2,943 and then 253 violations, the
same counts as the first, and stopped at about 01:23 with DRT-1231 at ``u_mbist.top_results_q[11]``/SI,
the second pin that the first attempt had named. The stage cleared that cell's 4 nets' wires, and
the third and last attempt began at 01:24. Each attempt clears only the cell that stopped it, so a
pin that the router names beside it costs a whole attempt (about an hour here); clearing every
named pin's nets at once would save that.

The session ended while the third attempt was routing, which stopped it; its log was kept as
``eco2_attempt3_stopped.log``. The stage's ``eco2/retry.odb`` from the second attempt (with both
named cells' wires cleared) was still in the build folder.

Round 2, attempts 3 and 4 (next session)
----------------------------------------

fc0f8ff made the retry clear the wires of every cell that the router names in its DRT-1231
messages, and allowed a fourth attempt. The third attempt was then run by hand on the saved
``eco2/retry.odb`` with the Makefile's variables for the stage (``ECO_ROUND=2 CORNERS="SS TT FF"
FLOW_GATED_CLOCKS=free DRT_END_ITER=30 ECO_ATTEMPT=3``, 8 threads), from 02:10. It found pin access,
routed to 2,272 and then 257 violations, and stopped at 03:05 in its third iteration with DRT-1231
at ``u_pose.u_arithmetic.u_relative.first_delay[0]``/SE, a third untouched scan flop (the only pin
named). The retry cleared that cell's 5 nets' wires, and the fourth attempt, from 03:05, routed to
0 violations::

    2977 261 164 0

and wrote ``5_eco2.odb`` at 04:01 (detailed route 49 minutes, peak 27.5 GB). Four attempts of
round 2 took about 4.5 hours of routing; the router named a different untouched scan flop's SI or
SE pin at each stop, always in its third iteration, and nothing near those cells distinguished
them (a scratch listing of their neighbours found ordinary scan flops, logic and buffers, no cell
that the round added within 2 um of the third).

The stage then extracted the routed round (cut resistances) and its report read, with SS, TT and FF
loaded in one session and the mode pins free, setup WNS -11.339 ps and hold +5.960 ps
(``eco2/after.rpt``; several corners in one session mix a generated clock's latencies, and
sign-off times one corner at a time). It found no clock leaf over 60 ps at TT, and no chain end of
``core_clk`` (mean 536.1 ps at SS), ``reg_clk`` (130.1 ps) or ``tck`` (310.5 ps) more than 40 ps
from its clock's mean. The stage then stopped with a Tcl error after its last line (``unknown or
ambiguous subcommand "leaves"`` from Tcl's ``clock`` command) and exited with status 1, after the
database and the report had been written; the cause was not found in this session (see below), and
make would mark the stage failed.

Finish and GDS ran with the Makefile's own commands (finish by hand on ``5_eco2.odb``, then ``make
-o flow/eco.tcl build/hermit_ppu/final.gds``; ``-o`` because fc0f8ff changed only the retry of
``flow/eco.tcl``, which no earlier database of either level had needed): 396,811 fillers,
all 503,384 instances on VDD and VSS, design area 118,534 um2 (89% of the core with the partitions
and memories), GDS at 04:08 (148 cells; the four memories without layout in the kit are left empty
as before).

ECO round 3: the scan enable's buffers as a tree
------------------------------------------------

``top_signoff_9`` failed setup in shift and capture on the registered scan enable's strings of
buffers (runs/top_signoff_9.rst), so a third round runs the new step of ``flow/scan_enable_tree.tcl``
on the routed round 2 database: ``make -o flow/eco.tcl -o flow/scan_enable_tree.tcl
TOP_ECO_LAST=5_eco3.odb final-top`` (``-o`` because rounds 1 and 2 are kept as they were routed).
Two starts were stopped before their routes had done anything: the first (04:58, 49553f9) with the
root net driving the two upper buffers at their halves' centres, whose inputs a scratch session
then read at 631 and 393 ps of slew on placement estimates, which the round's repair_design does not
see for new nets; the second (05:10, 199b665) with those buffers beside the root's driver, which
the scratch session read worse (16 first-level inputs over 1.7 ns). The third start (05:25, 0774d05)
grows the tree to one top buffer, for which the scratch session read no pin of the design over its
slew limit and the worst scan enable path at +3,047 ps.

On the extraction with cut resistances at SS, TT and FF, the chain-end step moved no chain end
(core_clk mean 536.1 ps at SS). The step gave the 410 buffers below ``scan_enable`` (46 levels)
35 new BUFx16f in 3 levels, 4 levels below the inverter. ``repair_design`` found 87 slew
violations, hold repair 5 endpoints (3 buffers), and the scan inputs' pass none (worst hold 5.1 ps
before, margin 4 ps). 314 nets changed, and the wires of 6,125 more nets within 2 um were cleared.
The router began at about 05:41.

The first attempt's router routed to 12,692 and then 837 violations and stopped at about 06:31, in
its third iteration, with DRT-1231 at ``g_feature[1].u_skid.entry[0][57]``/SI; the second, from
06:31, routed to 12,697 and 833 and stopped at about 07:32, again in its third iteration, at
``u_dispatcher.u_staging.u_collar.fail``/SE. Both are scan flops that the round had not touched,
as in round 2 (five stops on five different scan flops' SI or SE pins, each in the router's third
iteration, with one name each). The third attempt, from 07:32, passed its third iteration and routed to 0 violations::

    12712 828 381 8 4 4 0

(detailed route 62 minutes, peak 27.4 GB) and wrote ``5_eco3.odb`` at 08:40. The round's report
then ran to its end (402952a): with SS, TT and FF in one session, setup WNS -12.269 ps and hold
+6.082 ps (``eco3/after.rpt``), no clock leaf over 60 ps at TT, and no chain end more than 40 ps from
its clock's mean at SS. make went on to the finish stage (396,420 fillers, all 503,031 instances on
VDD and VSS, design area 118,545 um2) and the GDS at 08:45. ``flow/power_sources.py`` rewrote the
feed points from it with no change to the configuration.

Sign-off's timing checks on the round 3 layout
-----------------------------------------------

``signoff run signoff/hermit_ppu.toml --only slack,electrical --out build/signoff/hermit_ppu_round3
-j 10`` (08:46 to 09:05; a run of two checks, so no sign-off, and nothing recorded)::

    PASS  electrical   25 of 25 items passed, 733 s
    FAIL  slack        84 of 86 items passed, 736 s
            fail pending/setup/shift/SS: nothing fails under the pending row hermit_ppu:slack:setup/shift/SS: remove the row
            fail pending/setup/capture/SS: nothing fails under the pending row hermit_ppu:slack:setup/capture/SS: remove the row
    figures: period_ns=1 setup_slack_ns=0.006166 hold_slack_ns=0.006082

Every timing item passes: setup at SS +6.2 ps in func and mbist (``radar_tvalid`` to
``u_intake.head_data[26]``), +71.7 ps in shift and capture (``u_clock_control.counter[1]`` to
``u_phase_gate1``'s enable; the scan enable's paths no longer the worst); hold +6.08 ps at FF in
every mode (``u_pose.u_arithmetic.delta[4][13]`` to ``delta[3][13]``), +30.0 ps at SS; signal slew
worst 0.3079 ns at SS, capacitance worst 20.3 of 23.04 fF. The two failures are the pending rows of
the shift and capture miss, which nothing fails under any more; they are removed. The whole
sign-off run has not read the round 3 layout (its 75 minutes did not fit before the session ended).

The project's own checks on the round 3 layout:

- ``make check-physical-top``: 8 of 8 pass (hold buffers 6,018 cells, 438.7 of 15,264.4 um2, 2.87%;
  SLVT 29 of 102,075 cells; chains and channels as on round 2).
- Flat timing, ``flow/checks/flat_timing.py`` with the round 3 run's folder
  (``--level hermit_ppu=build/signoff/hermit_ppu_round3 --level
  camera_partition=build/signoff/camera_partition --references --out
  build/checks/flat_timing_round3``): passes in all four modes at SS and FF. Setup +6.2 ps at SS in
  func and mbist, +71.7 ps in shift and capture (-634.0 ps on round 2's layout); hold +30.0 ps at SS
  and +6.1 ps at FF.
- ``make scan-sim`` and ``make capture-sim`` on the top's round 3 netlist pass (shift through every
  chain; shift, capture and shift from each counter phase).
- ``make check-shift-clocks`` passes (group 0 skew 54.6 ps at SS; closest groups 884.7 ps apart at
  SS and 941.2 ps at FF), and ``make reset-sim`` on the top's round 3 netlist passes.
- Not run on it: scan inputs, activity and the IR script.
