hermit_ppu, fourth layout: scan-input hold before routing, core_clk port kept clear
=================================================================================

The build folder did not survive into this session, so both levels were built again from the
committed files (``make build/camera_partition/views/.done build/camera_partition/final.gds``,
then ``make build/hermit_ppu/final.gds``, 4 threads and 8 for routing), on the RTL of 61fde85.

The partition came out as before: its whole sign-off run (``signoff run
signoff/camera_partition.toml --out build/signoff/camera_partition --record -j 8``) ended
``SIGNOFF PASS camera_partition: 27 passed`` and wrote the same 17 figures to runs/signoff.csv as
``partition_rebuild_1`` (the file did not change). Synthesis to GDS took 44 minutes.

Against ``top_route_4`` (scripts of c84337e):

- The tree stage's and the global-route stage's hold repair hold the scan inputs of partitions 1
  to 3 as shift times them, a second minimum input delay on the partition's reset pipe flop. The
  ECO stage leaves them alone.
- The global-route stage repairs the top's slew and capacitance with the ECO stage's margins
  (``repair_design -slew_margin 15 -cap_margin 10``).
- ``core_clk``'s port pin has three M5 tracks clear on each side (the floorplan log: nearest other
  pin 0.144 um away).
- The ECO stage's router, when it stops with DRT-1231, clears the wires of every net of the named
  cell and routes again, up to three attempts.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - floorplan and placement
     - 08:15
     - setup WNS 0, hold -1.4 ps (flow estimate); 117,630 um2 of design area
   * - clock trees, balance, repair
     - 08:35
     - spine mean arrival 520.9 ps at SS from the port (16,134 registers below gate 0); partition
       clock pins at 387.3 to 399.1 ps against 389.1 ps; clock controller's own branch (``clkbuf_regs_0_core_clk``, 11 registers) 424.6 ps against
       429.1 ps; hold repair found 1,608 endpoints (worst -72.0 ps at ``u_camera3/scan_in[39]``)
       and inserted 3,000 buffers, then 245 in the test-mode pass; setup WNS 0, hold +15.0 ps
   * - global route
     - 08:44
     - no overflow (M7 33.05% used, M3 54.41%); 91 slew violations repaired (67 buffers), 321 and
       35 hold buffers; setup WNS 0, hold +12.1 ps
   * - detailed route
     - 09:58
     - 0 violations at iteration 14, 70 minutes

On the flow's own extraction of the routed top before the ECO stage (``eco_before.rpt``), setup
WNS read 0 and hold +1.1 ps, against -17.4 ps and -92.2 ps on ``top_route_4``.

ECO stage
---------

Seven clock leaves split. repair_design on the routed wires found 201 slew violations and 1
capacitance violation that the global-route repair had not (it had found 91 there): 79 cells
resized and 98 buffers added. Hold repair added 20 buffers for 21 endpoints; setup and the
test-mode pass found nothing. 235 nets changed, and the wires of 14,095 more nets within 2 um were
cleared. The router did not stop (no DRT-1231) and reached 0 violations::

    22809 1528 823 41 11 0

The stage ended at 11:03, and finish and GDS at 11:06. The flow's extraction after the ECO
(``eco_after.rpt``) reads setup WNS 0 and hold -0.9 ps. Sign-off of this layout is recorded in
runs/top_signoff_3.rst.
