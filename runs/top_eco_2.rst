hermit_ppu, second ECO round on the fourth layout, after the partition views were corrected
==========================================================================================

Partition timing views
----------------------

Flat timing of the fourth layout (``top_route_5``) read hold -32.9 ps at FF from the top's reset
pipe of partition 1 into the partition's ``reset_n`` flop, a path that ``top_signoff_3`` passed
through the partition's timing view. The views were the cause. ``flow/views.tcl`` extracted the
routed partition but never read the parasitics back into the timing session, so each timing model
was built from pin loads alone. The fast view's clock tree path was 72.2 to 83.2 ps, where the
partition's own sign-off reads registers at a mean of 136.4 ps from the port (18.2 ps of that in
the port's driving cell). Its ``rst_n`` hold constraint was 19.3 and 24.6 ps (rise and fall).

Since d5a3bee each view is timed on the parasitics that its session extracts, and the extraction
takes the platform's cut resistances (the kit's LEF gives its cut layers none; sign-off sets the
same values). Views before and after, from the same routed partition:

.. list-table::
   :header-rows: 1

   * - view
     - clock tree path, min to max (ps)
     - ``rst_n`` hold, rise and fall (ps)
   * - SS, before
     - 120.0 to 143.7
     - 16.5 and 16.5
   * - SS, after
     - 167.1 to 218.5
     - 67.0 and 70.1
   * - TT, before
     - 89.4 to 105.2
     - 16.8 and 23.7
   * - TT, after
     - 129.0 to 170.7
     - 61.1 and 69.5
   * - FF, before
     - 72.2 to 83.2
     - 19.3 and 24.6
   * - FF, after
     - 106.7 to 143.0
     - 58.9 and 66.9

The abstract LEF came out the same, apart from its date. The top's tree balance reads the
partition's insertion from the slow view: 131.8 ps before, 192.8 ps after. The fourth layout was
placed, clocked, routed and given its first ECO round on the old views.

Sign-off's timing checks on the fourth layout with the corrected views
----------------------------------------------------------------------

``signoff run signoff/hermit_ppu.toml --only slack,clocks,electrical --out
build/signoff_probe/hermit_ppu -j 4`` (a partial run, no sign-off), on the layout that
``top_signoff_3`` read::

    SIGNOFF PARTIAL hermit_ppu (not signed off): 0 passed; open: slack, clocks, electrical

- Setup: +12.6 ps, as before.
- Hold at FF in func, mbist and capture: 28 endpoints, worst -19.6 ps at ``u_camera2/rst_n`` from
  ``g_partition_reset[2].reset_pipe[1]``; the other two reset boundaries at -19.6 and -18.8 ps;
  then partition 3's ``point_data`` and ``feat_data`` inputs, down to -13.5 ps; and the spine path
  ``geometry[437]`` to ``geometry[469]``/SI at -0.9 ps, as in ``top_signoff_3``.
- Hold in shift: -8.2 ps at TT and -18.0 ps at FF at ``u_camera3/scan_in[13]`` from
  ``scan_in[145]``; at FF also ``scan_in[90]`` at -16.9 ps and ``scan_in[52]`` at -7.9 ps.
- Clock slew at TT: 65.2 ps, as before.
- Data slew at SS: 15 pins over 0.32 ns, worst ``wire21324/A`` at 0.4476 ns.

So the old views hid about 20 ps of hold at each partition's reset input and up to 13.5 ps at
some other inputs. Flat timing had read the same reset boundary at -32.9 ps; the 13 ps between
the two readings is not traced.

Second ECO round
----------------

A stage of its own, ``build/hermit_ppu/5_eco2.odb`` (``ECO_ROUND=2 flow/eco.tcl``), between the
first round and the finish stage, from 78a35cb on:

- Parasitics of the first round's routed database, extracted with the platform's cut resistances
  (``CUT_RESISTANCES=1 flow/extract.tcl``), read for the slow, typical and fast corners. The first
  rounds of both levels keep the extraction that they ran with.
- Synchronisers' registers are moved off the chain ends (``flow/chain_ends.tcl``): where a chain's
  last register is a synchroniser's source or stage, it changes places with the register before
  it.
- Clock leaves whose worst sink reads over 55 ps at the typical corner are split in two
  (``clock_leaves_over_slew``, ``split_clock_leaf``); the partitions' clock chains are left out,
  and the distance rule of the first round is not applied again (1e4aa03).
- Then the first round's repairs: ``repair_design -slew_margin 15 -cap_margin 10``, hold with a
  6 ps margin, setup, and the test-mode hold pass; and last the scan inputs of partitions 1 to 3
  as shift times them, with a 2 ps margin (74bd2fe).
- ``make`` builds it; the finish stage reads it (``FINISH_INPUT=5_eco2.odb``).

On the fourth layout the round's session read the leaves' slew as sign-off did (65.2, 58.0 and
55.3 ps for the three leaves over 55 ps) and moved ``u_register_port.request_level`` off the end
of chain 169, which now ends on ``csr_ack``. ``chain_ends.tcl`` fails on a bad input: with
``csr_ack*`` added to the registers it keeps off chain ends, it stops with "chain_ends:
scan_out[169] ends on u_register_port.request_level$_SDFFE_PN0P_, and the register before it
can't take its place" (a scratch session on the fourth layout's database).

Attempts that did not finish:

1. The first run also split three upper nets of the tree by the first round's distance rule
   (``clknet_5_1_0``, ``clknet_5_2_0``, ``clknet_5_22_0``: each had a sink 73 to 100 um from its
   driver after the first round had moved leaf buffers). It was stopped, and the second round now
   splits by slew only.
2. The second run gave the scan inputs a -15 ps margin, after the note in ``flow/modes.tcl`` that
   such a session reads them 26 ps pessimistic. It read the worst at -19.0 ps where sign-off had
   read -18.0 ps, so it would have left them about 14 ps short: stopped, and the margin is 2 ps.
3. The third run was killed by the kernel's out-of-memory handler in its router (25 GB), while a
   rebuild of the top from its floorplan (below) routed beside it (27 GB). The rebuild was stopped.
4. The fourth run stopped in its router's third iteration with DRT-1231 at
   ``u_dispatcher.entry_mask[127][3]$_DFFE_PP_/SE``. The retry did not start, because it looked for
   the pin in the stage's log file, which did not yet hold the error. The retry now reads the
   router's output as it is captured (a2e258d).

Rebuild of the top on the corrected views, through global route
---------------------------------------------------------------

A second checkout of d5a3bee built the top from its floorplan on the corrected views
(``make build/hermit_ppu/5_route.odb``, 4 threads, 8 for routing), beside the second round, to see
what a clean build now gives. The balance stage read the partition's insertion as 192.8 ps
(131.8 ps before) and put the spine's mean arrival at 508.7 ps. The tree stage's hold repair
found 2,269 endpoints and inserted 4,514 buffers (3,000 on the fourth layout), then 216 in the
test-mode pass, and ended at setup WNS 0 and hold +14.9 ps. Global route had no overflow (M7
31.64% used, M3 55.99%); its repair found 96 slew violations (89 buffers), 522 hold endpoints
(16 buffers) and 25 in the test-mode pass (1 buffer), and ended at setup WNS 0 and hold -4.3 ps.
Detailed routing ran for about 30 minutes (27 GB) and was then stopped to free memory for the
second round, so this build has no routed result. Its databases stay in the build cache only.

Result of the second round (fifth run)
--------------------------------------

The fifth run (a2e258d) repaired, on the fourth layout's first-round database:

- ``u_register_port.request_level`` moved off the end of chain 169, which now ends on
  ``csr_ack``;
- three clock leaves split (``clknet_leaf_47``, ``_143`` and ``_38`` of the spine, 65.2, 58.0
  and 55.3 ps at TT, each into 9 and 11 sinks);
- 113 slew violations found by repair_design (33 cells resized, 15 buffers in 95 nets);
- 91 hold endpoints (119 buffers), no setup endpoint, 4 in the test-mode pass (4 buffers), and
  28 scan inputs as shift times them (33 buffers; the worst read -19.0 ps before).

335 nets changed, and the wires of 9,699 more nets within 2 um of the new and resized cells were
cleared. The router stopped with DRT-1231 at ``u_dispatcher.entry_mask[127][3]$_DFFE_PP_/SE`` in
its third iteration, cleared that cell's 5 nets and routed again from iteration 0: 12,761
violations, then 1,086, 747, 443, and 433 from the fifth iteration to the thirtieth, all shorts
(114 of them against VDD or VSS), on 259 nets. The stage took 19:01 to 19:50 for the second
attempt alone.

On the round's own extraction afterwards (cut resistances, SS, TT and FF, ``eco2/after.rpt``):
setup WNS 0, hold +1.5 ps, and no clock leaf over 60 ps at TT. The netlist of this round is the
layout's final netlist: the third round changes wires only.

``make check-physical-top`` on the second round's database: 7 passed; chains 234 to 236 flops
(0.85% apart), 3,777 hold buffers and delay cells (275.3 of 15,062.3 um2, 1.83%), 42 SLVT cells
(0.04%), widest channel 6.984 um, 33.65% of the M7 tracks free.

Third round
-----------

``ECO_ROUND=3`` (12b2b1c, the Makefile's ``5_eco3.odb``) reads the
second round's database, repairs nothing, and clears the wires of the 259 nets named in the 433
violations before routing. Its first start was killed by the out-of-memory handler (its router
at 30 GB beside the activity simulations' Verilator builds, 10 and 6 GB), which were stopped; the
second start ran alone.

In the second start the router went from 2,091 violations after iteration 0 (about 25 minutes,
since it reads the whole die) to 166 after iteration 1, and then stopped in iteration 2 with
DRT-1231 at ``geometry[868]$_SDFFCE_PN0P_/SI``. The retry cleared that cell's 5 nets and began
again from iteration 0 at 21:13. That attempt went 2,091, 166, 2,236, 293, 236, 137, then 136
and from the sixteenth iteration to the thirtieth 132 violations, and the stage ended at 21:39:
34 cut-spacing-table, 22 end-of-line keep-out, 4 end-of-line spacing, 45 metal spacing, 22 shorts
(31 of the markers name VDD or VSS) and 5 rechecks (``eco3/route_drc.rpt``). On its own
extraction afterwards: setup WNS 0, hold +1.4 ps, and no clock leaf over 60 ps at TT. The finish
stage and the GDS ran on it, but a layout with 132 router markers is not one to sign off, and no
sign-off run read it. Twice now a DRT-1231 retry has started the router from iteration 0 over nets that it had
already routed; the second round's retry then ended with 433 shorts. Neither is traced.
