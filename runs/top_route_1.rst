hermit_ppu, first routing run
=============================

``flow/route.tcl`` on the top's clock-tree database of ``top_cts_1`` (scripts of 13f9ae6), 8
threads. Global route and its repair finished; detailed routing had not converged when the
session ended and was stopped, so no routed database was written.

Global route, with the partitions' M1 to M6 and a third of M7 blocked::

    Layer         Resource        Demand        Usage (%)    Total Overflow
    M2              542694        234899           43.28%      0
    M3              928962        494049           53.18%      0
    M4              959820        248516           25.89%      0
    M5              981718        382707           38.98%      0
    M6              779348         87315           11.20%      0
    M7              504074        150176           29.79%      0
    [INFO GRT-0018] Total wirelength: 1124150 um

Timing on global-route parasitics, func with the scan enable free::

    before repair   wns max 0.000   worst slack min 2.632
    [INFO RSZ-0032] Inserted 7 hold buffers.     (func)
    [INFO RSZ-0032] Inserted 73 hold buffers.    (clock muxes on phase 0)
    after repair    wns max 0.000   worst slack min 12.015
    Design area 118308 um^2

Detailed routing violations after each iteration::

    27199 4130 3173 497 316 208 142 126 128 127 114 74 62 62 36 36 26 31 30 30 28 28 19 19
    15 28 18 16 16 13 13 13 13 13 12 12 ... 12 11   (53 iterations done in about 3.3 hours; the 54th had run over 20 minutes when the run was stopped at 4 hours)

The first iterations took 3 to 8 minutes and the later ones several minutes each, with 23 to 27 GB in use. The
run stopped at 11 violations, which the report does not place before the end, so their layers
and places are not known. The partition routed clean in 18 minutes with the same layer
adjustments (M2 0.50, M3 0.35, M4 0.15, above 0.10).

What the next run changes: the top's detailed route writes its violations on a time limit
(``-droute_end_iter``) so that a database and a report land in any case, and the stubborn
places are read from it before a second try. The ECO stage then repairs hold on the routed
top's own extraction and, where nets changed, routes them again, which also gives the
remaining violations a fresh pass.
