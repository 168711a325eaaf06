Floorplan and clocking
======================

Partition
---------

The partition's outline follows from its synthesized area. The floorplan script sums the area of every instance after scan replacement (standard cells and the eleven memories), divides it by the 52% utilization of the specification and makes the core 1.5 times as tall as it is wide, with the long edge toward the spine. The core is rounded to four sites in x and two rows in y, and the die adds a margin of five rows on every side. With the netlist of commit 6db36e1 this gives:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - instances after scan replacement
     - 12,354 um2 (37,116 instances, 6,247 scan flops, eleven memories)
   * - core
     - 125.93 x 189.00 um (23,800 um2, 51.9% utilized, aspect 1.50)
   * - die
     - 128.63 x 191.70 um

The plan's estimate was a core of about 114 x 170 um for 24,000 cells. The synthesized partition has 37,105 cells, so the outline grew to match. This is the partition's outline at RTL freeze, whose RTL has not changed since 6db36e1.

All signal pins are on the east edge, which faces the spine. Pins of ``point_``, ``ret_``, ``pose_``, ``cfg_``, ``mbist_`` and scan take the southern 55% of the edge, ``clk`` and ``rst_n`` sit at 60 to 70%, and ``feat_`` takes the northern quarter. Pins are on M4, the horizontal layer nearest the cells.

The eight bank memories form two blocks at the north end, near the feature pins. Each block holds two banks (block 0 banks 0 and 1, block 1 banks 2 and 3) as a back-to-back pair of columns, and each column stacks the bank's two memories. The west column of a pair is in R0 with its pins facing west, and the east column in MY with its pins facing east, so every pin faces a channel. Channels are 15.12 um wide, because rows under 14 um beside a memory get no tap cells. The gather lanes sit in the channel between the two blocks. The three pose-table memories stack at the south-west corner in MY, with their pins facing east into the projection loop, which sits between them and the port edge. Standard cells keep 1 um from every memory.

The grid has M1 rails, M2 followpins, M5 straps (0.12 um every 5.4 um) and M6 straps (0.288 um every 5.4 um). M6 carries the power pins that the top joins from M7. The M5 straps that cross a memory reach its M4 supply bars. Signals route on M2 to M6.

.. image:: images/camera_partition_final.png
   :width: 40%

Top
---

With the RTL of 5354bee the top's own instances take 18,290 um2, so the spine is 85.32 um wide and the die 342.58 x 390.69 um: two partitions and the spine wide, and two partitions high with the north pair starting at 198.72 um. The plan's 56 um spine assumed a top of about 15,000 cells.

The top places ``u_camera0`` north-west in R0 and ``u_camera2`` south-west in MX, ``u_camera1`` north-east in MY and ``u_camera3`` south-east in R180. Every partition's port edge then faces the spine, and every ``point_`` and ``ret_`` end faces the spine's centre, where the dispatcher and packer meet all four. The stacked partitions are 6.98 um apart, because place_macro moves a block by up to 0.144 um to align its pins with the tracks, so the north partitions start on a 2.16 um grid where rows and tracks agree. The gap has rows over the spine only, so it stays free of cells. The rows on the die's north and south edges are removed, because the die edge would cut their outer rail in half and leave it with no via to the straps. The spine is as wide as the top's own instances need at 55% utilization over the die height, and at least 56 um.

Radar, register, TAP and the features of ``u_camera0`` and ``u_camera1`` pin out on the spine's north edge; painted output, the features of ``u_camera2`` and ``u_camera3``, and scan on its south edge. About 550 ports share each 85 um edge on M5. No port sits within 0.144 um (three tracks) of an M5 power strap, because the router could not reach ports beside the straps' ends without spacing violations. The radar staging memory sits toward the north, the odometry memory at the centre beside the pose interpolator, and the painted staging memory toward the south.

One third of the M7 tracks over the whole block are kept for the NPU buses that cross it, as obstruction stripes of 2.56 um every 7.68 um (40 tracks of 120). The top's M7 power straps sit between these stripes, a VSS strap on the left edge and a VDD strap on the right edge of every gap. M8 and M9 form the power mesh, fed from the bump array at 50 um pitch through pads of 16 um, and M7 reaches down to the partitions' M6 pins. M8 and M9 carry no signals, so the mesh fills them densely: straps of 1.8 um every 5.6 um for each net on both layers. The deck allows no strap wider than 2 um on these layers and wants 1 um between straps longer than 1 um. At sign-off's 0.4 ohm a square a mesh with a 25 um pitch dropped 8.5% at the partitions' supply pins, against the top's share of 1.6%.

Sign-off's drop analysis draws each partition's current from its M6 pins at the partition's middle column (x = 64.3 um for the western pair and 278.0 um for the eastern pair). Both columns fall inside reserved stripes, so what counts is how far the nearest M7 strap of each net lies from them. With 1.6 um mesh straps and an M7 pair in every other gap that distance was up to 5.2 um of M6, and ``top_signoff_2`` read 2.31% on VDD. The present straps are 0.7 to 2.5 um away. We compared grids with the flow's own drop analysis, using sign-off's resistances and the bump pads as feed squares, on the placement of ``top_route_3`` with its grid drawn again for each:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M7 pair in every other gap, 1.6 um mesh (as routed in ``top_route_3``)
     - 2.25%
     - 1.77%
   * - M7 pair in every gap, 1.6 um mesh
     - 1.50%
     - 1.52%
   * - M7 pair in every gap, 1.8 um mesh
     - 1.41%
     - 1.44%
   * - as above, VDD on the left edge and VSS on the right
     - 1.55%
     - 1.49%

The third row is the present grid. On the placement of ``top_route_4``, built with it, the same analysis reads 1.50% and 1.52%, and on the routed ``top_route_3`` it read 2.35% and 1.86% where sign-off read 2.31% and 1.91%.

Clocks and modes
----------------

``core_clk`` enters the clock controller, which drives four integrated clock gates. Gate 0 clocks the top's registers and ``u_camera0``, and gate k clocks ``u_camera{k}``. In func and mbist every gate is open. In shift, gate k passes the core pulse at counter value k, so its clock is ``create_generated_clock -edges {1+2k 2+2k 9+2k}`` of ``core_clk``, and the phase groups are 1 ns apart. In capture all four gates pass counter value 0. In test mode ``reg_clk`` and ``tck`` are replaced by the phase 0 clock through clock muxes, so every scan flop of the top, the TAP's included, runs on phase 0 and the top's chain segments need no grouping by clock.

Every register is on a chain except the ones below. The kit has no scan flop with an asynchronous set or reset, so every asynchronously reset register stays plain. The other groups are kept plain by name in the floorplan script (``scan_exclude``), and the top's physical check fails on any plain register outside this table. The counts are from the top's synthesized netlist.

.. list-table::
   :header-rows: 1

   * - registers
     - reason
     - count
   * - asynchronously reset: both stages of the core and register reset synchronizers, the controller's scan enable, the TAP's state, instruction, BIST enable and start, and ``tdo``, the port openings (``radar_open``, ``feature_open``) and each feature skid's ``pin_ready``
     - no scan flop with an asynchronous reset
     - 25
   * - the clock controller (``u_clock_control``, and ``scan_phase``, which flattening names after the port)
     - it makes the phase clocks and the scan enable
     - 8
   * - the partitions' reset pipes (``g_partition_reset``)
     - each runs on its own partition's phase
     - 7 (synthesis merges the first register of partition 0, on phase 0, with the equal ``unit_root_rst_n``)
   * - the first stage of each data synchronizer (``u_register_port.u_request_sync``, ``u_register_port.u_core_state_sync``, ``u_mbist.u_control_sync``, ``u_tap.u_done_sync``)
     - a first stage may feed nothing but its second stage, so it can't drive a scan input
     - 6

The TAP's shift registers (``data_shift``, ``instruction_shift``) and the synchronizers' second stages are scanned like any other register.

Each scan chain of camera k is launched on phase k and then passes through a top segment on phase 0, which samples at 4 ns what phase k launched at k ns. This gives 4-k ns of setup and k ns of hold margin at each crossing.

``scan_en`` is registered in the clock controller and changes only at a counter wrap, with all four gates closed for the round before and the round after the change. The registered scan enable therefore has at least four core cycles before the next pulse that uses it. The port itself is sampled in every core cycle by the controller's ``change_state`` and ``pending_enable`` registers, so shift and capture time it as an input on ``core_clk`` with the test ports' budget of 400 ps. Func and mbist hold it at 0.

Partition clock tree and routing
--------------------------------

The partition's tree starts at the ``clk`` pin with a BUFx12 root and trunk and BUFx8 leaves over clusters of at most 20 sinks, four to five levels deep. The tree builder would give the eleven memories a tree of their own that reaches them well ahead of the registers, so their clock pins are taken off before the tree is built, and each memory then gets its own buffer on the net of the nearest leaf buffer. On the routed partition the mean insertion delay is 237 ps at SS (173 ps at TT, 138 ps at FF), the skew is 36 ps, and the memories are clocked 8 to 41 ps after the registers' mean. The top's tree gives this insertion delay back at each partition's clock pin.

Every switching port gets a buffer before the tree, because the electrical checks want one at each port. Hold is repaired at SS and FF together with 15 ps beyond the 8 ps uncertainty, since timing inside the top reads a few picoseconds worse than the block alone. The flow's own sessions leave ``test_mode`` and ``scan_en`` free, so that hold repair sees the shift paths into the scan inputs, and cut setup through the controller's registered scan enable, which the controller gives four core cycles.

Signals route on M2 to M6 with global-route capacity reductions of 0.50 on M2, 0.35 on M3, 0.15 on M4 and 0.10 on M5 and M6. A flat 0.25 left M5 and M6 almost empty and M2 and M3 crowded. The memories have no layout in the kit, so the GDS keeps them as empty cells, as sign-off reads a kit memory from its abstract.

Top clock tree
--------------

``core_clk`` enters on the spine's north edge and drives a small tree to the clock controller's twelve flops and the four phase gates. The four phase gates are moved to the middle of the partitions' clock pins before the tree is built, so that the chain from each gate to its partition is about 160 um long. Left where the placer puts them, they once sat 300 um from the northern partitions. Below gate 0 the spine's tree reaches about 16,100 registers through a BUFx12 root and clusters of at most 20 sinks within 40 um, seven to eight levels deep. On the placed top its registers' mean arrival is 514.9 ps at SS from the ``core_clk`` port, of which about 215 ps lie ahead of gate 0 (placement estimates, ``top_route_4``).

The tree builder would make the partitions, the three memories and the test clock muxes' phase-0 inputs leaves of the spine's tree, and would balance gates 1 to 3 against gate 0. Those pins are therefore disconnected before the tree is built (``flow/cts_top.tcl``) and hung back afterwards (``flow/cts_top_balance.tcl``):

.. list-table::
   :header-rows: 1

   * - pin
     - fed from
     - target arrival at SS
   * - each partition's ``clk``, and the partition's two reset pipe flops
     - its own gate, through repeaters every 80 um and delay buffers beside the pin
     - the spine's mean less the partition's insertion delay, 131.8 ps (the middle of the clock tree path in its slow view, 120.0 to 143.7 ps)
   * - ``reg_clk`` and ``tck`` muxes' phase-0 inputs
     - gate 0, in the same way
     - the spine's mean less the branch's own delay from the mux input (107.9 ps and 164.8 ps)
   * - the memories
     - a buffer of their own on the net of the nearest spine leaf
     - as the spine's registers
   * - the clock controller's registers and the core reset synchronizer
     - ``core_clk``'s own tree, through repeaters and delay buffers ahead of their branch
     - the spine's mean less the branch's own delay (94.2 ps)

Delay buffers are added one at a time until the arrival is within 6 ps of the target, so a chain can end up to one buffer late: the partitions' pins arrive at 382.4 to 394.2 ps against 383.1 ps, and the controller's branch at 425.1 ps against 420.8 ps (``top_route_4``). In shift mode, phase group 0 (spine registers, ``u_camera0`` and the two muxed branches) then spans 61 ps of late arrival at SS, and groups 1 to 3 span under 10 ps each, against the 100 ps that the specification allows.

OpenSTA disables a clock gate's rising-edge arc when the gate's enable is held at 1, which is what ``test_mode`` at 0 does to the phase gates in func and mbist, so ``core_clk`` would stop at the gates. The flow's sessions therefore leave the four enables unknown (``FLOW_GATED_CLOCKS=free``, ``set_logic_dc``), and ``core_clk`` reaches every register from its port, as in sign-off. Only the tree builder's step names each gate's output as a clock of its own (``FLOW_GATED_CLOCKS=named``), to find the gated nets. Up to ``top_route_3`` every later step used those named clocks too. They started at their gates with no source latency, so the balance stage put the clock controller's branch about 230 ps ahead of the spine, and sign-off read -130.7 ps of hold from the core reset synchronizer into the spine where the flow read +74.6 ps. At the top, func's ``test_mode`` at 0 fixes the clock controller's next state, so the flow's sessions leave the other inputs of the gates between ``scan_en`` and the controller's registers unknown, and repair those paths for setup and hold as the test modes time them. Hold is repaired twice: in func, and with the clock muxes' selects held to phase 0, so that paths into and out of the ``reg_clk`` and ``tck`` branches are repaired too. That second pass leaves port paths out, because the test modes' port budgets can't be read in the same session. Neither pass sees the scan inputs of partitions 1 to 3 as shift times them. Shift times them on phase k, whose mean arrival sign-off takes at the partition's reset pipe flops at the end of its clock chain, about the partition's insertion delay (130 ps) ahead of its registers, so on ``top_route_4`` they missed shift hold by up to 44.9 ps at SS by placement estimate.
