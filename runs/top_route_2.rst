hermit_ppu, routing, ECO and GDS
================================

The detailed route of the top, from the global-route database of ``top_route_1`` (scripts of
293744b, 8 threads, ``TOP_DRT_END_ITER`` 30), then the ECO stage (bf2b426), fill and the GDS
(0ea7a24). The netlist is that of 6db36e1, with the partition of ``partition_eco_1``.

Detailed route
--------------

The router repeats the first run exactly at the same thread count, and it now stops after its
30th iteration, 84 minutes in::

    27199 4130 3173 497 316 208 142 126 128 127 114 74 62 62 36 36 26 31 30 30 28 28 19 19
    15 28 18 16 16 13 13
    [INFO DRT-0267] cpu time = 08:06:23, elapsed time = 01:20:57, memory = 21528.69 (MB)
    Total wire length = 924319 um.

All 13 violations left lie on the die's north and south edges, between ports (M5 pins, 0.048 um
apart) and the ends of the M5 power straps, or between neighbouring ports' vias. The report after
the 10th iteration showed the same: 114 violations, every one within 0.4 um of the die edge::

    violation type: Metal Spacing
        srcs: net:VDD net:paint_tdata[53]
        bbox = (178.6560, 0.2270) - (178.6800, 0.2470) on Layer M5

ECO stage
---------

On the routed top's own extraction, hold at FF read -3.2 ps (flow estimate, mode pins free). The
stage inserted 93 hold buffers and found no setup miss; 186 nets changed, and the 17 nets named in
the route's violations lost their wires too.

The first attempt stopped eight minutes into detailed routing::

    [ERROR DRT-1231] Pin g_feature\[1\].u_skid.entry\[1\]\[35\]$_DFFE_PP_/SE does not have access point

The pin's net had not been touched. The stage now also clears the wires of every net of a cell
within 2 um of a new or resized cell (3,172 nets here), and retries within 6 um if the router stops
again. The second attempt routed without stopping, in 65 minutes over 30 iterations::

    5334 686 513 125 90 69 69 32 30 30 27 27 21 21 21 21 19 19 19 17 15 14 14 14 14 17 15 15 11 11 11

The 11 violations left are again all at ports on the die edge: 6 metal spacing and 2 end-of-line
on M5, 3 cut spacing on V4. On the flow's extraction after the ECO, setup read -11.3 ps on one
endpoint and hold -1.1 ps; sign-off's figures are in ``top_signoff_1``.

GDS
---

The first stream stopped in the block copy (KLayout 0.30 has no ``create_missing_mapping``).
``flow/stream_gds.py`` now maps the partition's cells by name and checks that the partition cell
ends with as many instances as the partition's own GDS (842,869).

What the next run changes
-------------------------

The ports are placed after the power grid and kept 0.144 um clear of every M5 strap that reaches
the die edge (65 strap ends), so that the router has room beside each port. The ECO's neighbour
clearing stays.
