hermit_ppu, eighth whole sign-off run: the sixth layout
=====================================================

``signoff run signoff/hermit_ppu.toml --out build/signoff/hermit_ppu --record -j 10`` from 04:17 to
05:38, after ``flow/power_sources.py`` rewrote the feed points from the routed top (no change to
the configuration), with the partition's whole run on its rebuilt layout (``SIGNOFF PASS``,
runs/top_route_7.rst) feeding the levels check. The layout is the sixth (runs/top_route_7.rst),
built by ``make`` from ec27bb2: RTL of 61fde85, constraints of 192cea1, sign-off configuration of
ec27bb2, with two ECO rounds.

::

    SIGNOFF FAIL hermit_ppu (not signed off): 27 passed; failed: clocks; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=88031 die_area_um2=1.3376e+05 cell_area_um2=15167 wire_length_um=9.5236e+05
    power_mw=242.07 period_ns=1 setup_slack_ns=0.015924 hold_slack_ns=0.005588 timed_endpoints=1.7631e+05
    exceptions=16 excepted_endpoints=67176

Passed: lock, placement, structure, design, grid, bench (17 of 17), coverage (99.244% of lines,
98.382% of branches), gatesim (24 of 24), mutants (28 of 30, and 19 of 20 in control), equiv (6 of
6), power (242.1 mW at TT on the workload), parasitics, electrical (25 of 25), corners (17 of 17),
slack (84 of 84), crossings (23 of 23), macros, lvs (7 of 7), rtl (6 of 6), ir, exceptions,
constrained (33 of 33), sdc (40 of 40), routing (6 of 6), drc, levels, goals. Open by its pending
row: size (88,029 cells against 45,000). Failed: clocks, on two items. DRC, the last check, ended
76 minutes in.

With the crossing entry of ec27bb2, crossings passes 23 of 23 in a whole run, so the failure of
``top_signoff_7`` is closed.

.. list-table::
   :header-rows: 1

   * - class
     - ``top_signoff_6`` (fifth layout)
     - ``top_signoff_8`` (sixth layout)
   * - setup
     - +4.3 ps at SS in func and mbist, +105.6 ps in shift and capture
     - +15.9 ps at SS in func and mbist (``planes[199]`` to
       ``u_intake.u_view.gen_unit[4].offset[24]``), +127.7 ps in shift and capture
       (``u_clock_control.counter[0]`` to ``u_phase_gate1``'s enable)
   * - hold
     - +4.6 ps at FF in every mode, +32.7 ps at SS
     - +5.588 ps at FF in every mode (``u_packer.beat_data[138]`` into the packer's staging
       memory), +16.1 ps at TT, +30.5 ps at SS
   * - slew at SS
     - 0 pins over, worst 0.3097 ns
     - 0 pins over, worst 0.3136 ns at ``place12265/Y``; capacitance worst 19.52 of 23.04 fF at FF
   * - clock slew at TT
     - 53.08 ps
     - 51.199 ps (0 of 16,647 pins over 60 ps)
   * - port skew, core_clk
     - 46.1 ps at SS (``scan_phase``'s register early)
     - **54.835 ps at SS in func and mbist** (``geometry[509]`` late; limit 50 ps); 45.3 ps at TT and
       42.4 ps at FF (``point_data[4]`` late)
   * - IR drop
     - 1.472% VDD, 1.5331% VSS
     - 1.4719% VDD, 1.5331% VSS (limit 1.6%)
   * - DRC, LVS, routing
     - clean
     - 0 deck markers on the 280 of 1,400 windows that the tool draws (305,047 markers of the 18
       rules that stock blocks break too are not judged), LVS 7 of 7, routing 6 of 6
   * - crossings
     - 21 of 22
     - 23 of 23
   * - cells, area
     - 102,359 placed, 15,248.3 um2
     - 101,264 standard cells (``make check-physical-top``), 15,166.8 um2

Setup gained 11.6 ps in func against the fifth layout; the scan input paths that 192cea1 no longer
times for setup in func and mbist had held the fifth layout's repairs. The likely reason is that, and
it was not checked path by path.

Clocks: a chain end 54.8 ps after the mean
------------------------------------------

::

    FAIL  clocks       36 of 38 items passed, 3054 s
            fail port_skew/func/SS/core_clk: 0.054835 ns (at most 0.05), geometry[509]$_SDFFCE_PN0P_/CLK
            at 0.5583, mean 0.5034; 1 of 1094 port registers over
            fail port_skew/mbist/SS/core_clk: (the same)

Sign-off holds every register on a port path within 5% of the period (50 ps) of those registers'
mean clock arrival. ``geometry[509]``, one of the camera geometry registers, is the last register of
chain 103, and its output drives ``scan_out[103]``, which makes it a port register in every mode.
Its leaf (``clknet_leaf_440``) is among the latest of the tree: the 960 geometry registers arrive
from 489.3 to 559.9 ps at SS, and every core_clk register from 301.3 to 559.9 ps (median 498.9 ps,
from sign-off's arrivals in ``timing/func/SS/sta.tsv``). Neither ECO round moved the register or
changed the chain's end; the stitch by location chose it. On the fifth layout the worst port
register was early (``scan_phase``, 46.1 ps); which register ended chain 103 there, and how late
its clock was, were not read before that layout's build folder was lost.

The fix is an ECO step in the flow, not in the design or the limits: ``flow/port_skew.tcl``
(0fe58eb) moves a chain end whose clock arrives more than 40 ps from its clock's mean at SS to the
leaf of the same tree, within 50 um, whose registers' mean arrival lies nearest the mean. It runs in
ECO rounds 2 and 3 of the top. A scratch session on the round 2 database (reach 30 um) measured
geometry[509] 57.7 ps late against a mean of 539.4 ps (its late arrivals are about 7% above
sign-off's midpoints), found 16 more chain ends over 40 ps (the latest 53.2 ps at
``point_data[4]``, which sign-off reads 45.3 ps late at TT), and moved all but ``point_data[4]``.

Round 3 (``make -o build/hermit_ppu/5_eco2.odb TOP_ECO_LAST=5_eco3.odb final-top``) started at
05:31 on the routed round 2 database, so that the step runs as an ECO on the routed layout. With
the stage's reach of 50 um it moved 18 chain ends of core_clk, ``geometry[509]`` (to a leaf whose
registers' mean lies 0.4 ps from the mean) and ``point_data[4]`` among them, and none of reg_clk or
tck. Its repairs then found 83 slew violations (2 buffers, 4 resized cells) and 5 and 1 hold
endpoints (6 buffers), 47 nets changed and the wires of 1,470 more were cleared. Its route, its
result and a sign-off run on it are not part of this record.

The project's own checks on this layout
---------------------------------------

Run from the post-GDS script beside and after the sign-off run, on the sixth layout's databases and
netlists:

- ``make check-physical-partition``: 4 of 4 pass.
- ``make check-physical-top``: 7 of 7 pass. 176 chains of 234 to 236 flops (0.85% apart); hold
  buffers 5,158 cells, 376.0 of 15,166.8 um2 (2.48%, limit 10%); SLVT 41 of 101,264 cells (0.04%);
  widest channel 6.984 um; 33.65% of the M7 tracks free.
- ``make check-shift-clocks``: passes. Group 0 skew 55.4 ps at SS and 27.8 ps at FF; closest groups
  884.0 ps apart at SS and 940.8 ps at FF, the fifth layout's figures to the 0.1 ps (the
  trees were not compared cell by cell).
- ``make netlist-sim``: passes (scan shift through every chain on both levels, reset simulations on
  netlist and RTL, shift, capture and shift from each counter phase).
- ``make check-flat-timing``, both levels' final netlists and parasitics in one sta session per
  mode and corner, with sign-off's budget references: passes in all four modes at SS and FF, with no
  unconstrained endpoint. Setup +15.9 ps at SS in func and mbist, +127.4 ps in shift and +127.7 ps in
  capture; hold +30.5 ps at SS and +4.8 ps at FF in every mode. The fifth layout's setup miss in
  func and mbist (-29.8 ps from ``scan_in[102]``) is gone with the constraints of 192cea1, which time
  no setup from the scan inputs in those modes.
- ``make check-scan-inputs``: func and mbist each print ``176 ports reach 176 endpoints, each a
  flip-flop data pin that the mode leaves unread`` and pass, so the premise of that false path holds
  on this layout's netlists.
- ``make activity`` and the IR script were not run on this layout: the ECO round 3 route and the two
  Verilator builds do not fit in memory together, and round 3 changes the layout they would read.
  The IR figures in the README remain those of the fifth layout.
