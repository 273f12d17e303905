=====================================================================
Run m14: run m13's flow again, routed on 14 threads
=====================================================================

Run m14 is ``make final`` of commit ``a56d3d5`` in the project's own
checkout, from an empty build folder on a build machine laid anew: run
m13's build folder, which had reached the last iteration of detailed
routing, was not on it. Its stages up to global routing are run m13's
(commit ``e7d4c70``, the same stage hashes), on 8 threads. Commit
``a56d3d5`` changes one thing: detailed routing and the final stage's ECO
rounds run on 14 threads (``ROUTE_THREADS``), since run m13's detailed
routing alone took about four hours on 8.

Stages up to global routing
===========================

Synthesis to global routing took 1 h 31 min. Every figure that run m13's
record gives for these stages came out the same: macro leads of 47.9 to
143.7 ps at the tree stage, 603 slew misses and 894 buffers in 529 nets
in the electrical repair at global route, setup -86.3 ps before the repair
and -14.1 ps after it (6 endpoints, TNS -0.071 ns, run m9's path
``u_solver_hi.u_gram_schmidt.g_projection[2].sum_i[28]``), 953 hold
endpoints and 905 hold buffers, no overflow, and a median register shift of
18.4 ps from the tree stage with none beyond 20 ps.

Run m13's record says that the hold pass at global route stood on one
endpoint. Its log, read again here, shows the worst hold endpoint
(``u_solver_lo.u_gram_schmidt.g_vector[4].word[46]/SI``, 10.2 ps against
the 15 ps margin) unchanged from about the 60th to the 950th iteration
while the pass inserted some 850 buffers; which endpoints those buffers
served was not traced. The setup and hold repair at global route took
22 minutes of the stage's 48, the electrical repair 12 and pin access 8.5.

Detailed routing
================

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations, run m14 (14 threads)
     - 44,304
     - 5,136
     - 3,371
     - 87
     - 8
     - 8
     - 0
   * - Violations, run m13 (8 threads)
     - 44,304
     - 5,136
     - 3,371
     - 87
     - 8
     - 8
     - (lost)
   * - Time, run m14
     - 40 min
     - 51 min
     - 32 min
     - 18 min
     - 6 min
     - 3 min
     - 14 min
   * - Time, run m13
     - 59 min
     - 82 min
     - 54 min
     - 30 min
     - 6 min
     - 3 min
     -

Detailed routing ended with no violation after 2 h 45 min, pin access
included (run m11: 3 h 10 min on 8 threads). Each iteration gave run m13's
count exactly, so the router's result does not depend on the thread count
here, and the first four iterations took 32 to 40% less time. The router's
own peak was 44.2 GB (run m13: 44.6 GB on 8 threads); between batches of
workers the resident size fell to 2.4 to 9 GB. The peak did not move with
the thread count, as run m5's record expected (a batch has a fixed number
of workers). The machine's swap held 2.7 GB while run c1's global routing
ran beside the first iterations.

Final stage and ECO
===================

The final stage's report and GDS took 11 minutes. The first ECO round's
opening report (parasitics extracted from the routed database, SS and FF,
both modes):

.. code-block:: text

   ECO slack, start, func SS: setup -12.7 ps (13 ends, -26 ps), hold 3.5 ps (0 ends, 0 ps)
   ECO slack, start, func FF: setup 222.0 ps (0 ends, 0 ps), hold 4.9 ps (0 ends, 0 ps)
   ECO slack, start, shift SS: ... hold 3.5 ps (0 ends, 0 ps), removal -55.3 ps (4 ends, -133 ps)
   ECO slack, start, shift FF: ... hold 2.6 ps (0 ends, 0 ps), removal -36.2 ps (4 ends, -101 ps)
   ECO electrical, start: 54 pins over their slew limit, 0 over their capacitance limit

Run m11's routed database had 258 pins over the slew limit at this point;
the repeaters on long macro clock feeds and the 10% slew margin at global
route (commit ``e7d4c70``) leave 54. Setup (-12.7 ps against -12.2) and
removal (-55.3 ps against -53.0) are as in run m11.

The first round changed 155 cells (0.10%: 122 added, 33 resized), released
516 wired nets within 0.05 um of them and routed 817 nets with every other
net held: 5 violations against two held nets after 14 minutes, which the
second pass released, then none after another 14 minutes. The router's
check of the spliced database found 220 corner-spacing markers with a net
that the round touched (FLW-1085; run m11's final database: 196 after its
three rounds). The round's report on its routed result:

.. code-block:: text

   ECO slack, routed, func SS: setup 9.3 ps (0 ends, 0 ps), hold 11.9 ps (0 ends, 0 ps)
   ECO slack, routed, func FF: setup 223.8 ps (0 ends, 0 ps), hold 5.9 ps (0 ends, 0 ps)
   ECO slack, routed, shift SS: ... hold 11.9 ps (0 ends, 0 ps), removal 12.7 ps (0 ends, 0 ps)
   ECO slack, routed, shift FF: ... hold 5.9 ps (0 ends, 0 ps), removal -3.7 ps (2 ends, -7 ps)
   ECO electrical, routed: 4 pins over their slew limit, 0 over their capacitance limit

Run m11's first round left 33 pins over the limit at this point, and its
final database 19.

Sign-off of the first round's database
======================================

``signoff run --only electrical,slack -j 2`` (signoff 1.6d) on a copy of
the first round's database (``6_eco_timing_1.odb``, before the rest of the
stage), with a configuration that differs from the project's only in that
database's path, beside the second round:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 676 s
           fail slew/func/SS: 4 pins over; worst _162385_/B1 0.3514 ns (at most 0.32), _229507_/B1 0.3491 ns (at most 0.32)
           fail slew/shift/SS: 4 pins over; worst _162385_/B1 0.3514 ns (at most 0.32), _229507_/B1 0.3491 ns (at most 0.32)
   FAIL  slack        44 of 45 items passed, 678 s
           fail removal/shift/FF: -0.000505 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.000996 ns in all
   figures: period_ns=1 setup_slack_ns=0.009292 hold_slack_ns=-0.000505

Sign-off agrees with the round's own report: 4 pins over the slew limit at
SS in both modes and none at TT or FF (run m11's final database: 19 at SS,
2 at TT, 1 at FF), setup +9.3 ps, and removal 0.5 ps short at FF in
``shift`` on two endpoints, which the round's report read as -3.7 ps. The
second and later rounds exist to mend such remainders.

Second round
============

The second round changed 29 cells (25 added, 4 resized); its held routing
routed in 5.5 minutes to no violation, and the router's check of the
spliced database then found 275 corner-spacing markers with a net that the
ECO touched (both rounds). Its report on the routed result:

.. code-block:: text

   ECO slack, routed, func SS: setup 10.0 ps (0 ends, 0 ps), hold 12.1 ps (0 ends, 0 ps)
   ECO slack, routed, func FF: setup 223.7 ps (0 ends, 0 ps), hold 5.9 ps (0 ends, 0 ps)
   ECO slack, routed, shift SS: ... hold 12.1 ps (0 ends, 0 ps), removal 35.0 ps (0 ends, 0 ps)
   ECO slack, routed, shift FF: ... hold 5.9 ps (0 ends, 0 ps), removal 7.2 ps (0 ends, 0 ps)
   ECO electrical, routed: 0 pins over their slew limit, 0 over their capacitance limit

By the ECO's own report, setup, hold, removal and the slew and
capacitance limits are met after the second round. The third round had
begun when this record was first committed, and was stopped with the
session. The build folder outlasted it (the build machine was not laid
anew this time), so the stage was resumed from the second round's
database, in the run's own checkout at ``a56d3d5``, with ``make final
ECO_FROM_ROUND=3``.

Third round and final database
==============================

The third round (9 min 22 s in all, with the name repair, DEF and GDS)
found nothing to repair and kept the routing (FLW-1058):

.. code-block:: text

   ECO slack, start, func SS: setup 10.0 ps (0 ends, 0 ps), hold 12.1 ps (0 ends, 0 ps)
   ECO slack, start, func FF: setup 224.4 ps (0 ends, 0 ps), hold 5.9 ps (0 ends, 0 ps)
   ECO slack, start, shift FF: ... hold 5.9 ps (0 ends, 0 ps), removal 7.9 ps (0 ends, 0 ps)
   ECO electrical, start: 0 pins over their slew limit, 0 over their capacitance limit
   [INFO FLW-1058] ECO: no cell changed, routing kept

The second round's database, renamed, is the stage's final database
(``build/dursley_aoa/final.odb``) and the frozen block: the flow of
``a56d3d5`` is the frozen flow (the tree-stage change of run c1 was taken
out again for this reason; record of run c1).

Sign-off of the final database
==============================

``make signoff-frozen`` in the run's checkout (signoff 1.6d, ``signoff run
--record`` beside the project's own checks; 1 h 3 min, at most 14.1 GB
for the make and its children):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1353 s
           fail pending/slew/*: nothing fails under the pending row dursley_aoa:electrical:slew/*: remove the row
   PASS  slack        45 of 45 items passed, 1363 s
   PASS  clocks       16 of 16 items passed, 2799 s
   PASS  lvs           7 of 7 items passed, 579 s
   OPEN  rtl           5 of 6 items passed, 2317 s
           fail registers: 84 of 25074 registers' next states differ from the RTL: ...corr_i[25] ...
   OPEN  drc           3 of 5 items passed, 2487 s
           fail rule/M2.S.6: 21 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 52 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   OPEN  routing       5 of 8 items passed, 3777 s
           fail rules/Corner_Spacing/M2: 85 ...
           fail rules/Corner_Spacing/M3: 184 ...
           fail rules/Corner_Spacing/M4: 4 ...
   SIGNOFF FAIL dursley_aoa (not signed off): 23 passed; failed: electrical; open: rtl, routing, drc; ...
   figures: ... setup_slack_ns=0.010048 hold_slack_ns=0.006443 power_mw=105.86 ...

   Final check: 0 failures
   Floorplan check: 0 failures
   FOUR STATE PASSED: 5 control outputs known from the release on, 2 node reads known
   SCAN SHIFT PASSED: 16 chains, 3200 shift cycles

Every pin meets the slew and capacitance limits at SS, TT and FF in both
modes; the only ``electrical`` failure is the pending row, which has
nothing left to excuse and is removed. The other checks that ran,
``design``, ``crossings``, ``equiv``, ``coverage``, ``grid``, ``parasitics``,
``corners``, ``gatesim``, ``macros``, ``power``, ``mutants``, ``ir``,
``exceptions``, ``constrained``, ``sdc`` and ``goals``, pass.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run m11, final database
     - Run m14, final database
   * - Setup / hold, worst of SS, TT and FF in both modes
     - met / met
     - +10.0 ps / +6.4 ps
   * - Pins over the slew limit at SS / TT / FF
     - 19 / 2 / 1
     - 0 / 0 / 0
   * - ``routing``: corner-spacing markers
     - 194
     - 273 (85 M2, 184 M3, 4 M4)
   * - ``drc``: M2.S.6 / M3.S.6 in 157 windows
     - 17 / 38
     - 21 / 52
   * - ``rtl``: registers without a partner
     - 84
     - 84
   * - Power
     - 105.8 mW
     - 105.9 mW

The electrical class is closed on run m14 by the third attempt of its
pending row (repeaters on long macro clock feeds at the tree stage and a
10% slew margin at global route, commit ``e7d4c70``). The corner-spacing
markers of the held ECO routing are the class of the ``routing`` and
``drc`` rows in ``signoff/pending``: more than run m11's, although two
rounds here changed 184 cells against run m11's 194 in three; what makes
the difference was not traced. ``make macro-clock`` on the final database
counts 1,128 hold buffers at the 1,842 macro inputs (0.61 a pin), 390 of
them at ``u_meas_4`` (lead 63.6 ps), 237 at ``u_meas_5``, 143 at
``u_meas_6`` and 109 at ``u_meas_7``: more than one a pin at ``u_meas_4``,
``u_meas_5`` and ``u_meas_6``, whose 138 inputs each are the bar.
