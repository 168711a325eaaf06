Runs
====

Placed figures are at the slow corner with 5% OCV and 30 ps setup uncertainty and ideal clocks; hold at the fast corner. Cells count standard cells after placement, taps included. Routed rows give sign-off's figures, with extracted parasitics and propagated clocks, and their cells are those of the routed database without fillers.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - partition_place_1
     - 8921c42
     - camera_partition
     - placement
     - -137.5
     - -435,254
     - -2.9
     - not routed
     - not routed
     - 13,172
     - 47,286
   * - partition_place_2
     - 32a80c4
     - camera_partition
     - placement
     - -2.9
     - -3.5
     - -5.9
     - not routed
     - not routed
     - 12,765
     - 43,849
   * - top_place_1 (run 4)
     - 32a80c4
     - hermit_ppu
     - placement
     - -178.7
     - -359,128
     - +4.2
     - not routed
     - not routed
     - 117,484 (partitions included)
     - 91,242
   * - top_place_1 (run 5)
     - bc41e8a
     - hermit_ppu
     - placement
     - -275.8
     - -944,904
     - +4.2
     - not routed
     - not routed
     - partitions included
     - 90,984
   * - top_place_2
     - bc41e8a with the placement change
     - hermit_ppu
     - placement
     - -92.2
     - -38,301
     - +4.3
     - not routed
     - not routed
     - partitions included
     - 95,236
   * - partition_route_1 (run 1)
     - 88d3652
     - camera_partition
     - sign-off of the routed GDS
     - +12.0
     - 0
     - +0.8
     - 0
     - 0
     - 12,985
     - 45,763
   * - partition_route_1 (run 2)
     - 3e5f4ca
     - camera_partition
     - sign-off of the routed GDS
     - +12.0
     - 0
     - +0.8
     - 0
     - 0
     - 12,985
     - 45,763
   * - top_place_3
     - cd62a41
     - hermit_ppu
     - placement
     - -49.2
     - -13,387
     - +4.3
     - not routed
     - not routed
     - partitions included
     - 96,029
   * - top_place_4
     - 9d23ba4
     - hermit_ppu
     - placement
     - +0.4
     - 0
     - +4.3
     - not routed
     - not routed
     - partitions included
     - 97,964
   * - top_place_5
     - 0b18056
     - hermit_ppu
     - placement
     - +72.9
     - 0
     - -1.7
     - not routed
     - not routed
     - partitions included
     - 98,800
   * - partition_route_2
     - 6db36e1
     - camera_partition
     - sign-off of the routed GDS
     - setup met
     - 0
     - -4.6 (FF, one port path)
     - 0
     - 0
     - 12,857
     - see run
   * - top_place_6
     - 6db36e1
     - hermit_ppu
     - placement
     - +78.1
     - 0
     - -1.3
     - not routed
     - not routed
     - partitions included
     - 98,165
   * - top_route_2
     - 0ea7a24
     - hermit_ppu
     - routed, ECO, sign-off run ``top_signoff_1``
     - -0.8 in func (one output); -1,746.7 in shift
     - see run
     - -120.8 in func at FF; -324.0 in shift at SS
     - 0
     - 9 router markers, 6 deck markers
     - 15,034
     - 99,177
   * - partition_rebuild_1
     - 964ebda
     - camera_partition
     - routed, ECO, GDS, sign-off run (PASS)
     - +5.7
     - 0
     - +6.4 at FF
     - 0
     - 0
     - 6,054
     - 37,105 synthesized
   * - top_route_3
     - 3b30e20
     - hermit_ppu
     - routed, ECO, GDS, sign-off run ``top_signoff_2``
     - +12.7 in func; -224.6 in capture (one output group)
     - see run
     - -130.7 in func at SS; -204.0 in shift at SS
     - 0
     - 0 router markers, 0 deck markers
     - 14,963
     - 98,598
   * - top_route_4
     - 5045cdc
     - hermit_ppu
     - global route (flow's estimates, propagated clocks); detailed route left 2 markers at its cap; ECO not finished, no sign-off run
     - -4.8
     - -35.1
     - +12.0
     - 0
     - 2 router markers
     - not counted
     - not counted
   * - top_route_5
     - c84337e
     - hermit_ppu
     - routed, ECO, GDS, sign-off run ``top_signoff_3``
     - +12.6 in every mode
     - 0
     - -0.9 at FF (one endpoint)
     - 0
     - 0 router markers, 0 deck markers
     - 15,049
     - 99,655
   * - top_signoff_4
     - 149f058
     - hermit_ppu
     - second ECO round rebuilt (0 router markers), finish and GDS from ``5_eco2.odb`` by hand,
       sign-off run ``top_signoff_4``
     - +15.4 in every mode
     - 0
     - -7.2 at FF in shift (3 endpoints), -0.07 in capture
     - 0
     - 0 router markers, 0 deck markers
     - 15,062
     - 99,829
   * - top_signoff_5
     - 743b1f0
     - hermit_ppu
     - ECO rounds 3 and 4 (0 router markers each), finish and GDS by ``make``, sign-off run
       ``top_signoff_5``
     - +16.6 at SS in func and mbist, +124.5 in shift and capture
     - 0
     - +0.03 at FF in shift and capture, +6.1 in func and mbist
     - 0
     - 0 router markers, 0 deck markers
     - 15,074
     - 99,990
   * - top_route_6
     - 151ad64
     - hermit_ppu
     - fifth layout, rebuilt from the floorplan by ``make`` on the corrected partition views; global
       route (flow's estimates, propagated clocks)
     - 0
     - 0
     - -4.3
     - 0
     - not routed
     - not counted
     - not counted
   * - top_signoff_6
     - 93a6e93
     - hermit_ppu
     - fifth layout: detailed route (0 router markers), ECO rounds 1 and 2 (0 router markers each),
       finish and GDS by ``make``, sign-off run ``top_signoff_6`` (SIGNOFF FAIL on crossings)
     - +4.3 at SS in func and mbist, +105.6 in shift and capture
     - 0
     - +4.6 at FF in every mode
     - 0
     - 0 router markers, 0 deck markers
     - 15,248
     - 102,359
   * - top_signoff_7
     - ec27bb2
     - hermit_ppu
     - fifth layout with the scan inputs' setup false path in func and mbist: whole run on 192cea1
       (SIGNOFF FAIL on crossings, 20 of 22), crossings alone on ec27bb2 (23 of 23), whole run on
       ec27bb2 cut off by a machine replacement
     - +4.3 at SS in func and mbist
     - 0
     - +4.6 at FF in every mode
     - 0
     - 0 router markers, 0 deck markers
     - 15,248
     - 102,359
   * - top_route_7
     - ec27bb2
     - hermit_ppu
     - sixth layout, both levels rebuilt by ``make`` from an empty build folder; global route (flow's
       estimates, propagated clocks), then detailed route to 0 router markers
     - 0
     - 0
     - +11.8
     - 0
     - 0 router markers
     - not counted
     - not counted
   * - top_signoff_8
     - ec27bb2
     - hermit_ppu
     - sixth layout: ECO rounds 1 and 2 (0 router markers each; round 2 in its second attempt),
       finish and GDS by ``make``, sign-off run ``top_signoff_8`` (SIGNOFF FAIL on clocks: core_clk
       port skew 54.8 ps at SS)
     - +15.9 at SS in func and mbist, +127.7 in shift and capture
     - 0
     - +5.6 at FF in every mode
     - 0
     - 0 router markers, 0 deck markers
     - 15,167
     - 101,264
   * - top_route_8
     - a31ebae
     - hermit_ppu
     - seventh layout, repaired RTL: detailed route and ECO round 1 by ``make`` (flow's extraction,
       not sign-off's; round 2, GDS and sign-off not run)
     - 0
     - 0
     - -6.0 (flow's extraction after round 1)
     - 0
     - 0 router markers
     - not counted
     - not counted
   * - top_signoff_9
     - 0acf7fb
     - hermit_ppu
     - seventh layout: ECO rounds 1 and 2 (0 router markers each; round 2 in its fourth attempt),
       finish and GDS, sign-off run ``top_signoff_9`` (SIGNOFF FAIL on setup in shift and capture:
       scan enable to SE pins, -160.8 ps at SS; port skew passes)
     - +7.1 at SS in func and mbist, -160.8 in shift and capture
     - -18,240 in shift and capture (274 endpoints)
     - +6.5 at FF in func and mbist, +5.96 in shift and capture
     - 0
     - 0 router markers, 0 deck markers judged
     - 15,253
     - 102,037
   * - top_signoff_10
     - 0774d05
     - hermit_ppu
     - seventh layout: ECO round 3 (scan enable tree; 0 router markers in its third attempt), finish
       and GDS, sign-off run ``top_signoff_10`` (SIGNOFF OPEN: size open by its pending row, every
       other check passes)
     - +6.2 at SS in func and mbist, +71.7 in shift and capture
     - 0
     - +6.08 at FF in every mode
     - 0
     - 0 router markers, 0 deck markers judged
     - 15,264
     - 102,075
