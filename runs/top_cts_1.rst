hermit_ppu, clock tree
======================

``flow/cts_top.tcl``, ``flow/cts_top_balance.tcl`` and ``flow/cts_top_repair.tcl`` on the placed
top of ``top_place_6`` (netlist of 6db36e1), scripts of 0f3650f, 4 threads, with the partition's
views from ``partition_route_2``. Figures are on placement estimates with the clock wires taken
as M5.

Trees built (``cts_tree.log``)::

    Clock net "core_clk"                Sinks 4      Path depth 2 - 2
    Clock net "core_clk_regs"           Sinks 12     Path depth 2 - 2
    Clock net "reg_clk_muxed"           Sinks 100    Path depth 2 - 2
    Clock net "tck_muxed"               Sinks 422    Leaf buffers 21    Path depth 2 - 3
    Clock net "g_feature\[0\].u_skid.clk" Sinks 16170  Leaf buffers 807   Path depth 7 - 8

Chains that hang the held pins back (``cts_balance.log``)::

    spine: 16134 registers below gate 0, mean arrival 303.6 ps
    partition insertion delay 131.8 ps
    chain: u_camera0/clk, 2 repeaters and 3 delay buffers, arrival 178.0 ps against 171.8
    chain: u_camera1/clk, 3 repeaters and 1 delay buffers, arrival 172.8 ps against 171.8
    chain: u_camera2/clk, 1 repeaters and 5 delay buffers, arrival 171.1 ps against 171.8
    chain: u_camera3/clk, 1 repeaters and 6 delay buffers, arrival 183.6 ps against 171.8
    branch u_clock_control.u_reg_clock_mux.u_mux: 93 registers, 125.2 ps from the mux input
    chain: u_clock_control.u_reg_clock_mux.u_mux/B1, 2 repeaters and 3 delay buffers, arrival 190.5 ps against 178.4
    branch u_clock_control.u_tck_mux.u_mux: 402 registers, 170.3 ps from the mux input
    chain: u_clock_control.u_tck_mux.u_mux/B1, 1 repeaters and 4 delay buffers, arrival 135.4 ps against 133.3

Three attempts failed before this one, and each changed the scripts:

- The partition's slow view was read with a regular expression that Tcl took for an open brace,
  and ``insert_buffer`` stopped with EST-0104 after a pin had been connected by odb and before
  the parasitics were estimated again.
- The repair read the flow's port budgets from ``core_clk``'s mean arrival. With the gates named
  as clocks of their own, that is the clock controller's twelve flops (208 ps at SS) rather than
  the spine (303 ps), so 2,032 input ports missed hold by up to 87 ps and took 4,274 buffers.
  The flow now takes the mean from gate 0.
- The test-mode hold pass held ``test_mode`` at 1, which also holds the gates' test enables, and
  OpenSTA then passes no edge through the gates. It read -361 ps, inserted 10,330 hold buffers
  and left setup at -360.8 ps. It now holds the clock muxes' selects and leaves port paths out.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup, func, SS
     - met
     - met
   * - hold, func, FF
     - -26.6 ps on 807 endpoints
     - +15.0 ps (2,486 hold buffers)
   * - hold with the muxes on phase 0
     - -19.6 ps
     - +15.0 ps (321 hold buffers)
   * - design area
     - 117,676 um2 (placed)
     - 118,295 um2

The shift-clock check (``make check-shift-clocks`` with the top's tree database) passes at SS and
FF: phase group 0 spans 565.8 to 627.0 ps of late arrival at SS, groups 1 to 3 under 8 ps each.
Its first run failed on the TAP's falling-edge ``tdo`` flop, which is on no chain, and on the
timer's single-precision period; it now counts scan flops only.
