hermit_ppu, ninth whole sign-off run: the seventh layout
========================================================

``signoff run signoff/hermit_ppu.toml --out build/signoff/hermit_ppu --record -j 10`` from 04:11,
after ``flow/power_sources.py`` rewrote the feed points from the routed top (no change to the
configuration), with the partition's whole run on the same partition layout (``SIGNOFF PASS``,
runs/top_route_8.rst) feeding the levels check. The layout is the seventh (runs/top_route_8.rst):
RTL of 5354bee with the repairs, scan and constraints of 497dce2, ECO rounds 1 and 2, finish and GDS
from the scripts of 402952a.

It ended at 05:26 (75 minutes; DRC the last check)::

    SIGNOFF FAIL hermit_ppu (not signed off): 26 passed; failed: slack, clocks; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=87832 die_area_um2=1.3384e+05 cell_area_um2=15253 wire_length_um=9.2826e+05
    power_mw=242.02 period_ns=1 setup_slack_ns=-0.16079 hold_slack_ns=0.00596 timed_endpoints=1.7756e+05
    exceptions=13 excepted_endpoints=68244 max_delays_ns=1 multicycles=7

Passed: lock, design, structure, placement, bench (17 of 17), coverage (99.247% of lines, 98.678%
of branches), grid, gatesim (24 of 24), macros, equiv (6 of 6), mutants (27 of 30, and 19 of 20 in
control), parasitics, electrical (25 of 25), power (242 mW at TT on the workload), corners,
crossings (23 of 23), lvs (7 of 7), rtl (6 of 6), ir, exceptions, constrained, sdc, routing (6 of
6), drc, levels, goals. Open by its pending row: size (87,830 cells against 45,000). Failed: slack
(setup in shift and capture at SS), and clocks on its pending row alone.

.. list-table::
   :header-rows: 1

   * - class
     - ``top_signoff_8`` (sixth layout)
     - ``top_signoff_9`` (seventh layout)
   * - setup
     - +15.9 ps at SS in func and mbist, +127.7 ps in shift and capture
     - +7.1 ps at SS in func (``radar_tvalid`` to ``u_intake.head_data[26]``), +146.7 ps at TT;
       **-160.8 ps at SS in shift and capture** (scan enable to SE, 274 endpoints)
   * - hold
     - +5.588 ps at FF in every mode, +30.5 ps at SS
     - +6.5 ps at FF in func (``u_pose.u_arithmetic.delta[4][13]`` to ``delta[3][13]``), +5.96 ps at
       FF in shift (scan enable to ``u_intake.u_motion.frame_term[1][8]``/SE), +30.3 ps at SS
   * - slew at SS
     - 0 pins over, worst 0.3136 ns
     - 0 pins over, worst 0.3072 ns at ``place12396/Y``; capacitance worst 20.31 of 23.04 fF at FF
   * - clock slew at TT
     - 51.199 ps
     - 46.454 ps (0 of 16,655 pins over 60 ps)
   * - port skew, core_clk
     - **54.835 ps at SS** (``geometry[509]``)
     - 36.95 ps at SS in func and mbist (``u_packer.queue_entry[2][144]``), 33.1 ps at TT
   * - IR drop
     - 1.4719% VDD, 1.5331% VSS
     - 1.5906% VDD, 1.513% VSS (limit 1.6%)
   * - DRC, LVS, routing
     - clean
     - drc 3 of 3 (the deck's markers of the rules that stock blocks break are not judged), LVS 7 of
       7, routing 6 of 6 (0 of 104,147 nets open)
   * - cells, area
     - 101,264 standard cells, 15,166.8 um2
     - 102,037 standard cells (``make check-physical-top``), 15,253 um2

The IR drop on VDD rose 0.12 points to 1.5906% against the 1.6% limit; the feed points are those of
the 16 um pads (runs/top_route_8.rst), the same as on the sixth layout, and the cause of the rise
was not read.

Port skew: passes
-----------------

The clocks check passes every item of its own (38 of 39); its one failure is the pending row for
core_clk's port skew at SS, which nothing fails under any more, and which sign-off asks to remove.
On this layout the ECO rounds' chain-end step found no chain end more than 40 ps from its clock's
mean at SS, and moved none. The row is removed.

Setup in shift and capture: the scan enable's buffers
-----------------------------------------------------

::

    FAIL  slack        82 of 84 items passed, 1604 s
            fail setup/shift/SS: -0.16079 ns (at least 0), scan_enable$_DFF_PN0_/QN to u_register_port.held_wdata[15]$_DFFE_PP_/SE; 274 of 52296 endpoints miss, by 18.24 ns in all
            fail setup/capture/SS: (the same)

The clock controller's registered scan enable (``scan_enable$_DFF_PN0_``, through the inverter
``_085288_`` onto the net ``scan_enable``) reaches all 16,614 SE pins of the top's scan flops. The
path in ``timing/shift/SS/setup.rpt`` runs from that register through 47 BUFx16f in series
(``load_slew*`` and ``wire*`` cells, each driving some 40 SE pins and the next buffer) and arrives
4.16 ns after the launching edge; the constraints give it four core cycles (the clock controller
changes the enable a whole round before the next pulse that uses it), so it misses by 160.8 ps at
SS, at 274 endpoints.

Cause, read from the databases in scratch sessions: at placement the net has no buffer (the
placement session times the functional mode, which holds the register's output, so repair_design
passes the constant net by); the clock tree stage's repair_design, with the mode pins free, then
buffered the placed net as strings (410 buffers, 46 levels below the inverter in ``4_cts.odb``, the
same in ``5_route.odb``). The flow cuts setup through the register's output in its own sessions,
because the paths have four cycles, so no later repair saw the delay. How the sixth layout's net
was buffered was not read (its build folder is gone); its worst shift setup was +127.7 ps on
another path.

The repair is a flow step, not a change to the design or the limits: ``flow/scan_enable_tree.tcl``
(49553f9) keeps each of the 410 buffers with its SE pins and drives their inputs from new buffers
grouped by location, and every ECO round of the top applies it where the tree is deeper than six
levels. A scratch session on ``5_eco2.odb`` on placement estimates in shift at SS gave 34 new
buffers in 2 levels (3 levels below the inverter), and the worst scan enable path +2,983 ps, with
two slew misses (631 and 393 ps) at the two upper buffers' inputs on the root net. ECO round 3 runs
it on this layout (runs/top_route_8.rst).

The project's own checks on this layout
---------------------------------------

Run beside the sign-off run, on the seventh layout's databases and netlists:

- ``make check-physical-top``: 8 of 8 pass. 46 plain registers (25 asynchronously reset, 8 clock
  controller, 7 partition reset pipes, 6 synchronizer first stages, 0 others); 176 chains of 235 to
  237 flops (0.85% apart), 0 of 16,609 top scan flops on no chain; hold buffers 6,015 cells, 438.5
  of 15,253.0 um2 (2.87%, limit 10%); SLVT 29 of 102,037 cells (0.03%); widest channel 6.984 um;
  33.63% of the M7 tracks free.
- ``make check-physical-partition``: 4 of 4 pass (hold buffers 0.94%).
- ``make check-shift-clocks``: passes. Group 0 skew 54.6 ps at SS and 27.4 ps at FF.
- ``make netlist-sim``: passes (scan shift through every chain on both levels, reset simulations on
  netlist and RTL, shift, capture and shift from each counter phase).
- ``make check-flat-timing``, both levels' final netlists and parasitics in one sta session per
  mode and corner, with sign-off's budget references: **fails in shift and capture at SS** with
  setup -634.0 ps, and passes elsewhere. The worst path is the same scan enable, which reaches the
  partitions' ``scan_en`` ports from deep in the top's strings (``u_camera0``'s port at about 6.4 ns
  after the launching edge at 3.0 ns) and then crosses the partition's own buffers to
  ``u_camera0/u_feature_banks.gen_bank[2].gen_half[0].u_memory.u_collar.read_data[61]``/SE at
  8.01 ns, against 7.38 ns required; the sign-off run times the partition through its view's
  budget and reads -160.8 ps at the top's own SE pins. Func and mbist: setup +7.1 ps at SS, hold
  +30.3 ps at SS and +6.5 ps at FF; shift and capture at FF: setup +353.8 ps, hold +6.0 ps. The four
  phase gates' enables are the only unconstrained endpoints in func and mbist, which the script
  leaves out as written.
- ``make check-scan-inputs``: func and mbist each print ``176 ports reach 176 endpoints, each a
  flip-flop data pin that the mode leaves unread`` and pass.
- ``make activity`` was started and stopped to leave room for ECO round 3's route, so the IR script
  has not read this layout.
