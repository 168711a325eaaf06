hermit_ppu, tenth whole sign-off run: the seventh layout after ECO round 3
==========================================================================

``signoff run signoff/hermit_ppu.toml --out build/signoff/hermit_ppu --record -j 10`` from 11:06 on
the seventh layout after its ECO round 3, which rebuilt the scan enable's buffers as a tree
(runs/top_route_8.rst): RTL of 5354bee with the repairs, scan and constraints of 497dce2, ECO
rounds 1 and 2 from the scripts of 0acf7fb and fc0f8ff, round 3 with ``flow/scan_enable_tree.tcl``
of 0774d05, finish and GDS at 08:45 of the session before. ``flow/power_sources.py`` had read this
GDS and left the configuration as it was. The partition's whole run on the same partition layout
(``SIGNOFF PASS``, runs/top_route_8.rst) fed the levels check.

It ended at 12:18 (72 minutes; DRC the last check)::

    SIGNOFF OPEN hermit_ppu (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=87832 die_area_um2=1.3384e+05 cell_area_um2=15264 wire_length_um=9.3207e+05
    power_mw=242.03 period_ns=1 setup_slack_ns=0.006166 hold_slack_ns=0.006082 timed_endpoints=1.7756e+05
    exceptions=13 excepted_endpoints=68244 max_delays_ns=1 multicycles=7

Every check passes except size, which is open by its pending row (87,830 cells against 45,000).
Passed: lock, design, structure, placement, bench (17 of 17), coverage (99.247% of lines, 98.678%
of branches), grid, gatesim (24 of 24), crossings (23 of 23), power (242 mW at TT on the workload),
macros, equiv (6 of 6), parasitics, electrical (25 of 25), corners, slack (84 of 84), lvs (7 of 7),
ir, rtl (6 of 6), mutants (27 of 30, and 19 of 20 in control, the same four survivors as
``top_signoff_9``), exceptions, clocks (38 of 38), constrained, sdc, routing (6 of 6), drc, levels
and goals.

.. list-table::
   :header-rows: 1

   * - class
     - ``top_signoff_9`` (rounds 1 and 2)
     - ``top_signoff_10`` (round 3)
   * - setup at SS
     - +7.1 ps in func and mbist, **-160.8 ps in shift and capture** (scan enable to SE, 274
       endpoints)
     - +6.2 ps in func and mbist (``radar_tvalid`` to ``u_intake.head_data[26]``), +71.7 ps in shift
       and capture (``u_clock_control.counter[1]`` to ``u_phase_gate1``'s enable), +146.4 ps at TT
   * - hold
     - +6.5 ps at FF in func, +5.96 ps in shift, +30.3 ps at SS
     - +6.08 ps at FF in every mode (``u_pose.u_arithmetic.delta[4][13]`` to ``delta[3][13]``),
       +30.0 ps at SS
   * - slew at SS, capacitance at FF
     - 0 pins over, worst 0.3072 ns; 20.31 of 23.04 fF
     - 0 pins over, worst 0.3079 ns at ``place12679/Y``; 20.3 of 23.04 fF
   * - clock slew at TT, port skew on core_clk
     - 46.454 ps; 36.95 ps at SS
     - 46.493 ps (0 of 16,655 pins over 60 ps); 36.48 ps at SS, 32.6 ps at TT, 30.5 ps at FF
       (``u_packer.queue_entry[2][144]``)
   * - IR drop (sign-off)
     - 1.5906% VDD, 1.513% VSS
     - 1.5923% VDD (at ``clkbuf_leaf_175_g_feature[0].u_skid.clk``), 1.513% VSS (limit 1.6%)
   * - routing, DRC, LVS
     - clean
     - 0 of 104,185 nets open, 0 shorts, 0 violations; drc 3 of 3 (the deck's markers of the 18 rules
       that stock blocks break are not judged); LVS 7 of 7
   * - cell area, wire length
     - 15,253 um2, 928,259 um
     - 15,264 um2, 932,066 um

The scan enable's tree (35 buffers in 3 levels above the 410 that ECO round 1 left) took the scan
enable's paths off the worst list: in shift and capture the worst setup path is now the clock
controller's own counter to a phase gate. The IR drop on VDD rose by 0.0017 points to 1.5923%,
0.0077 points under the limit, at a clock leaf buffer of the feature skid of camera 0.

The project's own checks on this layout
---------------------------------------

- ``make check-flat-timing`` on this run's netlists and parasitics: passes in all four modes at SS
  and FF. Setup +6.2 ps at SS in func and mbist, +71.7 ps in shift and capture; hold +30.0 ps at SS
  and +6.1 ps at FF; setup at FF +209.5 ps in func and mbist, +353.7 ps in shift and capture.
- ``make check-scan-inputs``: func and mbist each print ``176 ports reach 176 endpoints, each a
  flip-flop data pin that the mode leaves unread`` and pass.
- On the same round 3 netlists before this run (runs/top_route_8.rst): ``make check-physical-top``
  8 of 8, ``make check-shift-clocks``, and the top's ``scan-sim``, ``capture-sim`` and ``reset-sim``
  pass.
- ``make check-physical-top`` 8 of 8 (46 plain registers, each in a listed group; 176 chains of 235
  to 237 flops, 0.85% apart; hold buffers 6,018 cells, 438.7 of 15,264.4 um2, 2.87%; SLVT 29 of
  102,075 cells; widest channel 6.984 um; 33.63% of the M7 tracks free) and
  ``make check-physical-partition`` 4 of 4, run again after this run.
- ``make netlist-sim``: every step passes (scan shift, netlist and RTL reset simulations on both
  levels; the top's shift, capture and shift from each counter phase).
- ``make activity`` on the round 3 netlists (``-o`` on the two final netlists, whose rules would
  otherwise see the checkout's newer dates): both runs pass. The shift run compared every chain at
  its traced length and wrote the activity of its last 239 shift rounds; the painting run (build
  2,752 s, simulation 2,050 s) covers 1,956,276 nets over the window from 37,117 to 41,117 ns.
- ``make check-ir-partition check-ir-top`` on that activity, with the 16 um pads and sign-off's
  bump array: all pass. Painting is the worse workload (191.65 mW against shift's 134.20 mW at the
  top, 35.26 mW and 26.45 mW in a partition).

.. list-table::
   :header-rows: 1

   * - IR script, 1.25 times the painting workload
     - fifth layout, 25 um pads (runs/top_signoff_7.rst)
     - seventh layout after ECO round 3, 16 um pads
     - limit
   * - partition VDD, VSS
     - 0.652%, 0.566%
     - 0.652%, 0.566%
     - 1.00%
   * - top VDD, VSS
     - 0.955%, 1.029%
     - 1.677%, 1.382%
     - 2.00%
   * - rail totals VDD, VSS
     - 1.607%, 1.594%
     - 2.330%, 1.948%
     - 3.0%

The top's figures rose. Between the two runs the script moved to 16 um pads and to the bump array
of sign-off's feed points (251cac1), and the layout changed twice; how much of the rise each of
these gave was not separated. The worst VDD point is at the top edge above camera 0's feature
skid (132.0, 390.1 um), where sign-off's own IR check also finds its worst VDD drop.
