hermit_ppu, third layout: gate clocks timed from core_clk, denser M7 grid
========================================================================

The top was built again from its floorplan (``make final-top``, 4 threads and 8 for routing) on
the RTL of 61fde85, the netlist of ``top_route_3`` and the partition of ``partition_rebuild_1``.
Against ``top_route_3`` three things changed:

- The flow's sessions time ``core_clk`` through the phase gates (commit 24239b4). The gates'
  enables are left unknown in func and mbist instead of naming each gate output as a clock, whose
  arrivals had started at the gate with no source latency. On the routed ``top_route_3`` the flow
  now reads sign-off's func hold of -130.7 ps, where it had read +74.6 ps, and the balance stage
  measures every target from the ``core_clk`` port.
- The grid has an M7 VSS and VDD strap in every gap between the reserved stripes, at its edges,
  and 1.8 um M8 and M9 straps (commit 5045cdc). The reasons and the estimates are in the floorplan
  document.
- The ECO stage runs repair_design on the routed wires. Its first attempt also held the scan inputs
  of partitions 1 to 3 in func as shift times them (commit b1fcbb5), and that was taken out again
  for the second attempt (commit 06682be).

The partition's ECO stage was also run again in a scratch folder with the present ``flow/eco.tcl``
from its routed database of ``partition_rebuild_1``. Its DEF equals the signed-off one line for
line, so the partition's layout follows from the committed scripts.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - floorplan and placement
     - 01:59
     - setup WNS 0, hold -1.4 ps (flow estimate)
   * - clock trees, balance, repair
     - 02:17
     - spine mean arrival 514.9 ps at SS from the port; partition clock pins at 382.4 to 394.2 ps
       against 383.1 ps; controller branch at 425.1 ps against 420.8 ps; setup WNS 0, hold +14.9 ps
   * - global route
     - 02:24
     - no overflow (M7 34.2% used), setup WNS -4.8 ps, hold +12.0 ps
   * - detailed route
     - 03:55
     - 2 violations left at the 30-iteration cap, 76 minutes

The router's counts by iteration, to its cap of 30 iterations::

    28612 4100 3454 503 162 54 24 9 9 3 3 14 2 2 2 ... 2
    [INFO DRT-0267] cpu time = 08:19:12, elapsed time = 01:16:27, memory = 23337.33 (MB), peak = 28103.26 (MB)

The two that stayed are M5 spacing markers at the ``core_clk`` port on the die's north edge, against
the pins of ``core_rst_n`` and ``feat1_data[31]``::

    violation type: Metal Spacing
        srcs: net:core_clk net:core_rst_n
        bbox = (175.2720, 390.6060) - (175.2960, 390.6900) on Layer M5

``core_clk`` carries the tree's non-default rule (``CTS_NDR_0``, double spacing), and its port pin
sits on the M5 track between those two pins, 0.048 um either side (pins at x = 175.248, 175.296
and 175.344 um on the routed database). The rule's spacing can't be met there. The next layout
should keep the tracks beside the ``core_clk`` pin free.

Timing on the routed wires
--------------------------

On the flow's own extraction of the routed top, before the ECO stage (``eco_before.rpt``), setup
read -17.4 ps (TNS -158.0 ps) and hold -92.2 ps. The hold figure now includes the scan inputs of
partitions 1 to 3 as shift times them. Two placement-estimate sessions on the globally routed
database show what the gate clock fix did. Each was read with sign-off's constraints and one corner
loaded, since a generated clock's latency mixes corners when two are loaded:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - func (both corners in one session)
     - +89.4 ps
     - +16.5 ps
     - (same session)
   * - capture
     - +139.8 ps
     - +35.8 ps
     - +10.9 ps
   * - shift
     - +139.8 ps
     - -44.9 ps
     - -18.0 ps

The shift misses are all at the scan inputs of partitions 1 to 3. Shift times those inputs on
phase k, and sign-off takes phase k's mean arrival at the partition's two reset pipe flops, which
hang at the end of the partition's clock chain, about the partition's insertion delay ahead of its
registers. Func times the same inputs on the spine's mean, 130 ps later, so no func repair saw them.
The first ECO attempt added the shift budget in func as a second minimum input delay on the same
flop. That session lost the clock reconvergence credit on the reference pin (0 ps against 26 ps in
shift), so it repaired about 26 ps more than shift needs.

ECO stage
---------

The first attempt (scripts of b1fcbb5) split five clock leaves, and repair_design found 246 slew
violations on the routed parasitics, resized 87 cells and added 157 buffers. Hold repair then
inserted 753 buffers for 134 endpoints, nearly all of them the scan inputs, and 18 more in the
test-mode pass. 1,321 nets changed, and the wires of 21,003 more nets within 2 um of new and resized
cells were cleared, most of them among the scan ports and input buffers at the spine's south edge.
The stage's detailed route started again from 29,502 violations, reached 2,197 after one iteration,
and stopped in the next with::

    [ERROR DRT-1231] Pin u_intake.u_view.gen_unit\[7\].single\[5\]$_DFFE_PP_/SI does not have access point

The stage then cleared the wires within 6 um as well (31,635 more nets), routed again from 31,701
violations, and stopped the same way on another scan flop's SI pin in the same unit
(``u_intake.u_view.gen_unit[6].negative[4]``), 84 minutes after the stage began. No database was
written.

The second attempt (scripts of 06682be) leaves the scan inputs to a later layout, where the tree
stage's repair can take them without rerouting. It was running when this record was written.

What failed or went unchecked
-----------------------------

- No sign-off run on this layout. The last whole run is still ``top_signoff_2``.
- The shift hold at the scan inputs of partitions 1 to 3 (-44.9 ps at SS by placement estimate) is
  not repaired by any stage.
- Why the router lost access to those SI pins was not found. Both were in ``u_intake.u_view``, and
  how near they lay to the new and resized cells was not checked.
- The placement-estimate figures above come from scratch sessions and carry no parasitics from
  routing.
