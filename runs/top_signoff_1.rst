hermit_ppu, first whole sign-off run
====================================

``signoff run signoff/hermit_ppu.toml --record -j 10`` on the routed top of ``top_route_2``
(netlist of 6db36e1, layout scripts of 0ea7a24, configuration of 0ea7a24), with the partition's
run of ``partition_eco_1`` feeding the levels check. The run took 45 minutes::

    SIGNOFF FAIL hermit_ppu (not signed off): 18 passed; failed: gatesim, structure, crossings,
    routing, ir, drc, lvs, slack, clocks, electrical; open: size

Passed: lock, design, bench, coverage, mutants (27 of 30, 17 of 20 in control), equiv, rtl,
placement, macros, grid, power (241.8 mW, 197.1 mW of it in the partitions, at their own runs' power, and the memories),
corners, parasitics, constrained, sdc, exceptions, levels and goals. Register-to-register setup in
func is met at every corner (+69.1 ps at SS).

What failed, by class
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - figure
     - likely cause
     - next run
   * - reset behaviour (gatesim)
     - every bench test at seed 2: ``feat0_ready high while core_rst_n is low``
     - the clock controller's scan enable register has only a synchronous reset, so a 1 from
       power-up makes every scan flop take its scan input at the first edge of the reset; the
       project's reset simulation fails on the final netlist the same way
     - the register is reset asynchronously (RTL change)
   * - hold, func and mbist
     - -120.8 ps at FF, 547 endpoints; -113.1 ps at SS, 36 endpoints
     - the core reset synchronizer and the controller's registers are clocked 175 ps ahead of
       the spine's registers, and their paths into the spine (``core_rst_sync_n`` to
       ``core_open`` and the units' reset registers, ``scan_phase``) were not repaired in the
       flow, whose gates are clocks of their own
     - their branch of ``core_clk`` is delayed to the spine's mean arrival after the tree
   * - setup, shift and capture
     - -1,747 ps at SS, 7,994 endpoints, all from ``scan_enable`` to SE pins
     - timed in one core cycle; the controller gives the scan enable four
     - multicycle path of 4 from the scan enable register in the test modes, with the clock
       controller's unit test as its proof
   * - hold, shift and capture
     - -324.0 ps at SS, about 2,100 endpoints, from feature and radar ports
     - in the test modes the port budgets follow the mean arrival of ``core_clk``'s own registers,
       which are the controller's early registers
     - follows from the controller branch at the spine's mean
   * - ports in the test modes
     - ``tdo`` output setup -666 ps, ``trst_n`` removal -228 ps, ``scan_phase`` output hold
       -145 ps, one ``scan_out`` at -0.8 ps
     - budgets against phase 0 that the TAP's falling-edge ``tdo`` and asynchronous reset and
       the early ``scan_phase`` register cannot meet
     - ``scan_phase`` moves with the controller branch; ``tdo`` and ``trst_n`` in the test modes
       are open
   * - slew
     - 137 pins over 0.32 ns at SS, worst 1.95 ns on the clock muxes' select
     - ``test_mode`` is held by case analysis, so the flow neither buffered its port nor repaired
       its net; the synthesized netlist has one tie cell of each kind
     - ``test_mode`` freed for port buffering and repair; ``repair_tie_fanout``
   * - clocks
     - port skew 343 ps at ``scan_phase``; clock slew 98 ps at two feature registers at TT
     - ``scan_phase`` is one of the controller's early registers
     - follows from the controller branch
   * - routing and DRC
     - 9 router markers and 6 of M5.S.2 (deck), all at ports on the die edge
     - ports 0.048 um apart beside the ends of the M5 straps
     - ports kept 0.144 um clear of the straps
   * - LVS
     - 4 shorts, one a partition: ``ret_data[114:117]`` and the like
     - the partition drives several constant ``ret_data`` pins from one tie net, which joins
       distinct nets of the top
     - the partition gives each tied output a tie cell of its own (partition rebuild)
   * - IR
     - 20.96% on VSS, 20.75% on VDD (limit 1.6%)
     - the configuration named no feed points, so each supply was fed only at its 32 strap
       ends on the die's sides
     - the bump array of the requirements as feed points (``flow/power_sources.py``); with them
       ``--only ir`` on the same layout read 8.51% on VDD and 6.22% on VSS, worst at
       ``u_camera2``'s supply pins, so the M7 straps that carry the current from the mesh into the
       partitions' M6 pins are the next thing to widen
   * - structure and crossings
     - 16 unread ``radar_tdata`` bits and one constant ``paint_tdata`` bit; 365 crossings not
       listed
     - the configuration had no entries yet
     - allowances and 16 ``[[crossing]]`` entries; ``--only structure,crossings`` on the same
       layout then passes (439 crossings)
   * - size
     - 88,166 cells against 45,000
     - open, as listed
     - none planned

The power check's note says that the partitions count with their own runs' power, and that the
memories' power is what Liberty states. The DRC deck ran on 280 of the die's 1,400 windows, as the
tool does at this size.

Checks of the project's own on the same layout
----------------------------------------------

- ``make check-physical-top``: 7 passed. Chains 234 to 236 flops (0.85%), hold buffers 1.49% of
  the standard-cell area, SLVT 0.02%, widest channel 6.98 um, M7 33.63% kept free.
- ``make check-shift-clocks``: passes at SS and FF on the routed top; group 0 skew 50.3 ps at SS,
  closest groups 922.2 ps apart at FF.
- ``make netlist-sim`` on the final netlists: scan shift passes at both levels (176 chains),
  capture from every counter phase passes, the reset simulation passes on the partition and on
  both RTLs and fails on the top's final netlist (handshakes unknown after the first edge of the
  reset, as above).
- ``make check-ir-top`` with the activity of the final netlists (``make activity``: painting
  191.45 mW, shift 133.80 mW at the top, 100% of pins annotated), fed at the bump array: fails
  with 2.819% on VDD and 3.651% on VSS at 1.25 times painting against the top's 2.00% share, and
  3.471% and 4.217% with the partition's own drop against 3% per rail, worst at ``u_camera2``'s
  supply pins. ``make check-ir-partition`` passes (0.652% and 0.566% against 1.00%).
- ``make check-flat-timing`` (scripts after 0c2b7e6, which count unconstrained endpoints):
  fails. In func and mbist 85,375 endpoints are untimed, because OpenSTA passes no edge through
  the phase gates in the flat session, so its func figures (hold +15.9 ps at FF) leave the spine
  out; before the count was added the check reported those figures alone. Shift and capture miss
  by -666 ps of setup and -329 ps of hold with the current constraints. The 191 unannotated
  drivers are all drivers without loads (the tree's dummy loads and unread inputs).
