camera_partition, ECO stage on the routed database
==================================================

``partition_route_2`` missed hold by 4.6 ps at FF on one path, ``scan_in[1]`` to its first flop,
because the flow repaired hold on placement and global-route estimates only. The ECO stage
(``flow/extract.tcl`` then ``flow/eco.tcl``) reads the routed database's own extraction,
repairs hold and setup with every placed cell locked, removes the wires of the nets whose pins
changed and routes those again. It ran on the routed database of ``partition_route_2`` (commit
6db36e1 netlist, scripts of 9f043f6), 8 threads, followed by ``make final-partition``, the
three timing views in sessions of one corner each, and ``signoff run
signoff/camera_partition.toml --record``.

The first attempt extracted in the same session as the repair. The detailed router then
stopped with ``checkConnectivity break`` on untouched nets, because extraction drops the
router's patches from the database in memory. Extraction now runs in a session of its own
that writes only a SPEF.

::

    worst slack min -4.763    (before, FF, the flow's extraction)
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco: 12 nets changed
    [INFO DRT-0199]   Number of violations = 0.      (8 min 34 s)
    worst slack min 6.001     (after)
    check_supplies: all 389580 instances on VDD and VSS
    SIGNOFF PASS camera_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``partition_route_2``
     - after the ECO
   * - setup slack at SS (sign-off)
     - +3.1 ps
     - +3.3 ps
   * - hold slack at FF (sign-off)
     - -4.6 ps
     - +6.2 ps
   * - verdict
     - FAIL (slack)
     - PASS

The RTL check still rests 94 of 21,220 multiplier compare points on random cycles, as it says
in its note. Setup margin is small (3.3 ps), so any later change to the partition's layout is
read again through the whole run.
