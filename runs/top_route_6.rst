hermit_ppu, fifth layout: the top rebuilt from its floorplan by make
======================================================================

Every earlier top layout was placed, clocked and first routed on the partition's timing views from
before d5a3bee, which never read the extracted parasitics back. This layout is what a clean ``make``
builds from the committed files on the corrected views: RTL of 61fde85, layout scripts of 151ad64
(the ECO stage in two rounds, below), 4 threads and 8 for routing. The partition's layout, GDS and
views were not rebuilt: they are ``partition_rebuild_1``'s, written by ``make`` with the views script
of d5a3bee, and the command line held them with ``-o``. The same line held
``constraints/hermit_ppu.sdc`` (d8b14d3 changes only the test modes, and every flow stage reads the
functional mode) and ``build/hermit_ppu/synth.v`` (unchanged since synthesis; its stamp rule marks it
remade), so that make's date check would not start the floorplan again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - floorplan and placement
     - 09:44
     - 117,631 um2 of design area (88% of the core with the partitions and memories); setup WNS 0,
       hold -1.6 ps (flow estimate)
   * - clock trees, balance, repair
     - 10:04
     - partition insertion delay 192.8 ps from the views; spine mean arrival 508.7 ps (16,134
       registers below gate 0); partition clock pins at 317.5 to 330.4 ps against 315.8 ps; hold
       repair found 2,269 endpoints and inserted 4,514 buffers, then 216 in the test-mode pass
       (3,000 and 245 on the fourth layout); setup WNS 0, hold +14.9 ps
   * - global route
     - 10:17
     - no overflow (M3 55.99%, M7 31.64% used); before repair setup -31.4 ps and hold -23.5 ps on
       the global-route estimates; 96 slew violations (89 buffers), 16 and 1 hold buffers; setup WNS 0,
       hold -4.3 ps at ``geometry[772]``/SI
   * - detailed route
     - 11:46
     - 0 violations at iteration 15, 84 minutes, peak 27.6 GB; 955,627 um of wire, 1,119,852 vias

On the flow's own extraction of the routed top before the ECO stage (``eco/before.rpt``, SS and FF,
functional constraints with the scan enable free), setup WNS read 0 and hold -4.9 ps.

ECO round 1
-----------

17 clock leaves split by sink distance. ``repair_design`` on the routed wires found 207 slew
violations (75 cells resized, 107 buffers). Hold repair found 394 endpoints, worst -34.1 ps at
``ret_data_spine[350]``/D after the splits and the slew repair, and inserted 715 buffers; the setup
pass swapped 52 cells' Vt. The test-clock hold pass, now on the extraction rather than placement
estimates, found 10 endpoints under its 6 ps margin (worst +0.5 ps at ``ret_data_spine[167]``/SI) and
inserted 10 buffers. 1,389 nets changed, and the wires of 25,647 more nets within 2 um were cleared
(14,095 on the fourth layout). The router did not stop (no DRT-1231)::

    29259 2032 972 43 17 17 0

It routed to 0 violations in 62 minutes (peak 31.7 GB, the most seen at the top so far). On the
flow's extraction after the round (``eco/after.rpt``): setup WNS 0, hold -6.4 ps.

ECO round 2
-----------

On parasitics extracted as sign-off extracts them, at SS, TT and FF: hold -6.4 ps before the round
(``eco2/before.rpt``). No chain end needed moving. One clock leaf was over 55 ps of slew at the
typical corner (56.7 ps) and was split. With ``test_mode`` free, ``repair_design`` found 110 slew
violations (15 cells resized, 16 buffers). With 16 ps of hold uncertainty at the partitions' clock
pins, hold repair found 74 endpoints (worst -18.4 ps at ``u_packer.queue_entry[3][121]``/SI) and
inserted 83 buffers. The test-clock pass on the extraction read +4.9 ps and added 1 buffer; the scan
inputs as shift times them read -1.0 ps and took 2 buffers for their 4 ps margin. 199 nets changed,
and the wires of 9,538 more nets were cleared. The router routed to 0 violations in its first
attempt, in 43 minutes (peak 32.9 GB)::

    14752 812 394 7 0

After the round, on its extraction at the three corners: setup WNS 0, hold +4.6 ps, and no clock leaf
over 60 ps at the typical corner. Design area 118,529 um2. The stage ended at 13:57 and finish and
GDS at 14:02. Sign-off of this layout is recorded in runs/top_signoff_6.rst.
