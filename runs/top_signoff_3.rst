hermit_ppu, third whole sign-off run
====================================

``signoff run signoff/hermit_ppu.toml --out build/signoff/hermit_ppu --record -j 8`` on the layout
of ``top_route_5`` (RTL of 61fde85, layout scripts of c84337e, constraints of 7fed49f, whose
change leaves every session but flat timing as it was), after ``flow/power_sources.py`` wrote the
feed points from the routed top, with the partition's whole run of this session (``SIGNOFF PASS``)
feeding the levels check. It took about 88 minutes (11:12 to 12:40), DRC alone 61, beside the activity simulations::

    SIGNOFF FAIL hermit_ppu (not signed off): 23 passed; failed: crossings, ir; open: size, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``ir`` failed only because its pending row covers nothing that fails any more. The row is removed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - ``top_signoff_2``
     - ``top_signoff_3``
   * - setup, every mode
     - met at the registers; capture ``scan_out[170]`` -224.6 ps
     - met (WNS +12.6 ps)
   * - hold
     - -130.7 ps at SS, -90.2 ps at FF in func; -137.8 ps in shift and capture
     - -0.9 ps at FF in every mode, one endpoint: ``geometry[437]$_SDFFCE_PN0P_/QN`` to
       ``geometry[469]$_SDFFCE_PN0P_/SI``
   * - port skew
     - 231.8 ps at ``scan_phase`` (limit 50 ps)
     - passes
   * - clock slew at TT
     - passes
     - 65.2 ps (limit 60 ps) at ``u_packer.queue_entry[2][12]$_DFFE_PP_/CLK``, 20 of 16,647 pins
   * - slew at SS
     - 108 pins, worst 0.415 ns
     - 7 pins, worst 0.4456 ns at ``wire21324/A``; ``u_dispatcher.entry_mask[104][3]$_DFFE_PP_/SI``
       0.3688 ns (limit 0.32 ns)
   * - IR drop, VDD and VSS
     - 2.31% and 1.91% (limit 1.6%)
     - 1.4719% and 1.5331%: passes
   * - crossings
     - passes (24 items)
     - 23 of 24: ``u_register_port.request_level reaches scan_out[169], which is no flip-flop``
   * - routing, DRC, LVS
     - clean
     - clean (DRC on 280 of the die's 1,400 windows, as the tool does at this size)
   * - power
     - 241.83 mW
     - 241.91 mW

Passed: lock, placement, structure, design, grid, bench, coverage, gatesim, power, macros,
parasitics, corners, lvs, equiv, rtl, mutants, exceptions, constrained, sdc, routing, drc, levels,
goals. Open by their pending rows: size, slack, clocks, electrical.

Likely causes and what the next run changes
--------------------------------------------

- Hold, -0.9 ps at FF on one scan path inside the spine: the ECO's hold margin is 6 ps on the
  flow's own extraction, which read -0.9 ps after the ECO too. The next ECO round should repair
  against sign-off's parasitics (``build/signoff/hermit_ppu/parasitics``), one corner a session.
- Clock slew at TT (65.2 ps): 20 leaf pins, among them ``u_packer``'s queue. The ECO splits
  leaves only where sinks lie over 50 um apart; these leaves need a stronger driver or a split by
  load as well. Not yet read on the routed tree.
- Data slew: 7 pins, led by ``wire21324``, a wire buffer on a long route. The ECO's repair_design
  ran on the flow's extraction with a 15% margin and still left them, so the wire buffers that the
  router made long need repair on sign-off's parasitics.
- Crossings: the check's synchronizer item for ``u_register_port.request_level`` finds that
  register reaching ``scan_out[169]``, so the chain that ends there takes it (or a flop right
  after it) as its last flop. The chains are stitched by location, so their order changed with
  this layout's placement; the stitch script keeps synchronizer first stages off chain ends, and
  has to keep this register off them too. Not yet traced further.
- IR: the denser M7 pairs and 1.8 um mesh straps brought both rails under the limit, as the
  flow's own analysis had estimated (1.50% and 1.52% on the placement).

Checks of the project's own on the same layout
----------------------------------------------

- ``make check-physical-top``: 7 passed. Chains 234 to 236 flops (0.85% apart), hold buffers
  1.75% of the standard-cell area (3,621 cells), SLVT 0.04%, widest channel 6.984 um, 33.65% of
  the M7 tracks free.
- ``make check-shift-clocks``: passes. Group 0 skew 60.8 ps at SS and 34.3 ps at FF; closest
  groups 916.2 ps apart at SS and 953.1 ps at FF.
- ``make check-flat-timing`` (with ``--references``): fails. Setup is met in every mode and corner
  (func and mbist at SS +12.6 ps, sign-off's figure). Hold at SS: func, mbist and capture +7.5 ps,
  shift -6.6 ps. Hold at FF: -32.9 ps in every mode, from ``g_partition_reset[1].reset_pipe[1]$_DFF_P_``
  into ``u_camera1/reset_n$_DFF_P_``, a boundary path that sign-off times through the partition's
  timing view and passes. Shift and capture find 9 unconstrained endpoints (the reset flops'
  D pins behind the reset synchronizer's test-mode bypass, as before).
- ``make -j2 activity``: painting passed (the top's window of 4,000 cycles). The shift run stopped
  at once, because both runs write ``build/netlist_sim/cells.v`` through the same temporary file.
  So the shift SAIF of this layout, the IR script and ``make netlist-sim`` were not run.
