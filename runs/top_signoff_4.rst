hermit_ppu, fourth whole sign-off run: the fourth layout after the rebuilt second ECO round
==========================================================================================

``signoff run signoff/hermit_ppu.toml --out build/signoff/hermit_ppu --record -j 8`` from 01:30,
after ``flow/power_sources.py`` wrote the feed points from the routed top, with the partition's
whole run (``SIGNOFF PASS``, ``partition_rebuild_1``) feeding the levels check.

The layout: the fourth layout's first ECO round (``top_route_5``: RTL of 61fde85, layout scripts
of c84337e, constraints of 7fed49f), then the second ECO round rebuilt with 149f058's scripts
(``runs/top_eco_3.rst``: 0 router violations after a new-session retry), then the finish stage
and the GDS run by hand with ``FINISH_INPUT=5_eco2.odb``. The committed Makefile runs a third
round between the second and the finish stage (e7fb384); that round's router stopped with
DRT-1231 in its first attempt and its second attempt was stopped at 01:29, so that this run could
end within the session. So this layout is not what ``make`` builds from this commit: ``make``
adds the third round's repairs (81 slew violations found with 8 cells resized, 16 + 11 hold
buffers, 54 nets changed, in its first attempt's session).

It took about 70 minutes (01:30 to 02:38; DRC, the last check, ended 67 minutes in), beside the flat timing and activity
runs below (the kernel's out-of-memory handler stopped the shift activity's Verilator build, whose
score had been raised for that, during DRC)::

    SIGNOFF OPEN hermit_ppu (not signed off): 26 passed; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, placement, structure, design, grid, bench, coverage, gatesim (20 of 20), macros,
power (242 mW at TT on the workload), equiv (6 of 6), crossings (24 of 24), parasitics, corners,
lvs (7 of 7), ir, rtl, mutants, routing, exceptions, clocks (38 of 38), constrained, sdc, drc,
levels, goals. Open by their pending rows: size (1 of 2), slack (88 of 90), electrical (21 of
25). Nothing failed.

Compared with ``top_signoff_3`` (the first round's result, read with the wrong partition views):

.. list-table::
   :header-rows: 1

   * - class
     - ``top_signoff_3``
     - ``top_signoff_4``
   * - setup, every mode
     - met (WNS +12.6 ps)
     - met (WNS +15.4 ps)
   * - hold
     - -0.9 ps at FF in every mode, one endpoint (with the corrected views: -19.6 ps at each
       partition's ``rst_n`` and 25 more endpoints, -18.0 ps at ``scan_in[145]`` in shift)
     - shift at FF: -7.2 ps from ``scan_in[90]`` to ``u_camera2/scan_in[2]``, 3 endpoints;
       capture at FF: -0.07 ps from ``bist_program[78]`` to ``point_data[238]``/SI, 2 endpoints;
       func and mbist met
   * - clock slew at TT
     - 65.2 ps on 20 pins (limit 60 ps)
     - 57.66 ps at ``g_partition_reset[3].reset_pipe[0]``/CLK, 0 of 16,647 pins over; port skew
       at most 40.2 ps (limit 50 ps, core_clk at SS 38.9 ps)
   * - slew at SS
     - 7 pins, worst 0.4456 ns
     - 2 pins in every mode: ``u_clock_control.u_phase_gate2.u_icg/ENA`` 0.3361 ns and
       ``_154112_/Y`` 0.3281 ns (limit 0.32 ns)
   * - crossings
     - 23 of 24 (``request_level`` at the end of chain 169)
     - 24 of 24
   * - gate-level simulation, equivalence
     - pass
     - pass (20 of 20, 6 of 6)
   * - IR drop
     - passes
     - passes (1.4719% on VDD, 1.5331% on VSS, limit 1.6%)
   * - LVS, routing, DRC
     - clean
     - LVS 7 of 7, routing 6 of 6, DRC 0 markers judged on 280 of the die's 1,400 windows, as the tool does at this
       size (303,836 markers in 18 rules that stock blocks break too are not judged)

Likely causes and what the next run changes
--------------------------------------------

- Hold at ``scan_in[90]`` in shift. The ECO sessions time the scan inputs in a model of their own
  (``hold_scan_inputs_as_in_shift``: SS, TT and FF loaded at once, the functional clocks, and the
  shift budget added as a second minimum input delay on ``g_partition_reset[2].reset_pipe[0]``'s
  clock pin, the pin that sign-off's shift mode references too). Two scratch sessions on the
  second round's database and its extraction (``eco3/routed.spef``, cut resistances included):

  - the constraints in shift mode with FF alone read ``scan_in[90]`` at -7.1578 ps, sign-off's
    figure to the tenth of a femtosecond;
  - the ECO model reads the same path at -21.6926 ps, also with placement estimates in place of
    the extraction.

  So the ECO model is about 14.5 ps pessimistic here (the note in ``flow/modes.tcl`` gives 26 ps
  of reconvergence credit that a session with several corners does not take), and the second
  round's repair, which left this input at +2 ps or more in that model, lost about 24 ps in
  legalisation and routing. The third round (e7fb384) repairs again on the routed wires; its
  session, after its functional hold repair, read the worst scan input at +2.4 ps in the ECO model
  and repaired to 4 ps. So the third round should leave this input well above zero in sign-off;
  no sign-off run has read it yet.
- Capture hold of 0.07 ps at a spine scan path: the third round's hold repair (6 ps margin) on
  extracted wires.
- Slew at the phase gate's enable and at ``_154112_/Y``: the second round's ``repair_design``
  found 113 violations and these two remain. The ECO session holds the phase gates' enables at a
  constant (its log warns that the propagated value 1 differs from the constraint on each
  ``u_phase_gate*.u_icg/ENA``), which may keep that net out of the repair; not traced.
- Size: 88,031 synthesized cells against 45,000, pending; the limit misstates what the required
  function needs.

Flat timing on this run's netlists and parasitics
-------------------------------------------------

``make check-flat-timing`` (``flow/checks/flat_timing.py`` with sign-off's budget references),
started once the run had written its parasitics, on this run's netlists and SPEF and the
partition's from ``partition_rebuild_1``:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - +15.4 / +20.8
     - +237.7 / -3.7
   * - shift
     - +90.8 / +34.8
     - +309.7 / -11.1
   * - capture
     - +90.8 / +34.8
     - +309.7 / -3.7
   * - mbist
     - +15.4 / +20.8
     - +237.7 / -3.7

The -3.7 ps at FF runs from the top's ``point_data[411]`` register into
``u_camera3/point_xyz_q[27]``, a path that sign-off passes through the partition's view (the
closing notes of the sign-off tool put flat hold inside a block 4 to 6 ps below the view-based
figure). In shift the worst is ``scan_in[90]`` into partition 2 at -11.1 ps (sign-off: -7.2 ps at
the partition pin), then the reset boundary into ``u_camera1/reset_n`` at -1.4 ps and
``u_camera3/reset_n`` at -0.5 ps; on the fourth layout before the second round that boundary read
-32.9 ps. Shift and capture still find 9 unconstrained endpoints, the D pins of the reset flops
that take ``core_rst_n`` through the reset synchroniser's test-mode bypass. The check fails
(exit 2).

The project's own checks on this layout (scripts of e7fb384)
------------------------------------------------------------

- ``make check-physical-top``: 7 of 7 pass. 176 chains of 234 to 236 flops (0.85% apart), 3,777
  hold buffers and delay cells (275.3 of 15,062.3 um2, 1.83%), 42 SLVT cells (0.04%), widest
  channel 6.984 um, 33.65% of the M7 tracks free.
- ``make check-shift-clocks``: passes. Group 0 skew 85.6 ps at SS and 45.7 ps at FF; closest
  groups 891.7 ps apart at SS and 942.0 ps at FF.
- ``make activity`` on this netlist: the painting run passed (2,984 s). The shift run's first
  Verilator build was stopped by the out-of-memory handler during sign-off's DRC; the second
  passed (1,727 s): 946 shift rounds, 125,274 ``scan_out`` bits compared with the traced chains
  and 0 differ, a walking one through all 176 chains at their traced lengths, and opposite values
  at all 176 spine crossings arrived at ``scan_out``.
- ``make check-ir-partition check-ir-top`` on that activity: all pass. Painting is the worse
  workload (191.45 mW against shift's 134.00 mW at the top). At 1.25 times it: top 1.126% on VDD
  and 1.029% on VSS, partition 0.652% and 0.566%, rail totals 1.778% and 1.594% (limit 3%).
- ``make netlist-sim`` (capture and reset simulations, and the scan shift again, on both levels)
  was started at 03:29: every step passed (exit 0, by 03:58): scan shift, four-state reset on the netlist and the RTL for both levels, and the top's shift, capture and shift (236 rounds in, two capture pulses to each of the four phase groups at counter 0, 238 rounds out).
