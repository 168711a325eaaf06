camera_partition, second placement
==================================

Run ``place-partition`` after the projection loop was rebuilt (products kept as registered sum
and carry rows), with Han-Carlson adders and Booth multipliers in synthesis, the partition's
reset registered at its pin and 44 scan chains. 8 threads.

Synthesis gave 38,435 cells and 6,386 flops. The floorplan script sized the core at
126.58 x 190.08 um. Timing repair started from 76 failing endpoints and ended with none at the
repair's own estimate; the placed report reads:

::

    wns max -2.949
    tns max -3.471
    worst slack min -5.925
    mode func: setup WNS -2.9 ps, TNS -3.5 ps, hold WNS -5.9 ps
    mode mbist: setup WNS -2.9 ps, TNS -3.5 ps, hold WNS -5.9 ps

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - setup WNS (slow)
     - -137.5 ps
     - -2.9 ps
   * - setup TNS (slow)
     - -435 ns
     - -3.5 ps
   * - cells after placement
     - 47,286
     - 43,849
   * - SLVT cells
     - 1,391 (2.9%)
     - 12 (0.0%)
   * - scan chains
     - 24 of 268 to 269 flops
     - 44 of 145 to 146 flops

The placed slack is within the 50 ps allowed before the clock tree. Hold is not repaired at
placement and reads -5.9 ps with ideal clocks. Not checked in this run: clock trees, routing,
and shift and capture modes.
