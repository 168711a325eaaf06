camera_partition, first placement
=================================

Run ``place-partition`` on the trial RTL of commit 8921c42 (projection loop still in its first
version), 4 threads, slow corner with 5% OCV and 30 ps setup uncertainty, ideal clocks.

Synthesis gave 37,803 cells and 6,447 flops, and the floorplan script sized the core at
126.79 x 190.62 um for 52% utilization. Global placement converged (final overflow below 10%,
routability-driven weighted congestion 0.98). Timing repair then started from a WNS of -520 ps
at the first stage of the reciprocal's Newton step and ended at -137.5 ps:

::

    0* | ... | -519.740 |   -84959.2 | -1745665.2 |   5062 | u_projection_loop.u_reciprocal.u_newton.partial[0][15]/D
    final | 10 | 1712 | 179 | 14 | 99 | +0.2% | -136.180 | -56408.7 | -429085.2 | 4634 |
    wns max -137.503
    worst slack min -2.927

Two causes were read from the paths. The worst paths start at the ``rst_n`` port and fan out
through 11 buffers to every register of the partition, because the partition used its reset
input without a register. The next group is inside the projection loop, where a whole 8-bit
slice of each multiplier and a ripple-carry final add sat in one stage (-131 ps at the
transform's first multiplier stage).

Fixes for the next run: the projection loop keeps each product as registered sum and carry rows
and adds them in the next stage; synthesis maps adders to Han-Carlson prefix trees and
multipliers with Booth recoding; the partition registers its reset near the pin before it fans
out. The scan chains came out at 268 and 269 flops, over the 250-flop limit, so the chain count
must rise.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - cells after placement
     - 47,286 (1,391 SLVT, 2.9%)
   * - design area
     - 13,172 um2, 55% of the core
   * - setup WNS / TNS (slow)
     - -137.5 ps / -435 ns
   * - hold WNS (fast, ideal clocks)
     - -2.9 ps
