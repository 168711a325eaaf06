hermit_ppu, ECO rounds 2 and 3 again on the fourth layout, after a functional fault in the chain-end change
==========================================================================================================

Records the work from 9f0ddf1 on. The layout is still the fourth (``top_route_5``: RTL of 61fde85,
placement, trees and first route of c84337e), and its first ECO round's database
(``5_eco.odb``) is the starting point of every run here.

The third round's markers
-------------------------

The earlier third round (12b2b1c) ended with 132 router markers, unchanged from its sixteenth
iteration to its thirtieth, after a DRT-1231 retry within the session (``runs/top_eco_2.rst``).
Its log shows where they came from: the retry's iteration 0 starts "Completing 10% with 132
violations", the count that the stopped call had reached when it stopped. The second round's retry
did the same with 433. The router keeps its markers from one ``detailed_route`` call to the next in
a session, and the stopped call's markers were reported unchanged to the end.

Two reads of the written database agree that they were on no wire of it:

- ``net11574``, marked with a short to VSS on M6 at (170.341, 227.456) um, has M6 shapes only at
  y = 223.952, 231.376, 235.472 and 239.376 um in ``final.def``.
- ``drt::check_drc`` in a new session on the box 160 to 180 um by 200 to 240 um (8 of the 132
  markers lie there) found none of them: 47 end-of-line markers, where the same check on the
  first detailed route, whose router had reported no violation, finds 42 of the same kinds. So
  that check is no verdict here, only a comparison. (On the whole die it was killed by the kernel
  at 47 GB.)
- Sign-off's LVS passed 7 of 7 on this layout (run below): no short joins two nets.

Since 149f058 an attempt whose router stops with DRT-1231 clears the stopped cell's wires, writes
``retry.odb`` and exits with status 3, and the Makefile starts the next attempt in a new session,
which reads that database and only routes (up to three attempts). The incremental global route's
guides are kept in the database: a buffer added and routed globally in one session on the
partition kept its 5 guides when read back in another. A new-session attempt on the partition
(``ECO_ATTEMPT=2`` on a copy of its ECO database with 30 nets' wires cleared) read the database,
routed through iteration 0 and into iteration 1, and was then stopped to leave memory to the top's
router; its database writing and its timing after the route did not run.

A functional fault from the chain-end change
---------------------------------------------

A whole sign-off run (``signoff run signoff/hermit_ppu.toml --out build/signoff/hermit_ppu
--record -j 8``) on the earlier third round's result was stopped after LVS, 21 minutes in,
because of these lines::

    FAIL  gatesim      10 of 20 items passed, 748 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL csr: no csr_ack for address 0x0000 ...
    FAIL  equiv        5 of 6 items passed, 808 s
            fail registers: 16411 of 16651 registers' next states differ from the synthesised netlist ...
    FAIL  crossings    20 of 24 items passed, 1079 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: csr_ack (reg_clk) to u_register_port.u_request_sync.first_stage (core_clk) ...

``flow/chain_ends.tcl`` had swapped ``u_register_port.request_level`` (B, the end of chain 169)
with ``csr_ack`` (A) and joined A's output to the port's path at the buffer next to B. That
buffer, ``hold20729``, also fed ``wire15450`` and through it the NOR gate in front of
``u_register_port.u_request_sync.first_stage``. So the request synchroniser took ``csr_ack`` in
place of ``request_level``: no register access completes. A netlist comparison of the first and
second rounds' databases (a scratch script that follows each input pin through buffers to its
source) found no other change of function: 174 buffers added, 33 cells resized to the same
function, and only the three pins of the swap changed source. With the swap undone in a scratch
copy of the database, ``signoff run --only gatesim,equiv`` passed equiv 6 of 6 (its gate-level
simulation was stopped before it ended).

The netlist has 16,410 scan cells (SDFHx1), and 16,411 registers differed. How the one wrong load
made the check fail at nearly every scan register was not traced; a reading that fits is that the
check then no longer proves the scan enable register constant, so that each scan register's next
state depends on its scan input.

Since 149f058 the script joins A after the last buffer that other loads share (here at
``wire15449``, whose input was the shared net), and compares every load of A's and B's outputs
other than scan inputs and scan ports, followed through buffers, before and after: it stops if
one changed. In a scratch session on the first round's database it joined at ``wire15449`` and
left the synchroniser on ``request_level``; with the old join point forced (every port-path buffer
taken as driving only the path) it stopped with "chain_ends: swapping csr_ack$_SDFFE_PN0P_ and
u_register_port.request_level$_SDFFE_PN0P_ at scan_out[169] changed a load other than the
chain's".

The same stopped run read, before it was stopped (figures of the faulty netlist's layout, for
what the rounds leave):

- slack 88 of 90: hold -7.9 ps in shift at FF from ``scan_in[90]`` to ``u_camera2/scan_in[2]``
  (2 endpoints), and -0.6 ps in capture at FF from ``bist_program[78]`` to
  ``point_data[238]``/SI; setup and the other modes met;
- electrical 21 of 25: 2 pins over 0.32 ns at SS in every mode,
  ``u_clock_control.u_phase_gate2.u_icg/ENA`` at 0.3355 ns and ``_154112_/Y`` at 0.3275 ns;
- lvs 7 of 7, parasitics, corners, macros, design, bench, coverage, grid, structure and
  placement passed.

The second round had repaired the scan inputs to +2 ps and the slew in its own session, on
estimated wires for its new buffers. So the third round (e7fb384) now repeats the second round's
repairs on the second round's extracted wires, with the scan inputs at a 4 ps margin, and routes
again the nets of any violations left.

Second round again (149f058)
----------------------------

``make`` with the first round's database, the partition's views and its layout held as they were
(``-o`` for each), from 22:44: the same repairs as before on the same extraction (chain 169 moved
to end on ``csr_ack``, now joined at ``wire15449``; three clock leaves split at 65.2, 58.0 and
55.3 ps at TT; 113 slew violations, 33 cells resized and 15 buffers; 91 hold endpoints with 119
buffers; 4 in the test-mode pass; 28 scan inputs with 33 buffers, the worst at -19.0 ps before).
336 nets changed, and the wires of 9,699 more within 2 um were cleared.

The first attempt's router stopped in its third iteration with DRT-1231 at
``u_dispatcher.entry_mask[127][3]$_DFFE_PP_/SE``, as in the previous session, after 14,729 and
846 violations. It wrote ``eco2/retry.odb`` and exited with status 3. The second attempt, in a
new session (``eco2_attempt2.log``), went 14,742, 840, 456, 33, 6, 2 and 0 violations and wrote
``5_eco2.odb`` at 00:29; its router took 45:41 and peaked at 27.6 GB. So the new-session retry
routes to a clean result where the in-session retry had reported 433 stale markers.

On the round's own extraction afterwards (``eco2/after.rpt``): setup WNS 0, hold +1.5 ps, and no
clock leaf over 60 ps at TT.

Third round with repairs (e7fb384), not finished
------------------------------------------------

The same ``make`` went on to the third round at 00:33. On the second round's extracted wires its
session found 81 slew violations (8 cells resized, no buffer), 16 hold endpoints (16 buffers), and
read the worst scan input in shift at +2.4 ps, which it repaired to its 4 ps margin (11 endpoints,
11 buffers); the chain-end check changed nothing. 54 nets changed, and the wires of 3,243 more
within 2 um were cleared. Its router went 6,223 and 443 violations and stopped with DRT-1231 at
``u_pose.u_arithmetic.u_lane1.u_multiplier.b_operand[15]$_SDFF_PN0_/SI``; the second attempt
began at 01:28 and was stopped at 01:29, so that a whole sign-off run of the second round's result
could end within the session (``runs/top_signoff_4.rst``). Its ``eco3/retry.odb`` stays in the
build cache; ``ECO_ROUND=3 ECO_ATTEMPT=2`` routes it.

The sign-off run then read that scan input, on the second round's result, at -7.2 ps. The ECO
sessions' own model of the scan inputs reads the same result at -21.7 ps, about 14.5 ps more
pessimistic than shift mode at FF alone (which equals sign-off); the second round had left it at
+2 ps or more in that model before legalisation and routing (``runs/top_signoff_4.rst``).
