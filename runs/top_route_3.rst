hermit_ppu, second layout: synthesis to GDS on the frozen RTL
==============================================================

The top was built again from synthesis (``make final-top``, 8 threads) on the RTL of 61fde85 with
the rebuilt partition of ``partition_rebuild_1``. Against ``top_route_2`` the layout scripts carry
the fixes listed in runs/top_signoff_1.rst (scan enable multicycle path, the controller's clock
branch at the spine's mean arrival, ``test_mode`` repaired, ``repair_tie_fanout``, ports clear of
the M5 straps, phase gates at the partitions' clock pins) and, new in this run, the dense M8 and M9
mesh (1.6 um straps every 5.6 um) and the split of spread clock leaves in the ECO stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - synthesis
     - 19:27
     - 88,038 cells
   * - floorplan and placement
     - 20:20
     - setup WNS 0, hold -1.5 ps (flow estimate)
   * - clock trees, balance, repair
     - 20:36
     - setup WNS 0, hold +15.0 ps; controller branch at 206.5 ps against 202.2 ps; partition clock
       pins at 172.7 to 184.5 ps against 172.1 ps
   * - global route
     - 20:46
     - no overflow (M7 31.1% used), setup WNS 0, hold +12.1 ps
   * - detailed route
     - 22:00
     - 0 violations after 17 iterations, 69 minutes

The router's counts by iteration::

    26347 3715 2810 165 43 16 16 2 2 2 2 2 2 2 2 2 0
    [INFO DRT-0267] cpu time = 08:08:33, elapsed time = 01:09:14, memory = 22000.92 (MB), peak = 26847.50 (MB)
    Total wire length = 934372 um.

With the ports kept 0.144 um from the M5 straps, none of the die-edge violations of
``top_route_2`` came back, and the router finished 13 iterations before its cap of 30.

Clock slew at the top's registers
---------------------------------

Read on the tree with placement estimates at TT, two leaf nets of gate 0 reached 96.5 and 79.8 ps
of clock slew at their flops (limit 60 ps), the same class that sign-off read as 98 ps in
``top_signoff_1``. The tree builder had put each of them over two groups of flops 60 um apart, with
the buffer between::

    clknet_leaf_1_g_feature[0].u_skid.clk  BUFx8 at (166.2, 57.0), 10 flops near y = 26, 10 near y = 87

The ECO stage (``flow/clock_leaves.tcl``) now splits every leaf that has a sink more than 50 um from
its buffer: the buffer moves to one group, and a copy on the same input net drives the other, so no
sink gets an extra level. It split six leaves here. The same split run on the tree database gave a
worst clock-pin slew of 53.5 ps at TT by the same estimate.

ECO stage
---------

The first attempt stopped in legalisation::

    output16836 (BUFx3_ASAP7_75t_SL) overlaps output16821 (BUFx2_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

Setup repair had upsized a port buffer, and the stage had locked it with the unchanged cells.
Resized cells are now legalised with the new ones.

The second attempt (scripts of 3b30e20) ran through. On the routed top's own extraction, before the
stage, setup read -10.2 ps at one endpoint and hold +2.4 ps at FF (``eco_before.rpt``). The stage
split the six clock leaves, inserted 39 hold buffers and resized two cells; 80 nets changed, and the
wires of 2,286 nets beside new and resized cells were cleared. Its detailed route reached 0
violations in five iterations and 31 minutes::

    3999 332 191 10 0
    [INFO DRT-0267] cpu time = 03:34:40, elapsed time = 00:30:38, memory = 26565.40 (MB), peak = 29960.12 (MB)

After the stage, on a new extraction: setup WNS 0, hold worst slack +4.1 ps (``eco_after.rpt``).
Fill, the final database and the GDS followed (146 cells; ``fakeram7_128x64`` has no layout in the
kit and is left empty, as before).

``make check-physical-top`` on the final database: 7 passed. Chains of 234 to 236 flops (0.85%),
hold buffers and delay cells 1.30% of the standard-cell area (2,665 cells), SLVT 0.02%, widest
channel 6.984 um, 33.65% of the M7 tracks kept free.
