camera_partition, rebuilt with one tie cell for each tied output
=================================================================

The partition was built again from synthesis to GDS (``make final-partition`` and its views, one
openroad session a corner) on the scripts of 964ebda and the RTL of 61fde85, because its constant
``ret_data`` outputs had shared one tie net, which the top's LVS read as shorts
(runs/top_signoff_1.rst). Stage times on this machine: synthesis to global route 9 minutes,
detailed route 15 minutes to 0 violations, ECO and finish 25 minutes.

- ECO stage: setup WNS 0, hold worst slack +6.4 ps (flow's own extraction, ``eco_after.rpt``).
- ``signoff run signoff/camera_partition.toml --out build/signoff/camera_partition --record -j 6``,
  20 minutes::

    SIGNOFF PASS camera_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  Figures: setup slack +5.7 ps, hold slack +6.4 ps, power 47.04 mW, cell area 6,053.95 um2,
  37,105 synthesized cells, wire length 254,660 um. The mutants check passes within its limits,
  and its notes name five surviving mutants, which no test yet kills:

  - ``projection_loop.sv:319``, the reset value of ``u_projection_loop.ring_frame`` stuck at 1
  - ``mbist_collar.sv:210``, bit 2 of a collar's ``fail_element`` inverted
  - ``bilinear_gather.sv:324``, bit 22 of ``u_bilinear_gather.finish_fields`` inverted
  - ``partition_registers.sv:71``, bit 18 of the ``painted`` counter's increment stuck at 0 (control)
  - ``mbist_collar.sv:83``, a collar's ``command_write`` stuck at 1 (control)

Later bench changes for the survivors
-------------------------------------

``signoff run signoff/camera_partition.toml --only bench,mutants`` after the bench change of the
previous commit: bench and mutants pass, 28 of 30 caught over all modules and 19 of 20 in control
logic, with the same draw. Two survivors are killed by new checks in the ``tap`` test: every
feature memory is faulted at an odd and an even address (mutant 24), and a stopped BIST run must
find camera 0's translation memory after the memories were cleared (mutant 91). Three remain,
listed here as weaknesses of the bench:

- mutant 1 (``ring_frame`` reset value): by our reasoning no port shows it, because a slot behind
  another always carries the same frame number while points of the next frame wait in the point
  queue; no proof was run
- mutant 32 (``finish_fields`` bit 22 inverted): a record reads the register exactly one edge
  after it is loaded, so the flip and the inversion cancel; by our reasoning it changes no output,
  and no proof was run
- mutant 90 (bit 18 of the ``PAINTED`` counter): it needs 262,144 records from one camera, at
  least about a million core cycles, which no bench run within the run-time limits reaches
