hermit_ppu, fifth whole sign-off run: the fourth layout after ECO rounds 3 and 4
===============================================================================

``signoff run signoff/hermit_ppu.toml --out build/signoff/hermit_ppu --record -j 8`` from 07:19 to
08:13, after ``flow/power_sources.py`` wrote the feed points from the routed top (unchanged), with the
partition's whole run (``SIGNOFF PASS``, ``partition_rebuild_1``) feeding the levels check.

The layout: the fourth layout (``top_route_5``: RTL of 61fde85, placement, trees and first route of
c84337e, constraints of 7fed49f) with its first ECO round, the second round of 149f058, the third
round of e7fb384 and the fourth round of 743b1f0 (``runs/top_eco_4.rst``), then the finish stage and
the GDS through ``make``. From ``5_eco2.odb`` on, every stage ran from the committed scripts and the
Makefile. The stages before it ran with the partition views from before d5a3bee, so a clean ``make``
builds a different layout from the floorplan on (see the README's open items).

A first whole run on this layout (06:49 to 07:12) was stopped after its slack and electrical checks:
both had nothing left to fail and failed only because their pending rows still stood ("nothing fails
under the pending row ... remove the row"). Both rows were removed, the flat timing check ran on the
netlists and parasitics that the first run had written, and this run started when it ended.

::

    SIGNOFF OPEN hermit_ppu (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, placement, structure, grid, design, bench, coverage, crossings (24 of 24), macros,
gatesim (20 of 20), power (242 mW at TT on the workload), parasitics, electrical (25 of 25),
corners, slack (90 of 90), equiv (6 of 6), lvs (7 of 7), ir, rtl, mutants, routing, exceptions,
clocks (38 of 38), constrained (33 of 33), sdc (40 of 40), drc, levels, goals. Open by its pending
row: size (1 of 2; 88,029 cells against 45,000). Nothing failed. DRC, the last check, ended 54
minutes in.

.. list-table::
   :header-rows: 1

   * - class
     - ``top_signoff_4``
     - ``top_signoff_5``
   * - setup
     - +15.4 ps in every mode
     - +16.6 ps at SS in func and mbist (``planes[215]`` to ``u_intake.u_view.gen_unit[4].offset[28]``),
       +124.5 ps in shift and capture
   * - hold
     - -7.2 ps at FF in shift (``scan_in[90]``), -0.07 ps in capture
     - met everywhere: +0.034 ps at FF in shift and capture (``bist_program[48]`` to
       ``ret_data_spine[179]``/SI), +6.1 ps at FF in func and mbist, +17.0 ps at SS
   * - slew at SS
     - 2 pins over 0.32 ns, worst 0.3361 ns at ``u_phase_gate2``'s enable
     - 0 pins over, worst 0.3099 ns at ``place12229/Y``; capacitance worst 19.31 of 23.04 fF
   * - clock slew at TT, port skew
     - 57.66 ps; 40.2 ps
     - 57.64 ps (0 of 16,647 pins over 60 ps); core_clk port skew 40.1 ps at SS (limit 50 ps)
   * - IR drop
     - 1.4719% VDD, 1.5331% VSS
     - 1.4719% VDD, 1.5331% VSS (limit 1.6%)
   * - DRC, LVS, routing
     - clean
     - 0 deck markers (303,890 markers of the rules that stock blocks break too are not judged), LVS 7 of 7,
       routing 6 of 6, 0 router violations
   * - cells, area
     - 99,829 placed, 15,062 um2
     - 99,990 placed, 15,074.2 um2 of standard cells, 88.5% of the die with the partitions and memories

Mutants: 27 of 30 caught (90%, at least 85%; 1 proved equivalent, 1 set aside) and 17 of 20 in
control (85%, at least 70%; 1 proved equivalent). The survivors, as the run names them: ``projection_reciprocal.sv:158`` (a constant bit of
``zeros_delay[3]``), ``field_of_view.sv:61`` (``planes[439]`` stuck at 1), ``pose_interpolator.sv:178``
(``last_camera`` reset value), and in control ``projection_loop.sv:365`` (``queue[0]`` reset),
``odometry_history.sv:171`` (``pose_grant``'s priority term) and ``clock_control.sv:62``
(``CLOSED_BEFORE``'s encoding). No test was added for them in this run; they stay listed as
weaknesses of the bench.

The thinnest figure is the hold of the spine scan path from ``bist_program[48]`` in shift and
capture at FF, +0.034 ps; round 3 had left it at +0.002 ps (``runs/top_eco_4.rst``). A scratch
session after this run, on ``5_eco4.odb`` with round 4's extraction (``eco4/eco.spef``; SS, TT and
FF loaded, ``FLOW_GATED_CLOCKS=free``), traced why no ECO round repaired it:

- with the functional constraints and the scan enable free, as the rounds' main hold repair runs,
  the path has no check (``bist_program`` sits behind the register clock's mux, and func's crossing
  from it has no hold check);
- with the test clock muxes held on phase 0, as ``repair_hold_test_mode`` (``flow/modes.tcl``) holds
  them, and the extraction: +0.034 ps, sign-off's figure (launch clock 254.3 ps, capture clock
  346.8 ps, 16.3 ps of reconvergence credit);
- the same with placement estimates, which is what that pass calls before it repairs: +32.3 ps.

So the test-clock pass reads this path 32 ps optimistic and leaves it alone. The next round should
time that pass on the extraction. It passes, with no margin.

The project's own checks on this layout (scripts of 743b1f0)
-----------------------------------------------------------

- ``make check-physical-top``: 7 of 7 pass. 176 chains of 234 to 236 flops (0.85% apart), 3,931
  hold buffers and delay cells (286.6 of 15,074.2 um2, 1.90%; limit 10%), 44 SLVT cells (0.04%),
  widest channel 6.984 um, 33.65% of the M7 tracks free.
- ``make check-shift-clocks``: passes. Group 0 skew 85.6 ps at SS and 45.7 ps at FF; closest groups
  891.7 ps apart at SS and 942.0 ps at FF.
- ``make check-flat-timing``: fails on the 9 unconstrained reset endpoints in shift and capture
  only; setup and hold are met in every mode and corner (``runs/top_eco_4.rst``).
- ``make netlist-sim`` on this layout's netlists (07:32 to 07:41): every step passed: scan shift on
  both levels, the four-state reset simulation on the netlist and the RTL of both levels, and the
  top's shift, capture and shift.
- ``make activity`` on this layout's netlists (07:40 to 08:14 for painting; the shift build was
  stopped by the out-of-memory handler beside sign-off and ran again alone, 08:14 to 08:33): both
  pass. The scan shift: 946 shift rounds, 125,274 ``scan_out`` bits compared with the traced chains
  and 0 differ, a walking one through all 176 chains at their traced lengths (234 to 236 flops), and
  opposite values at all 176 spine crossings arrived at ``scan_out``.
- ``make check-ir-partition check-ir-top`` on that activity: all pass. Painting is the worse
  workload (191.45 mW against shift's 134.00 mW at the top). At 1.25 times it: top 1.126% on VDD and
  1.029% on VSS, partition 0.652% and 0.566%, rail totals 1.778% and 1.594% (limit 3%).
