hermit_ppu, second whole sign-off run
=====================================

``signoff run signoff/hermit_ppu.toml --out build/signoff/hermit_ppu --record -j 10`` on the layout
of ``top_route_3`` (RTL of 61fde85, layout scripts of 3b30e20, configuration of b45f9e8 with the
feed points on the new mesh), with the partition of ``partition_rebuild_1`` feeding the levels
check. It took 50 minutes, beside other jobs::

    SIGNOFF FAIL hermit_ppu (not signed off): 20 passed; failed: gatesim, routing, drc, lvs; open: size, ir, slack, clocks, electrical

gatesim, routing, DRC and LVS failed only because their rows in ``signoff/pending`` covered nothing
that failed any more: each passed on its own items. The rows are removed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - ``top_signoff_1``
     - ``top_signoff_2``
   * - gatesim
     - every bench test fails at seed 2 (handshakes high in reset)
     - passes (scan enable register reset asynchronously)
   * - routing, DRC
     - 9 router markers, 6 of M5.S.2 at die-edge ports
     - clean (ports clear of the M5 straps)
   * - LVS
     - 4 shorts through the partition's shared tie net
     - clean (one tie cell per tied output)
   * - clock slew at TT
     - 98 ps (limit 60)
     - passes (spread leaves split in the ECO stage)
   * - IR drop, VDD and VSS
     - 8.51% and 6.22% (``--only ir``), limit 1.6%
     - 2.31% and 1.91%
   * - func hold
     - -120.8 ps at FF, 547 endpoints
     - -130.7 ps at SS (11), -90.2 ps at FF (57)
   * - shift and capture setup
     - -1,747 ps (scan enable)
     - met at the registers; capture ``scan_out[170]`` output setup -224.6 ps
   * - shift and capture hold
     - -324 ps at ports
     - -204 ps at ports (about 1,300 endpoints)
   * - ``tdo``, ``trst_n``
     - -666 ps setup, -228 ps removal
     - met (phase 0 budgets, ``trst_n`` held low in test mode)
   * - port skew
     - 343 ps at ``scan_phase``
     - 231.8 ps at ``scan_phase`` (limit 50 ps)
   * - slew at SS
     - 137 pins, worst 1.95 ns
     - 108 pins, worst 0.415 ns
   * - power
     - 241.8 mW
     - 241.83 mW

Passed: lock, design, bench, coverage, mutants, equiv, rtl, structure, crossings (24 items),
placement, macros, grid, power, corners, parasitics, sdc, constrained, exceptions, levels, goals,
and on their own items gatesim, routing, DRC (on 280 of the die's 1,400 windows, as the tool does at
this size) and LVS (metal and vias traced to the cells' pins; ASAP7 has no LVS deck).

The clock controller's branch
-----------------------------

Every remaining timing miss in func and mbist, and the port skew, comes from one cause. The hold
path that fails::

    258.3  u_core_reset.second_stage$_DFF_PN0_/CLK     (controller branch)
    419.4  core_open$_SDFF_PN0_/D                        data arrival
    547.0  core_open$_SDFF_PN0_/CLK                      (spine, below phase gate 0)
    -130.7 slack (VIOLATED)

The same path in the flow's own session, with its gate clocks (``FLOW_GATED_CLOCKS``) and
sign-off's parasitics, reads +74.6 ps, because the gate's clock starts at the gate's output::

    0.000    0.000   clock core_clk_gate0 (rise edge)
    0.000    0.000   clock source latency
    0.000    0.000 ^ u_clock_control.u_phase_gate0.u_icg/GCLK (ICGx2_ASAP7_75t_R)
    ...
    326.203          core_open$_SDFF_PN0_/CLK

The 221 ps from ``core_clk`` to the gate are lost. The balance stage took the spine's mean
(303.9 ps from the gate) as the target for a branch that starts at ``core_clk`` itself, so the
controller's registers were placed about 230 ps early; the ECO's hold repair, in the same frame,
saw nothing to repair. The partitions' clock chains start at the gates and are not affected. The
next layout needs the gate clocks' source latency set from the tree (or the gates timed without
named clocks), and the branch target measured from ``core_clk``.

Test-mode port budgets
----------------------

In shift and capture ``core_clk`` reaches only the clock controller, so the port budgets, counted
from ``core_clk``'s mean arrival, followed the controller's early registers. The constraints of
0d32a74 time the functional, scan and register ports on phase 0, whose registers take them. A
second run of the timing checks on the same layout
(``signoff run ... --only slack,clocks,sdc,constrained,exceptions --out build/signoff/top_timing_2``)
shows the port misses gone; shift and capture hold then reads -137.8 ps at SS (366 endpoints) from
``scan_enable`` to the SE pins, the same early branch.

IR drop
-------

The dense M8 and M9 mesh took the drop from 8.51% to 2.31% on VDD. The worst point is
``u_camera3``'s node at (278.0, 97.7), where the partition's 47.04 mW is drawn. A scratch estimate
in OpenROAD's analysis, with sign-off's layer and via resistances set on the technology and the
partitions at 48 mW, read 2.35% at the same node on the placed database. What remains is in the M7
straps over the partitions (0.544 um every 15.36 um) and their V6 vias to the partition's M6 pins;
the next layout should place an M7 pair in every gap between the reserved stripes (every 7.68 um).

Slew
----

108 pins over 0.32 ns at SS, worst 0.415 ns: placement and port buffers on scan and data nets,
over the limit only with the routed parasitics. The ECO stage repairs hold and setup on the routed
extraction but not slew; it should run repair_design too.

``top_timing_2`` ended ``SIGNOFF PARTIAL``: slack and clocks open (the figures above), sdc,
constrained and exceptions pass with the new constraints.

Checks of the project's own on the same layout
----------------------------------------------

- ``make check-physical-top``: 7 passed (see runs/top_route_3.rst). ``make check-shift-clocks``:
  passes, group 0 skew 60.1 ps at SS, closest groups 913.8 ps apart at SS and 952.2 ps at FF.
- ``make netlist-sim``: scan shift, capture from every counter phase and the reset simulation pass
  on both final netlists, after the chain tracer learned to follow the buffered ``test_mode`` to the
  TAP's clock mux (the first attempt stopped there: 283 flops "on the wrong clock").
- ``make activity``: painting written (191.35 mW at the top); the shift run fails its own window
  check (956,000 ps in the window against 952,000 ps for 238 rounds), not yet diagnosed.
- ``make check-ir-partition check-ir-top``: pass. Painting is the worse workload: partition 0.652%
  on VDD and 0.566% on VSS at 1.25 times; top 1.702% and 1.300% against its 2.00% share; rails
  2.355% and 1.866% against 3%. The shift figures rest on the SAIF of the failed run above.
- ``make check-flat-timing``: fails. Func and mbist: setup +12.7 ps, hold +9.0 ps at SS and
  -33.6 ps at FF; shift and capture: hold -137.8 ps at SS and -97.0 ps at FF, with 9 unconstrained
  endpoints. The session names the gate clocks as the flow does, so its func figures carry the same
  lost source latency and miss the -130.7 ps that sign-off reads; they are not evidence.
