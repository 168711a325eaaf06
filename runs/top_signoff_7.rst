hermit_ppu, seventh sign-off run: the scan inputs' false path in the functional modes
====================================================================================

These runs read the fifth layout (runs/top_route_6.rst) with the constraints of 192cea1 and the
sign-off configuration of ec27bb2. Their build folder was lost when the machine was replaced, so
this record gives the figures as the runs printed them and quotes only the lines that were kept.

The scan inputs' exception
--------------------------

The project's flat timing check had failed setup in func and mbist at SS by 29.8 ps, from
``scan_in[102]`` through four hold buffers at the top to a scan input of camera 2
(``top_signoff_6``). In those modes ``scan_en`` is held at 0, so the scan flops never read SI. We
now give the scan inputs a setup false path in func and mbist and keep their hold check. The
premise is checked, not assumed. ``flow/checks/scan_inputs.py`` (``make check-scan-inputs``)
traces every endpoint that a scan input reaches on both levels' final netlists and evaluates the
endpoint cell's Liberty next-state function with the mode's constants on its other pins. On the
fifth layout it printed, for func and for mbist::

    176 ports reach 176 endpoints, each a flip-flop data pin that the mode leaves unread

and it failed all 176 in shift and capture, where ``scan_en`` is free. Its tests fail it on a scan
input that also reaches a D pin, on ``scan_en`` held high, and on a port pattern that matches
nothing.

Whole run on 192cea1
--------------------

``signoff run signoff/hermit_ppu.toml --out build/signoff/hermit_ppu --record -j 10``, 15:32 to
16:27, ended in SIGNOFF FAIL with 27 checks passed, size open by its pending row, and crossings
failed at 20 of 22. With the false path in place, sign-off reads every path from ``scan_in`` into
the partitions' scan inputs in func and mbist as asynchronous, and none of the configuration's
crossing entries listed the 176 of them. Everything else read as in ``top_signoff_6``: slack 84 of
84 (setup +4.264 ps at SS, hold +4.647 ps at FF), exceptions 3 of 3 (16 exceptions, 67,192 of
176,314 timed endpoints excepted), constrained 33 of 33, sdc 40 of 40, DRC clean after 3,247 s.
The exceptions check notes that the two multicycle paths on the registered scan enable need the
project's own proof, which is the clock controller's unit test (``make unit-clock``).

The configuration of ec27bb2 adds a crossing entry of scheme ``other`` from ``scan_in`` to
``u_camera*.scan_in`` in func and mbist, after the ``scan_out`` entry. The crossings check alone on
the fifth layout then passed 23 of 23.

A second whole run on ec27bb2 started at 16:41. Before the machine was replaced it had passed lock,
placement, structure, design, grid, bench (17 of 17), coverage, gatesim (24 of 24), crossings (23 of
23), macros, mutants, parasitics, electrical (25 of 25), corners, slack (84 of 84), power, equiv and
lvs. The ir, rtl, exceptions, clocks, constrained, sdc, routing and drc checks had not ended, so
that run has no verdict. The flat timing check was not run again on this layout.

Workload activity and IR drop
-----------------------------

``make activity`` and the IR script ran on the fifth layout's netlists with the scripts of
94a5145, which 192cea1 and ec27bb2 leave unchanged. The painting activity covers 1,956,156 nets over
the window from 37,117 to 41,117 ns, and the shift activity comes from the scan shift simulation.
Both IR checks scale the worse workload by 1.25.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
   * - partition, painting
     - 0.652%
     - 0.566%
     - 1.00%
   * - top, painting (191.45 mW; shift 134.10 mW)
     - 0.955%
     - 1.029%
     - 2.00%
   * - rail total
     - 1.607%
     - 1.594%
     - 3%

All pass. The fourth layout (``top_signoff_5``) had read 1.126% and 1.029% at the top and rail
totals of 1.778% and 1.594%.

Proofs for two surviving mutants
--------------------------------

Two of the top's three surviving mutants, both in the projection loop of camera 1, had reasons
that rested on reading the RTL (``top_signoff_6``). ``make formal`` now proves them with
SymbiYosys (tests/formal/README.rst gives each statement and every assumption)::

    queue_written_proof    PASS         9.8 s  ok
    queue_written_broken   FAIL        19.7 s  ok (head_written, pointers_apart)
    queue_miter_proof      PASS        62.5 s  ok
    queue_miter_broken     FAIL        54.4 s  ok (result_equal)
    zeros_miter_proof      PASS        19.9 s  ok
    zeros_miter_broken     FAIL       115.7 s  ok (result_equal)
    gather_miter_proof     PASS        37.8 s  ok
    gather_miter_broken    FAIL         1.8 s  ok (bank_equal)
    8 of 8 tasks as expected

For ``projection_loop.sv:365`` (``queue[0]`` without its reset), the design and the mutant give equal
control outputs in every cycle after reset and equal result fields whenever ``result_valid`` is
high. The mutant's stale ``queue[0]`` does show on the result fields while ``result_valid`` is low.
A third miter, of two bilinear gathers whose result fields are free while ``result_valid`` is low,
shows every output of the gather equal in every cycle, so those fields reach nothing (``gather_miter``;
its wrong input, a gather that takes a point without ``result_valid``, fails). That
the two proofs chain to the partition's ports is argued, not proved as one miter. For
``projection_reciprocal.sv:158`` (``zeros_delay[2]`` for ``[3]``), every output of the loop is equal
in every cycle. That proof replaces each multiplier by a free register pair that loads the same value
in both copies whenever its operands are equal. The same miter on the real multipliers did not
finish in 15 minutes. Each proof has a task on a wrong input that must fail, and does.

Next
----

The layout is built again from the committed files by ``make``, now with the functional modes'
scan input exception in every flow stage. That layout gets the whole sign-off run, the flat timing
check and the scan input check.
