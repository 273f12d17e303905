=============================================
Run m11: run m9 routed in detail, and its ECO
=============================================

Run m11 takes run m9's global routing (macro clock taps, commit
``e7750c2``) through detailed routing, the final stage and the final
stage's ECO rounds, in a clone on 8 threads. The clone was moved to commit
``3f8c68a``, whose stage inputs up to global routing differ from
``e7750c2``'s only in a comment of ``flow/cts_post.tcl``, and its stamps
were renamed to match, so run m9's database was not built again. For the
final stage's ECO the clone took the ECO scripts of the working tree that
became commits ``bae8d8f`` and ``66d840f`` (held routing) and the Makefile
of ``bae8d8f`` (jemalloc, repeated rounds). Other runs (run m5e's held
routing, the kit-update ECO k3, sign-off runs) shared the machine throughout,
so the times below are longer than the run alone would take.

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
   * - Violations, run m11
     - 44,540
     - 5,204
     - 3,109
     - 58
     - 19
     - 19
     - 0
   * - Violations, run m5
     - 44,367
     - 5,432
     - 3,473
     - 75
     - 12
     - 12
     - 0

Detailed routing took 3 h 10 min (run m5: 3 h 11 min) and peaked at
42.6 GB with jemalloc (run m5: 47.8 GB, 24 GB of it in swap). Between the
router's batches of workers the resident size fell to 3 to 7 GB; after the
first iteration it held 2.9 GB.

Timing of the routed database
=============================

The first ECO round's opening report (extracted parasitics, SS and FF, both
modes):

.. code-block:: text

   ECO slack, start, func SS: setup -12.2 ps (30 ends, -100 ps), hold 3.0 ps (0 ends, 0 ps)
   ECO slack, start, func FF: setup 220.9 ps (0 ends, 0 ps), hold -25.6 ps (17 ends, -227 ps)
   ECO slack, start, shift SS: ... hold 3.0 ps (0 ends, 0 ps), removal -54.1 ps (4 ends, -130 ps)
   ECO slack, start, shift FF: ... hold -25.6 ps (15 ends, -207 ps), removal -35.3 ps (4 ends, -99 ps)
   ECO electrical, start: 258 pins over their slew limit, 0 over their capacitance limit

Sign-off before the ECO
=======================

``signoff run`` (1.6d) on the final stage's database before the ECO, with
the port-name repair of the ECO stage applied (``flow/eco_names.tcl``), in a
scratch configuration that differs from ``signoff/dursley_aoa.toml`` only in
the database and GDS it names. Its figures agree with the ECO's own first
report above within 4 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Run m5 (routed, before its ECO)
     - Run m11 (routed, before its ECO)
   * - ``clocks``
     - fail: clock-pin slew 85.8 ps at TT (44 pins over 60 ps), port
       registers up to 55.4 ps from their mean on ``clk`` (4 over 50 ps)
     - pass, 16 of 16 items
   * - ``slack``
     - setup -11.4 ps at SS (14 endpoints), removal -63.8 ps in ``shift``
     - setup -12.2 ps at SS (30 endpoints, ``u_ingress.word_entry[7]`` to
       ``u_ingress.write_tag[10]``), hold -22.1 ps at FF (13 endpoints,
       dictionary SRAM address pins), removal -53.0 ps in ``shift`` at SS
   * - ``electrical``
     - 465 slew misses at SS, 2 at TT and FF
     - 258 at SS, 2 at TT, 1 at FF (worst 402 ps, among them the input of
       ``clock_macro_buffer_12``)
   * - ``rtl``
     - 1,033 registers (run m5's synthesis)
     - the 84 constant correlator bits of the pending row
   * - ``lvs``, ``equiv``, ``gatesim``, ``power``, ``ir``, ``grid``,
       ``macros``, ``crossings``, ``sdc``, ``mutants`` and the others run
     - pass
     - pass
   * - ``routing``, ``drc``
     - pass
     - pass (routing 6 of 6; DRC 3 of 3 in 157 of 782 windows)

The run ended SIGNOFF FAIL on ``rtl``, ``slack`` and ``electrical`` as
above, and on ``record``, since ``runs/signoff.csv`` has no row for the
scratch configuration (it was not run with ``--record``). Its figures: power
105.84 mW, cell area 23,472 um2, wire length 1.018 m.

The project's clock-pin report (``make clock-pins`` with sign-off's SS
parasitics) on the same database: worst clock-pin slew 45.1 ps at SS
(``u_squint.g_problem[0].mag_r[75]``), none of 24,437 pins over 60 ps; the
190 port registers on ``clk`` within 15.2 ps of their mean (487.1 ps), the
575 on ``ring_clk`` within 11.4 ps of theirs (215.1 ps). On run m5 the same
report read 93.2 ps and 55.3 ps. The clock gate split at macros (run m8)
and the macro clock taps (run m9) therefore hold after routing, and both
clock rows of ``signoff/pending`` are removed.

The final stage's ECO
=====================

The first round repaired setup with a 10 ps margin, then slew, hold and
removal, and changed 171 cells (0.12% of 147,671):

.. code-block:: text

   ECO slack, hold, func SS: setup 10.2 ps (0 ends, 0 ps), hold 12.9 ps (0 ends, 0 ps)
   ECO slack, placed, shift SS: ... hold 12.9 ps (0 ends, 0 ps), removal 35.1 ps (0 ends, 0 ps)
   ECO slack, placed, shift FF: ... hold 5.3 ps (0 ends, 0 ps), removal 6.7 ps (0 ends, 0 ps)
   ECO electrical, repair_design again: 17 pins over their slew limit

Its held routing released 454 nets within 0.05 um of the 171 changed cells
and routed 812 nets with every other net held, in one pass to no violation
(1,496, 131, 72, ... 0), 35 minutes in the scratch session beside other
runs; the splice copied the 812 nets and the fill step found every net
wired. The round's report on the routed result, extracted again:

.. code-block:: text

   ECO slack, routed, func SS: setup 8.5 ps (0 ends, 0 ps), hold 12.7 ps (0 ends, 0 ps)
   ECO slack, routed, func FF: setup 220.7 ps (0 ends, 0 ps), hold 2.9 ps (0 ends, 0 ps)
   ECO slack, routed, shift SS: ... hold 12.7 ps (0 ends, 0 ps), removal 16.8 ps (0 ends, 0 ps)
   ECO slack, routed, shift FF: ... hold 2.9 ps (0 ends, 0 ps), removal -0.9 ps (2 ends, -2 ps)
   ECO electrical, routed: 33 pins over their slew limit, 0 over their capacitance limit

The 10 ps setup margin left 8.5 ps after routing. Two more rounds followed
(the final stage allows three), each changing cells, so the stage ended
after the third ("ECO: 3 rounds, each changed cells") and wrote its database
and GDS at 20:03, 1 h 25 min after the final stage began:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed
     - Nets routed (released)
     - Held routing
     - After routing: setup SS, hold FF, removal FF (ps)
     - Slew misses after routing
   * - 1
     - 171
     - 812 (454)
     - 35 min, one pass
     - +8.5, +2.9, -0.9
     - 33
   * - 2
     - 19
     - 97 (55)
     - one pass
     - +8.5, +4.3, +7.5
     - 18
   * - 3
     - 4
     - 17 (7)
     - 103 s, one pass
     - +8.5, +4.3, +7.5
     - 19

The slew misses that stay are led by the inputs of ``clock_macro_buffer_12``
(402 ps at SS) and ``clock_macro_buffer_13`` (346 ps), two of the macro clock
buffers, whose input nets are clock nets that the electrical repair leaves
alone; the rest are gate inputs at 320 to 339 ps. Each of the two is a
two-pin net of about 250 um (``clock_macro_trim_net_131`` and ``_104``):
the feed's first trim, the BUFx4 tap that run m9 places beside the tree
driver, stands near the die's middle (158, 90 and 158, 121 um), and the
macro buffer at the north edge (279 and 312, 218 um), before
``u_solver_hi.u_dictionary.g_macro[3]`` and
``u_solver_hi.u_gram_schmidt.u_basis``. Long feeds need repeaters or a
stronger tap; the flow does not yet provide either.

Sign-off of the final database
==============================

``make signoff-frozen`` in the run's clone: ``signoff run --record`` on the
final database beside the project's own checks. The clone's
``signoff/pending`` was still that of commit ``3f8c68a`` (run m5's rows).
Results known when this record was written:

* ``slack``: 45 of 47 items pass; the two that fail say that the pending
  rows for setup and removal have nothing under them. Setup, hold and
  removal therefore pass at SS, TT and FF in both modes, and those rows
  (and the hold row added from the sign-off before the ECO) are removed.
* ``electrical``: the 19 slew misses at SS, 2 at TT and 1 at FF above.
* ``lvs``, ``equiv``, ``crossings``, ``grid``, ``parasitics``, ``corners``,
  ``design``, ``bench``, ``coverage``, ``size``, ``placement``,
  ``structure``: pass.
* ``clocks``: 16 of 18 items pass; the two that fail say that the clock
  rows of the clone's pending list have nothing under them (they were
  already removed on main).
* ``drc``: fails on 17 M2.S.6 and 38 M3.S.6 corner-to-corner spacing
  markers in 157 of 782 windows, where the database before the ECO passed.
  These come from the held routing: the router reported no violation, but
  it does not hold that rule against the held special wiring, even with the
  patch rectangles held. Run m5e's first held routing failed on the same
  rule family. Not yet fixed.
* ``rtl``: the 84 constant correlator bits of the pending row.
* ``macros``, ``gatesim``, ``power``, ``ir``, ``mutants``, ``constrained``,
  ``exceptions``, ``sdc``: pass.
* Own checks: ``check-final`` (SLVT 8,072 of 147,830 logic and clock
  cells, 5.5%), ``check-floorplan-final``, ``four-state`` and
  ``scan-shift`` (16 chains, 3,200 shift cycles, 2,400 s of simulation)
  pass.
* ``routing``: fails on 60 corner-spacing markers on M2 and 134 on M3,
  the same cause as the DRC markers (the database before the ECO passed).

The run ended SIGNOFF FAIL on ``routing``, ``drc``, ``slack`` and
``clocks`` (the last two only through the clone's stale pending rows) with
``rtl`` and ``electrical`` open. With the pending list of this commit, the
misses left are the corner spacing that the held ECO routing leaves, the 19
slew misses, and the rtl check's 84 constant bits.

Open
====

* Held ECO routing: new wires end at corner distance from held special
  wiring (194 routing and 55 DRC markers here). The router must see the
  wires beside the routed nets as its own (the 0.5 um trial of run m5e
  was too slow), or a repair step must follow the splice.
* Long macro clock feeds from the BUFx4 taps (about 250 um) break the slew
  limit.
* ``make signoff`` from a clean checkout of the current commit has not run:
  run m11 reused run m9's stages up to global routing.
