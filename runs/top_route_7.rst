hermit_ppu, sixth layout: both levels rebuilt by make from an empty build folder
==============================================================================

The build folder was lost when the machine was replaced, so ``make -j2 final-top`` rebuilt every
level from the committed files of ec27bb2, with the Makefile's thread counts (4, and 8 for
routing). It is the first top layout whose flow stages read the functional modes' setup false path
on the scan inputs (192cea1). Everything else that the top's flow reads is as for the fifth layout.

Partition
---------

Synthesis, layout, GDS and the three timing views took 77 minutes, beside a CI run. The ECO stage's
own extraction read setup WNS 0 and hold +6.386 ps, and the partition's whole sign-off run on the
new layout, ``signoff run signoff/camera_partition.toml --out build/signoff/camera_partition
--record -j 6``, repeated ``partition_rebuild_1`` to the last figure::

    SIGNOFF PASS camera_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... synth_cells=37105 ... cell_area_um2=6054 wire_length_um=2.5466e+05 power_mw=47.043
    period_ns=1 setup_slack_ns=0.005723 hold_slack_ns=0.006403 timed_endpoints=54047 exceptions=10

The sign-off figures file (runs/signoff.csv) did not change.

The run's mutants check names the same three survivors as ``partition_rebuild_1``. Two of them now
have proofs in ``make formal`` (tests/formal/README.rst)::

    ring_frame_miter_proof   PASS        18.5 s  ok
    ring_frame_miter_broken  FAIL        46.5 s  ok (result_equal)
    finish_miter_proof       PASS        29.2 s  ok
    finish_miter_broken      FAIL         5.9 s  ok (record_equal)
    12 of 12 tasks as expected

The ``ring_frame`` mutant holds the load enable of ``ring_frame[5]`` at 1. The projection loop's
outputs stay equal provided that a point taken while the loop is busy carries the frame of the
point before it, and without that condition the failing task shows a record of frame 16 leave with
frame 24. The point queue starts a new frame only once the loop is idle, and the intake numbers
every point of a frame alike, so the partition meets the condition, which is argued from the RTL and
not proved. The ``finish_fields[22]`` mutant inverts the register's output, which also feeds its own
hold path, so the stored bit toggles while held. A record is valid exactly two edges after its load,
and the two inversions cancel there, so every valid record is equal. The return queue takes a record
only while ``record_valid`` is high, which is read from its RTL. Our earlier reason for it was right
only for this form of the mutant. Inverting the bit at the record alone, the failing task's input,
changes every record's frame bit 6.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result (fifth layout in parentheses)
   * - floorplan and placement
     - 18:59
     - 117,631 um2 of design area, 88% of the core with the partitions and memories (the same)
   * - clock trees, balance, repair
     - 19:27
     - partition insertion delay 192.8 ps from the views, spine mean arrival 508.8 ps, partition
       clock pins at 317.3 to 328.3 ps against 315.9 ps; hold repair found 2,017 endpoints and
       inserted 3,857 buffers, then 204 (2,269, 4,514 and 216); setup WNS 0, hold +14.7 ps (+14.9)
   * - global route
     - 19:40
     - no overflow (M3 54.74%, M7 32.88% used); before repair setup WNS 0 (-31.4 ps) and hold
       -20.1 ps; 83 slew violations (74 buffers), 5 and 53 hold buffers; setup WNS 0, hold
       +11.8 ps (-4.3 ps)
   * - detailed route
     - 22:08
     - 0 violations after 9 iterations, 139 minutes, peak 27.3 GB; 952,192 um of wire, 1,103,903
       vias (15 iterations, 84 minutes, 955,627 um, 1,119,852 vias)

The fifth layout's setup miss before the global-route repair was the scan input path that the
functional modes no longer time, which is also the likely reason why the tree's hold repair
needed fewer buffers: with no setup check on those paths it can use slower delay cells. That
reason was not checked buffer by buffer.

The router's violations by iteration::

    28134 3781 3090 242 87 37 1 1 0

Its first two iterations took 37 and 54 minutes, where those of earlier top routes took 3 to 8, and
the partition's detailed route took 29 minutes against 15 before. The stages before it took about
as long as on the fifth layout.

ECO round 1
-----------

On the flow's extraction of the routed top, setup WNS read 0 and hold -3.3 ps (``eco/before.rpt``).
14 clock leaves were split by sink distance, ``repair_design`` found 203 slew violations (103
buffers), and hold repair found 324 endpoints, worst -31.3 ps at ``mbist_status_spine[21]``/D after
the splits and the slew repair, and inserted 621 buffers (fifth layout: 17 leaves, 207 slew
violations and 107 buffers, 394 endpoints and 715 buffers). The setup pass found nothing to repair,
and the test-clock pass added 1 buffer. 1,193 nets changed, and the wires of 21,128 more nets within
2 um were cleared. The router did not stop (no DRT-1231)::

    27546 1792 939 33 10 10 0

It routed to 0 violations in 115 minutes (peak 31.9 GB), where the fifth layout's round took 62
(29,259 after its first iteration). On the flow's extraction after the round (``eco/after.rpt``):
setup WNS 0, hold -12.3 ps, from ``u_core_reset.second_stage`` to ``scan_enable`` (fifth layout
-6.4 ps).

ECO round 2, finish and GDS
---------------------------

A new session resumed ``make -j2 final-top`` at round 2, on the saved round 1 database. On the
extraction with cut resistances at SS, TT and FF, ``repair_design`` found 95 slew violations (9
cells resized, 13 buffers), hold repair found 28 endpoints (34 buffers) and then 4 (4 buffers),
the scan inputs' pass found nothing (worst hold 5.7 ps before, margin 4 ps), no chain end changed,
and the setup pass found nothing. 97 nets changed, and the wires of 5,311 more nets within 2 um
were cleared (fifth layout's round 2: routed in its first attempt in 43 minutes).

The first attempt took 35 minutes to find pin access, routed to 9,798 and then 593 violations,
and stopped in its third iteration with DRT-1231 at ``u_mbist.fail_element_q[2]``/SI, a cell that
the round did not touch. The stage cleared the wires of that cell's 5 nets and routed again in a
second session, which took 75 minutes::

    9837 596 238 3 0

From the start of round 2 to the database took 3 hours (01:11 to 04:11). The finish stage placed
397,051 fillers, found all 502,851 instances on VDD and VSS, and wrote the GDS at 04:16. Design area
118,448 um2 (89% of the core with the partitions and memories).

The round's own report after routing (``eco2/after.rpt``), timed with SS, TT and FF loaded in one
session and the mode pins free, read hold +5.588 ps (``u_packer.beat_data[138]`` into the packer's
staging memory) and setup WNS -33.886 ps (TNS -113.664 ps). The same database and extraction with
only SS loaded read setup WNS 0 (a scratch session; TT and FF alone were not timed, and the path
behind the -33.9 ps was not read). ``signoff help closing`` notes that several corners in one
session mix a generated clock's latencies. Sign-off times one corner at a time.

ECO round 3
-----------

After ``top_signoff_8`` failed core_clk port skew at ``geometry[509]`` (runs/top_signoff_8.rst),
round 3 ran on the routed round 2 database with the new chain-end step of ``flow/port_skew.tcl``
(0fe58eb): ``make -o build/hermit_ppu/5_eco2.odb TOP_ECO_LAST=5_eco3.odb final-top``, from 05:31.
The step moved 18 chain ends of core_clk to leaves nearer the mean, ``geometry[509]`` and
``point_data[4]`` among them. The round's repairs found 83 slew violations (2 buffers, 4 resized
cells) and 5 and then 1 hold endpoints (6 buffers); 47 nets changed, and the wires of 1,470 more
were cleared. The first attempt's router took 28 minutes to find pin access, routed to 3,342 and
then 250 violations, and stopped at 06:51 with DRT-1231 at ``bist_program[29]``/SE, a cell that
the round did not touch. The second attempt started at once; it had not ended when this record was
written.

The second attempt routed to 0 violations (3,360, 249, 114, 0 in the iterations that its log shows)
and wrote ``5_eco3.odb`` at 08:07. The round's report after routing then read hold +5.050 ps and
setup WNS -34.301 ps with the three corners loaded in one session (as in round 2), and **two clock
leaves over 60 ps at the typical corner**: ``clknet_leaf_146`` (65.7 ps) and ``clknet_leaf_178``
(65.5 ps), two of the leaves that took a moved chain end (``u_dispatcher.after_last[2]`` and
``u_dispatcher.entry_mask[178][1]``). Sign-off's clock slew limit is 60 ps at TT, so the step as
written trades the port skew miss for a clock slew miss. It needs a guard on the leaf's slew, or a
shorter reach, before it runs again. The report's chain-end list then stopped the stage with
``invalid command name "chain_source"``: the second attempt skips the repairs and so never read
flow/chain_ends.tcl, which flow/port_skew.tcl now sources itself. make therefore marked the stage
failed, and finish, GDS and sign-off did not run on round 3.
