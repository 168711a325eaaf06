Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Each case below was worked through the plan, shown to fail, and fixed in the plan before the RTL was written. A second set of cases (R1 to R4) came from a later reading of the plan, and S1 from working the staging memory's accesses through the throughput figure. The last column names the test or run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A frame that ends on a point whose mask leaves cameras out never tells those cameras that the frame is over, so they hold ``feat_ready`` low, their queues fill and ``radar_tready`` falls for good.
     - serious
     - The intake writes an end-of-frame marker with all mask bits set at ``radar_tlast``; each camera returns it after draining; the packer sends ``paint_tlast`` after the fourth marker.
     - bench run ``frames`` (masks 0000 and 0001 at the end, a camera without hits, an empty frame, odd counts, back-to-back frames)
   * - DR2
     - Chains that enter later phases from phase 0 let data race through two flops in one shift.
     - serious
     - Chain j of camera k runs from ``scan_in`` through camera k on phase k and then through a top segment on phase 0 to ``scan_out``.
     - scan shift simulation through every chain of both levels' final netlists (``make scan-sim``), passing on the sixth layout (``top_signoff_8``)
   * - DR3
     - With the phase counter on a chain, scan data can park it at one value, so one gate opens every cycle and the others never.
     - serious
     - The clock controller is off the chains and reset by ``core_rst_n``.
     - four-state reset simulation of the top's final netlist and RTL (``make reset-sim``), which shifts 32 rounds from reset with unknown chains and checks one pulse per phase group in each, passing on the sixth layout (``top_signoff_8``); the scan replacement script keeps the controller's flops plain
   * - DR4
     - A change between shift and capture leaves 1 ns that no mode times, and phase groups can see different pulse counts.
     - serious
     - ``scan_en`` is registered, acts at the counter wrap, and all gates stay closed for two rounds around each change.
     - clock controller unit test (``make unit-clock``) entered at each counter phase; shift, capture and shift on the top's final netlist, entered at each counter phase (``make capture-sim``), passing on the sixth layout (``top_signoff_8``)
   * - DR5
     - Points at the image border read the wrong edge or unwritten words, and a point landing below the image reads a wrapped pose group.
     - serious
     - Neighbours clamp to the edge pixel, the group guess clamps to 0..127, and points outside the image after the last pass are dropped and counted.
     - bench run ``edges``; the reference model's gather test
   * - DR6
     - The 60 us figure holds only for balanced, interleaved frames.
     - serious
     - One read pointer per camera, and the conditions stated in the interface document.
     - bench runs ``workload`` (the goal) and ``sorted`` (information only)
   * - DR7
     - Two thirds of M7 in a 56 um spine cannot carry the buses at the busiest cut.
     - serious
     - The ``point_`` and ``ret_`` pins of all four cameras meet at the spine centre, and cuts are counted on M3, M5 and M7 together.
     - top global route of the sixth layout, without overflow and with 32.88% of M7 used, and its detailed route with 0 violations (``top_route_7``)
   * - DR8
     - A column of four bank memories does not fit the partition's edge.
     - serious
     - Banks form two blocks of two back-to-back pairs stacked two high, with the lanes between them.
     - partition floorplan and ``check_placement``
   * - DR9
     - A one-pass point overtakes a three-pass one, so records leave out of order.
     - minor
     - Record order is free, and records carry frame and sequence numbers.
     - bench run ``passes``
   * - DR10
     - The odometry memory has no write mask, so it cannot take 32-bit writes.
     - minor
     - A 256-bit holding register is written to the memory on the eighth word.
     - bench run ``odometry``
   * - R1
     - Poses of frame n+1 take thousands of cycles to write, so points that wait only for their map can be projected with frame n's poses; a marker of a camera without hits can pass before its map arrives.
     - serious
     - A camera holds each frame's points and marker until its map and all 128 poses of that frame are loaded; the table is released with the marker.
     - bench run ``frames`` (its second pass holds back camera 1's maps)
   * - R2
     - With ``tck`` stopped, the TAP and the BIST enable and start registers keep random power-up values, and BIST can take the memories from the function.
     - serious
     - The TAP state, the instruction register and the BIST enable and start bits reset directly from ``trst_n`` in flops with an asynchronous reset, off the chains.
     - bench run ``tap`` (``trst_n`` with ``tck`` stopped); TAP unit test (``make unit-tap``)
   * - R3
     - A camera that finishes frame n early paints frame n+1, and its records, or a second marker, reach the packer before frame n's ``paint_tlast``.
     - serious
     - After a camera's marker the packer takes nothing more from that camera until the frame's last beat is queued.
     - bench run ``frames``
   * - R4
     - No port shows the phase of the divided scan clocks, so shift edges and the effect of ``scan_en`` move by one core cycle with the reset release.
     - serious
     - The ``scan_phase`` port is high in the cycle in which phase 0 pulses, and the scan protocol is stated against it.
     - clock controller unit test; scan shift simulation of the top's final netlist (``make scan-sim``), which checks ``scan_phase`` against the counter in every round, passing on the sixth layout (``top_signoff_8``)
   * - S1
     - The staging memory has one port, so the intake's writes and the four cameras' reads share one access a cycle. At 1.5 hits a point the cameras together get at most 0.6 points a cycle, below their 0.67.
     - minor
     - No change to the memory plan. The limit is stated in the interface document, and the workload still meets 60 us.
     - bench runs ``workload`` and ``two_pass`` (the rate run sends every point to all four cameras)
