hermit_ppu, sixth whole sign-off run: the fifth layout, built by make from its floorplan
======================================================================================

``signoff run signoff/hermit_ppu.toml --out build/signoff/hermit_ppu --record -j 10`` from 14:02 to
14:52, after ``flow/power_sources.py`` wrote the feed points from the routed top (21 VDD and 21 VSS
bumps, 315 and 295 feed points on M9), with the partition's whole run (``SIGNOFF PASS``,
``partition_rebuild_1``) feeding the levels check. The layout is the fifth (runs/top_route_6.rst):
RTL of 61fde85, layout scripts of 151ad64, constraints and configuration of d8b14d3, bench of
93a6e93.

::

    SIGNOFF FAIL hermit_ppu (not signed off): 27 passed; failed: crossings; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, placement, structure, design, grid, bench (17 of 17), coverage (99.24% of lines, 98.38%
of branches), gatesim (24 of 24: the twelve bench runs on the synthesized and the final netlist, each
from three random starts and all ones), macros, power (242.1 mW at TT on the workload), equiv (6 of
6; 17,422 registers), mutants, parasitics, electrical (25 of 25), corners, slack (84 of 84), ir, lvs
(7 of 7), rtl, exceptions, clocks (38 of 38), constrained (33 of 33), sdc (40 of 40), routing (6 of 6),
drc, levels, goals. Open by its pending row: size (88,029 cells against 45,000). Failed: crossings,
on one item. DRC, the last check, ended 50 minutes in.

.. list-table::
   :header-rows: 1

   * - class
     - ``top_signoff_5`` (fourth layout)
     - ``top_signoff_6`` (fifth layout)
   * - setup
     - +16.6 ps at SS in func and mbist, +124.5 ps in shift and capture
     - +4.3 ps at SS in func and mbist (``radar_tvalid`` to ``u_intake.head_data[2]``), +105.6 ps in
       shift and capture
   * - hold
     - +0.034 ps at FF in shift and capture (``bist_program[48]`` to ``ret_data_spine[179]``/SI),
       +6.1 ps at FF in func and mbist
     - +4.6 ps at FF in every mode, +32.7 ps at SS
   * - slew at SS
     - 0 pins over, worst 0.3099 ns
     - 0 pins over, worst 0.3097 ns at ``place12338/Y``; capacitance worst 18.67 of 23.04 fF
   * - clock slew at TT, port skew
     - 57.64 ps; 40.1 ps
     - 53.08 ps (0 of 16,647 pins over 60 ps); core_clk port skew 46.1 ps at SS (limit 50 ps)
   * - IR drop
     - 1.4719% VDD, 1.5331% VSS
     - 1.472% VDD, 1.5331% VSS (limit 1.6%)
   * - DRC, LVS, routing
     - clean
     - 0 deck markers on the 280 of 1,400 windows that the tool draws (306,488 markers of the 17 rules
       that stock blocks break too are not judged), LVS 7 of 7, 0 router violations
   * - crossings
     - 24 of 24
     - 21 of 22 (below)
   * - mutants
     - 90% and 85% in control
     - 93.3% (28 of 30) and 95% (19 of 20) in control
   * - cells, area
     - 99,990 placed, 15,074.2 um2
     - 102,359 placed, 15,248.3 um2 of standard cells, 88.6% of the die with the partitions and
       memories

The test-clock hold pass on the extraction lifted the spine scan path from ``bist_program``: hold in
shift and capture at FF went from +0.034 ps to +4.6 ps, the same as func. Setup in func lost 12.3 ps
against the fourth layout. The core_clk port skew rose from 40.1 to 46.1 ps at SS
(``scan_phase``'s register at 459.3 ps against a mean of 505.4 ps), 3.9 ps inside its limit.

Crossings: a chain end on a register port register
--------------------------------------------------

::

    FAIL  crossings    21 of 22 items passed, 918 s
            fail qualified/u_register_port.held_write: scan_out[169] takes u_register_port.held_wdata
            with no select, enable or clock gate that follows from a listed synchroniser out of reg_clk

On this layout the stitch by location ends chain 169 on ``u_register_port.held_wdata[15]``, a
register of the reg_clk side whose fields the core side takes under the request synchroniser. The
configuration lists that crossing as qualified, and an entry of the scheme other for every path into
``scan_out`` (nothing reads ``scan_out`` outside shift). The tool gives a crossing to the first entry
that matches, and the qualified entry came first, so it took the path to ``scan_out[169]`` and failed
it. On the fourth layout no chain ended on such a register. The ``scan_out`` entry now comes ahead of
every other crossing entry. The crossings check alone on this layout with that order
(``signoff run signoff/hermit_ppu.toml --only crossings -j 4 --out
build/signoff_probe/crossings_order``, 14:55 to 14:58) passes::

    PASS  crossings    22 of 22 items passed, 146 s

The whole run was not repeated with that order.

The project's own checks on this layout
---------------------------------------

``make check-physical-top`` passes 7 of 7: 176 chains of 234 to 236 flops (0.85% apart), 6,227 hold
buffers and delay cells (2.98% of the standard-cell area, against 1.90% on the fourth layout), 92
SLVT cells (0.09%), widest channel 6.984 um, 33.65% of the M7 tracks free. ``make
check-shift-clocks`` passes: group 0's skew 55.4 ps at SS and 27.8 ps at FF, the closest groups
884.0 ps apart at SS and 940.8 ps at FF.

``make check-flat-timing`` (14:20 to 14:38) on the netlists and parasitics that this run wrote:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - func, mbist
     - **-29.8** / +30.9
     - +206.0 / +4.6
   * - shift
     - +105.6 / +35.3
     - +325.0 / +4.6
   * - capture
     - +105.6 / +30.9
     - +325.0 / +4.6

Shift and capture now pass: with ``core_rst_n`` and ``reg_rst_n`` held, they have no unconstrained
endpoint, and hold in shift and capture at FF rose from +0.03 ps to +4.6 ps. Func and mbist fail
setup at SS on one path, from ``scan_in[102]`` to camera 2's ``u_projection_loop.ring_seq[4][12]``/SI::

    400.0  942.2 ^ input external delay
     25.2  970.0 ^ hold21555/Y (BUFx2_ASAP7_75t_R)
     25.7  995.6 ^ hold18811/Y (BUFx2_ASAP7_75t_R)
     32.0 1027.7 ^ hold21556/Y (BUFx2_ASAP7_75t_R)
     27.5 1055.2 ^ wire6283/Y (BUFx12f_ASAP7_75t_R)
     29.7 1084.9 ^ hold21557/Y (BUFx3_ASAP7_75t_SL)
    259.1 1344.0 ^ u_camera2/hold7516/Y (BUFx2_ASAP7_75t_R)
           ...
          -29.8   slack (VIOLATED)

In func and mbist the scan inputs keep the 400 ps budget of the other ports, on the spine's clock,
although a scan flop takes SI only while ``scan_en`` is 1. Four hold buffers at the top (by their numbers, one
from a stage before the ECO and three from the ECO rounds, which repair hold on these inputs as
shift times them) and the partition's own hold buffer behind its pin use the budget up; which
repair inserted each was not traced. Sign-off times the partition by its timing view and meets setup there (its worst
func path at SS is +4.3 ps, elsewhere), so neither the flow, which times by the same view, nor
sign-off saw it. Not yet decided: an exception for the scan inputs in the functional modes, with a
proof that only SI pins read them, or a setup margin at the partitions' inputs in the ECO stage.

Bench and mutants
-----------------

The bench has two more runs and one more check since ``top_signoff_5`` (93a6e93), written from the
specification against that run's six top survivors. Three of them are now caught:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
     - failure
   * - ``field_of_view.sv:61``, ``planes[439]`` stuck at 1
     - run ``view``: two points at each field-of-view plane of each camera, with the plane sums
       nearest zero on either side
     - camera 2's ``DROPPED`` reads 9 for 8
   * - ``odometry_history.sv:171``, pose grant priority
     - run ``sparse``: the odometry case with up to 40 idle cycles before each radar beat, so that
       the intake's and the pose interpolator's odometry reads meet
     - a record of frame 0, camera 0 differs
   * - ``clock_control.sv:62``, ``CLOSED_BEFORE``'s encoding
     - end of run ``tap``: test mode after a functional reset, phase 0 pulses seen by
       ``radar_tready``'s toggling on dropped empty beats
     - capture round 2 without a phase 0 pulse

The other three stay survivors, and no test was added for them, for these reasons:

- ``projection_reciprocal.sv:158`` (``zeros_delay[3]`` read as ``[2]``): the reciprocal loads only
  in phase 1 cycles, at least three cycles apart, so the two entries differ only in phase 0 cycles.
  A k-induction proof in a scratch folder showed that step. That a value sampled in a phase 0 cycle
  never reaches an output rests on reading the register chain behind it: a two-copy proof of the
  whole loop timed out on the multipliers.
- ``projection_loop.sv:365`` (``queue[0]`` loses its reset, camera 1): after reset both pointers and
  the count are 0, so the first push writes ``queue[0]`` at the edge that raises ``result_valid``,
  and the result fields are used only under ``accept``. This rests on reading the RTL; no proof
  was run.
- ``pose_interpolator.sv:178`` (``last_camera`` resets to 1): the round robin of pose-table writes
  starts at camera 2 instead of 1, so each table completes one 11-cycle slot earlier or later. The
  interface leaves record order and the order of pose writes free, so a test would pin timing
  that the specification does not set.

Not run on this layout
----------------------

``make netlist-sim`` passed on both levels' final netlists (scan shift through every chain, the
reset simulations on the netlist and the RTL, and shift, capture and shift from each counter phase).
The switching activity of the painting and shift workloads on this layout's netlists, and with it
the project's IR script at 1.25 times the worse workload, had not finished when these records were
written (the painting run's Verilator build alone took 29 minutes beside sign-off). The IR script's
last figures are those of the fourth layout (``top_signoff_5``); sign-off's own IR check passes on
this one.

Next
----

A whole run on this layout with the reordered crossing entries, and the painting and shift activity
and the IR script on its netlists. For flat timing in func and mbist, a decision between an
exception on the scan inputs in the functional modes, with a proof that only SI pins read them, and
a setup margin at the partitions' inputs in the ECO stage. ``flow/chain_ends.tcl`` keeps
synchronisers' registers off chain ends but not other registers of a foreign clock; with the
``scan_out`` entry first, such a chain end no longer matters to the crossings check.
