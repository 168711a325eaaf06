hermit_ppu, first placements
============================

Runs of ``place-top`` on the partition views of ``partition_place_2``, 6 and 8 threads, slow
corner with 5% OCV and 30 ps setup uncertainty, ideal clocks, func mode. Four attempts decided
something; the last one is the placed database of record.

1. The timing-driven global placement stopped in its buffering of the scan enable net
   (``[CRITICAL RSZ-2008] buffering pin _123456_/Y: wire step options empty``), a net that reached
   every top register. The top is now placed for wire length and repaired afterwards.
2. Repair started at -4,250 ps on TAP registers. The flow had left ``test_mode`` free, so the
   clock muxes passed the phase clock to the ``reg_clk`` and ``tck`` registers too. The flow now
   keeps sign-off's case analysis and names each clock gate's output as a generated clock
   (OpenROAD passes no edge through a gate whose enable is held at 1).
3. Repair started at -3,410 ps on the feature skid buffers. Scan replacement had tied the top's
   SE pins to the ``scan_en`` port, and the synchronized core reset reached every top register
   through one net. SE now comes from the clock controller's register, each large unit has its
   own reset register, and in func and mbist that scan enable register is held at 0 by case
   analysis (outside test mode its next state is always 0), which removed a 36-buffer chain:

   ::

       scan_enable$_DFF_P_/QN ... load_slew8147/Y ... u_register_port.held_address[2]/SE   -1780.6 slack

4. Repair started at -1,112 ps (unit resets buffered as chains, then the datapath) and ended at
   -175 ps:

   ::

       final | 147 | 6144 | 785 | 139 | 477 | +0.1% | -175.122 | -33692.5 | -335127.5 | 4596 | u_intake.u_motion.u_shift.sum_row[17]/D
       wns max -178.653
       tns max -359128.406
       worst slack min 4.159

Failing endpoints after repair, by unit: intake 1,400, packer 539, dispatcher 472, pose
interpolator 378, feature skids 267, odometry 133, BIST engine 50. The worst stages are the
intake's add-and-saturate stages after its carry-save trees, which the unit's own unplaced
estimate already put 64 to 104 ps short. The top therefore misses the 50 ps allowed before the
clock tree; the next step is to split those stages in the RTL, and to give the packer, dispatcher
and pose interpolator a look at their worst paths.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
   * - die, spine
     - 334.80 x 392.04 um, spine 76.25 um wide
   * - setup WNS / TNS (slow, func)
     - -178.7 ps / -359 ns
   * - hold WNS (fast, ideal clocks)
     - +4.2 ps
   * - placed cells (without the partitions)
     - 91,242, SLVT 5,783 (6.3%)
   * - scan chains
     - 176 top segments of 71 to 72 flops after 145 to 146 partition flops

The same database reads the same figures in mbist (flow/report_modes.tcl). Not run: clock trees,
routing, shift and capture modes.

Run 5, after the packer went back to the synchronized core reset (commit bc41e8a), placed the
same way and ended worse, at -275.8 ps:

::

    final | 59 | 5294 | 493 | 111 | 193 | +0.1% | -268.362 | -65875.9 | -925780.6 | 7508 | u_intake.u_motion.u_rotation.sum_row[15]/D
    wns max -275.793
    tns max -944904.000
    worst slack min 4.174

The change touched only the packer's reset, so the 97 ps between runs 4 and 5 is the spread of
timing repair on paths that start far short, not an effect of the change. The worst paths are
still the intake's adder stages. Placed cells 90,984, SLVT 5,187 (5.7%).
