hermit_ppu, ECO rounds 3 and 4 on the fourth layout
===================================================

The layout is still the fourth (``top_route_5``: RTL of 61fde85, placement, trees and first route of
c84337e), with its first ECO round and the second round of 149f058 (``runs/top_eco_3.rst``).

Round 3 (e7fb384)
-----------------

Its first attempt's session (``build/hermit_ppu/eco3.log``) found 81 slew violations (8 cells
resized), 16 hold endpoints (16 buffers) and 11 scan inputs under its 4 ps margin in its own model of
the scan inputs (worst +2.4 ps, 11 buffers): 54 nets changed, and the wires of 3,243 more nets near
the new and resized cells were cleared. Its router stopped with DRT-1231 at
``u_pose.u_arithmetic.u_lane1.u_multiplier.b_operand[15]``/SI and wrote ``eco3/retry.odb``.

The second attempt (``ECO_ROUND=3 ECO_ATTEMPT=2``, a new session from 04:30, 8 threads) routed that
database to 0 violations: 6,225 after iteration 0, 427, 252, then 0 after iteration 3, in 34.5
minutes of routing, with a peak of 27.5 GB. Its timing after the route (three corners at once, the
functional constraints with the scan enable free, on the round's extraction):

- setup: WNS 0, TNS 0;
- hold: worst +5.808 ps;
- 0 clock leaves over 60 ps at the typical corner.

That session then stopped with a Tcl error at line 355 of ``flow/eco.tcl``: the file had been edited
for round 4 while the session ran, and OpenROAD evidently reads its script as it runs (the old file
had 354 lines). Every output of the round
had been written by then (``5_eco3.odb``, the extraction and the timing above come before that line
of the old file), so the round stands as routed, but the attempt's exit status was 1. A script that a
run is using must not be edited.

Sign-off's timing on round 3
----------------------------

The finish stage was run by hand on ``5_eco3.odb`` (``FINISH_INPUT=5_eco3.odb``) and then
``signoff run signoff/hermit_ppu.toml --only parasitics,slack,electrical --out
build/signoff_probe/r3 -j 3`` (05:15 to 05:27; ``SIGNOFF PARTIAL``). Hold is met in every mode and
corner:

.. list-table::
   :header-rows: 1

   * - mode
     - worst hold at FF
     - path
   * - func, mbist
     - +5.808 ps
     - ``u_dispatcher.entry_mask[159][1]`` to ``entry_mask[151][0]``/SI
   * - shift, capture
     - +0.002 ps
     - ``bist_program[48]`` to ``ret_data_spine[179]``/SI

So round 3 mended the scan inputs (``scan_in[90]``: -7.2 ps in ``top_signoff_4``) and the capture
path (-0.07 ps). Setup in func and mbist is +15.7 ps at SS. Slew at SS still fails in every mode, on 3
pins: ``u_clock_control.u_phase_gate2.u_icg/ENA`` 0.3356 ns, ``_154112_/Y`` 0.3276 ns (its driver)
and ``place12174/Y`` 0.3254 ns (limit 0.32 ns).

The shift and capture setup figures of this probe are not those of the committed constraints. It
read a trial of the top's constraints that gave ``core_rst_n`` and ``reg_rst_n`` input delays on
phase 0 in the test modes (400 ps, as the other test inputs), meant for the 9 reset registers' D pins
that flat timing finds unconstrained there. With them, shift and capture setup failed by 0.796 ns at
SS from ``core_rst_n`` to ``u_phase_gate2``'s enable (74 endpoints) and recovery by 0.323 ns at
``scan_enable``'s reset pin. The trial was withdrawn; the committed constraints have no such delays,
and the 9 endpoints stay open in flat timing.

Why the slew repair left the phase gate's enable
-------------------------------------------------

The ECO session holds ``test_mode`` at 0, as func does. The phase gates' enables are then constant
1 (the session warns STA-1521 on each ``u_phase_gate*.u_icg/ENA``), and ``repair_design`` passes a
constant net by. Sign-off checks the pin's slew in every mode. The net runs from ``_154112_``
(AO21x1, at 157, 102 um) to the gate (at 171, 196 um): 25.3 fF of wire. A scratch session on round
2's database and extraction (SS and FF) showed it:

- ``repair_design -slew_margin 15 -cap_margin 10`` with ``test_mode`` held: 81 violations found, 8
  cells resized, and the enable still at 336.1 ps;
- the same with ``test_mode`` free: 5 buffers inserted, the enable's net now driven by a buffer at
  (162, 134) um, and no pin over the limit.

Round 4 (743b1f0)
-----------------

Round 4 repeats round 3's repairs on round 3's wires, with two changes:

- ``test_mode`` is free for ``repair_design`` (the phase gates' enables above);
- during the hold repairs, the partitions' clock pins get 16 ps of hold uncertainty in place of the
  constraints' 8 ps. Flat timing on ``top_signoff_4`` read the path from ``point_data[411]`` into
  ``u_camera3/point_xyz_q[27]`` at -3.7 ps at FF; a scratch session at FF alone on round 2's wires
  read the same path through the partition's view, at ``u_camera3/point_data[27]``, at +6.3 ps, the
  worst partition input at +5.4 ps, and 1 input under the 14 ps and 11 under the 16 ps uncertainty.

Its session (``build/hermit_ppu/eco4.log``) found 84 slew violations (2 cells resized, 7 buffers in
83 nets), 84 hold endpoints (89 buffers), 38 more in the test-clock pass (38 buffers), and the scan
inputs at +4.3 ps in their own model (no buffer): 266 nets changed, and the wires of 5,191 more
nets were cleared. The first attempt's router stopped with DRT-1231 at ``geometry[868]``/SI in its
third iteration (7,996 violations after iteration 0, 363 after iteration 1); the second attempt
routes ``eco4/retry.odb`` in a new session.

The second attempt (``ECO_ROUND=4 ECO_ATTEMPT=2``, from the Makefile's loop, a new session) routed
to 0 violations: 7,998 after iteration 0, then 363, 186, 23 and 0 after iteration 4, in 37.4 minutes
of routing with a peak of 27.5 GB; the round ended at 06:45. Its timing after the route, in the same
three-corner model as round 3's: setup WNS 0, TNS 0; hold worst +6.082 ps; 0 clock leaves over 60 ps
at the typical corner. Design area 118,355 um2 (88% of the core, partitions included). The finish
stage and the GDS then ran through ``make`` (06:48; 504,476 instances on VDD and VSS).

Flat timing on round 4
----------------------

``make check-flat-timing`` (07:07 to 07:19) on the netlists and parasitics that a first sign-off run
on this layout wrote before it was stopped (``runs/top_signoff_5.rst``), with the partition's from
``partition_rebuild_1``:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - +16.6 / +18.5
     - +237.7 / +3.2
   * - shift
     - +124.5 / +34.7
     - +309.9 / +0.03
   * - capture
     - +124.5 / +34.7
     - +309.9 / +0.03
   * - mbist
     - +16.6 / +18.5
     - +237.7 / +3.2

Func and mbist pass at both corners: the path into partition 3 that read -3.7 ps on
``top_signoff_4`` now reads +3.2 ps at ``u_camera3/point_xyz_q[28]``. Shift and capture still fail
on the 9 unconstrained endpoints, the D pins of the reset registers that take ``core_rst_n``
through the reset synchroniser's test-mode bypass (the trial above, which gave the reset ports the
test inputs' budget, failed sign-off's setup there, and was withdrawn). The check fails (exit 2).
