=====================================================================
Run m15: release 1.1, one make signoff from an empty build folder
=====================================================================

Run m15 is ``make signoff`` of commit ``3ea9b18``, started once at
2026-12-27 21:40 UTC from an empty build folder in the project's checkout, on
8 threads, with detailed routing and the final stage's rounds on 14. It
builds the frozen block, its final stage, the kit-update ECO, both sign-off
runs and the views of both databases. Against run m14 (release 1.0) the flow
changes in six places:

- The correlator lanes register only the carry-save bits that carry
  information (``make lane-proof``). Synthesis keeps every register by name
  and maps 135,650 cells where the frozen RTL gave 134,850.
- The don't-use list is applied before the setup repair after detailed
  placement, so no SLVT flop enters.
- The tree stage corrects each macro's clock lead by measurement, with the
  lead read as the hold check reads it (run c2).
- The repairs after the tree and at global route keep 20 ps of setup margin,
  and the electrical repair at global route a 25% slew margin, from run m14's
  global-route to routed correlation (specification, section Repair
  margins). The tree stage repairs removal in ``shift`` with both modes open.
- Each final-stage round repairs only when a check fails, then with every
  repair and its margins (20 ps of setup), and a round that changes cells
  routes the whole block again, globally and in detail, in a session of its
  own (run e1 tried the detailed part on a small block).
- The kit ECO's rounds resume after a session's end, as the final stage's do.

Stages before detailed routing
==============================

The flow reached detailed routing 1 h 10 min after the start (run m14:
1 h 31 min). Figures at SS in the functional mode unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run m14
     - Run m15
   * - Synthesis (``1_2_yosys``)
     - 134,850 cells
     - 135,650 cells, 4 min
   * - SLVT sequential cells after placement / at global route
     - 91 / 333
     - 0 / 0
   * - Macro leads at the tree stage (late against late)
     - 47.9 to 143.7 ps
     - 93.7 to 128.5 ps, inputs' hold slack 20.4 to 45.4 ps before repair
   * - Setup after the tree stage's repair
     - -0.67 ps
     - no failing endpoint
   * - Removal in ``shift`` at the tree stage (SS / FF)
     - -49.0 / -29.3 ps, repaired only after routing
     - -49.5 / -24.0 ps, +41.0 / +20.7 ps after 8 delay buffers
   * - Electrical repair at global route
     - 10% margin: 894 buffers in 529 nets
     - 25% margin: 1,271 buffers in 672 nets, 742 cells resized
   * - Setup after the repair at global route
     - -14.1 ps, 6 endpoints
     - +18.0 ps, 5 endpoints within the 20 ps margin
   * - Hold buffers at global route
     - 905
     - 309
   * - ``clk`` / ``ring_clk`` registers at global route
     - 522.0 to 571.9 / 236.0 to 266.1 ps
     - 523.6 to 569.0 / 235.2 to 262.2 ps
   * - Global route overflow
     - 0
     - 0
   * - Global route stage
     - 48 min 38 s
     - 34 min 22 s

``make macro-clock`` on the global-route database finds no hold buffer at any
of the 1,842 macro inputs (run m14: 1,128). The leads there (early
registers against the macro clock, as the report reads them) run from 99.2 ps
(the upper basis SRAM) to 156.9 ps (``u_meas_2``).

Detailed routing and the routed database
========================================

Detailed routing started at 22:50 UTC on 14 threads and ended after
1 h 33 min (run m14: 2 h 45 min) with no violation, at a peak of 45.1 GB:

.. code-block:: text

   iteration    0       1      2     3    4
   violations   43,877  5,378  3,411 122  0
   minutes      23      30     21    13   6

The final stage's first round read the routed database on extracted
parasitics (run m14's routed database in brackets):

.. code-block:: text

   func SS:  setup  +0.3 ps (-12.7, 13 endpoints)   hold -2.3 ps, 1 endpoint
   func FF:  setup +253.0 ps                          hold +3.5 ps
   shift:    removal +23.9 ps at SS, +5.7 ps at FF (-55.3 ps)
   electrical: 0 pins over a limit (54)

The one hold miss is ``u_meas_buffer.u_meas_0.u_macro/wd_in[21]`` at SS,
behind one inverter.

Final stage
===========

The final stage was started three times within the run, each time from the
routed database, after a change to its scripts:

- The first round, as committed at the start, mended the hold miss with
  three buffers and began to route the whole block again for them. It was
  stopped, and rounds whose only misses are hold now try slower
  threshold-voltage twins first (commit ``8f03ef5``), then setup and hold
  twins where no electrical limit fails (``6a9334f``).
- On the second start the twins (4 cells) left the miss at
  ``u_meas_0``, whose path holds only an inverter that has no slower twin,
  so every repair ran (8 slew buffers, 1 setup buffer and 5 resizes, 1 hold
  buffer) and 38 nets were left to route. Global routing in the round's
  session then stopped in a segmentation fault
  (``GlobalRouter::findNetsObstructions``).
- The third start (``make signoff`` at ``193dc98``) routes the block in a
  session of its own, globally and in detail (commit ``9c9023f``). It
  stopped in a segmentation fault in the first timing report after the hold
  twins, and so did the fourth (``c8e8b9e``, the hold path traced through
  the netlist rather than the timer's path objects) and the fifth
  (``3a79a1a``, the master swapped in the database rather than by
  ``replace_cell``). The same steps, run on the same database under gdb on
  4 threads, passed: one cell swapped, FF hold +3.5 to +3.7 ps, the SS miss
  unchanged.
- The sixth start (``21656fc``) timed the twins on one thread, which
  passed, and then stopped in a segmentation fault in the first electrical
  repair after them, on 14 threads. The same steps under gdb on 14 threads
  (twins, report, electrical repair) then passed, so the fault does not
  repeat at will. The cause was not traced.
- The seventh start (``96ed2ab``, 01:50 UTC) leaves the twins out
  (``AOA_ECO_TWINS`` unset). The round ran every repair (8 slew buffers with
  the 10% margin, 1 setup buffer and 4 resizes for the 20 ps margin, 3 hold
  buffers), which changed 16 cells and left 42 nets to route, removed all
  149,287 signal wires and handed the block to ``flow/eco_route.tcl``, whose
  global routing took 28 s. Its detailed routing, which takes about 1 h
  35 min, could not end within the session, so it was stopped by hand at
  02:01 UTC.

Eighth start: the whole block routed again
==========================================

``make signoff`` at ``4f505e1`` (2026-12-28 02:23 UTC) resumed the final stage
from the routed database. Its first round ran the same repairs as the seventh
start (16 cells changed, 42 nets), removed all 149,287 signal wires and routed
the block in a session of its own in 102 min: global routing 29 s, no
overflow; detailed routing 1 h 38 min on 14 threads at a 46.5 GB peak.

.. code-block:: text

   iteration    0       1      2      3    4    5   6
   violations   41,434  5,418  3,464  82   11   6   6

Detailed routing stopped at the flow's last iteration (6) with 6 violations,
the same 6 as after iteration 5, where the flow's own routing of the block
had reached none at iteration 4:

- metal spacing on M3 between ``net3643``, ``_008584_``, ``scan_en_net_1_90``
  and the root net of a lower Gram-Schmidt residual entry clock, each against ``VSS``;
- metal spacing on M2 between the root net of the upper dictionary's read
  clock and ``VDD``;
- cut spacing on V3 at ``scan_en_net_1_761``.

The second round read every check met on extracted parasitics and changed
nothing (FLW-1058):

.. code-block:: text

   func SS:  setup   +5.4 ps     hold +16.7 ps
   func FF:  setup +248.6 ps     hold  +2.8 ps
   shift:    removal +24.7 ps at SS, +6.3 ps at FF
   electrical: 0 pins over a limit

The final stage ended at 04:21 UTC. ``make signoff`` then started the kit ECO
beside the frozen views. The kit bars 93 cells, none of which is in the block
(run m14 held 332 SLVT scan flops). On the updated kit's libraries and
extraction rules, setup at SS read -12.7 ps on 6 endpoints and 4 pins were
over the slew limit; the kit ECO's first round repaired them (setup +20.0 ps,
no electrical miss, 37 cells changed) and began to route the whole block
again. It was stopped by hand at 04:57 UTC, since the frozen database it
started from still had the 6 violations and was to be routed again.

Routing repair in place, tried and left out
-------------------------------------------

Three ways of repairing the 6 violations with every other wire kept were
tried on the final stage's database, in scratch folders:

- ``detailed_route`` on the routed database (8 threads): the router's
  incremental mode still visits every tile in its first iterations; the
  first was 10% done after 3.5 min at 33 GB, and was stopped.
- Single-step routing (``detailed_route -single_step_dr``), then only
  repair-mode steps (``drt::step_dr``): after the router's set-up no
  violation is known, so the steps left the routing unchanged (same
  wirelength, the 6 violations kept).
- The same, with a first incremental step over the whole die to find the
  violations: it stopped after 20% of the tiles (4 min, 41 GB) with DRT-1231
  (no access point) at the scan-enable pin of
  ``u_solver_hi.u_gram_schmidt.g_vector[2].word[29]``, both with pin access
  computed again (184 s) and with the access points stored in the database
  (``-no_pin_access``), although the database holds one preferred access
  point for that pin.

Ninth start: the ECO's routing to no violation
==============================================

Commit ``08eb965`` lets the ECO's detailed routing run up to iteration 30;
the router stops as soon as no violation is left, and the iterations after
the first few work only around what is left (under a minute each above). This
changes the final stage's inputs, so ``make final`` at 05:25 UTC ran the
final stage again from the routed database.

Its first round ran the same repairs (16 cells, 42 nets) and routed the whole
block in 106 min. Detailed routing on 14 threads took 1 h 42 min at a
46.5 GB peak and repeated the eighth start's counts up to iteration 6; the
seventh iteration, the router's first on stubborn tiles, took 6 min 17 s
and left no violation:

.. code-block:: text

   iteration    0       1      2      3    4    5   6   7
   violations   41,434  5,418  3,464  82   11   6   6   0

The second round read every check met and changed nothing (FLW-1058), with
the eighth start's figures: setup +5.4 ps at SS, hold +2.8 ps at FF, removal
in ``shift`` +24.7 ps at SS and +6.3 ps at FF, no pin over a limit. The
final stage wrote the final database and GDS at 07:26 UTC.

``make macro-clock`` on the final database finds no hold buffer between the
channel registers and the 18 macros' inputs; the leads (early registers
against the macro clock) run from 99.2 to 156.9 ps, as at global route.
``u_meas_0``'s ``wd_in[21]``, the routed database's one hold miss, is driven by
its channel register through one ``INVx1`` and no buffer.

Sign-off of the final database
==============================

``make signoff-frozen`` started at 07:26 UTC, beside ``make views``. The
project's own checks passed (final check: no SLVT sequential cell among 24,792,
SLVT 6.3% of the logic and clock cells; floorplan check). The sign-off run was
stopped by hand at 07:55 UTC after every check it had reached passed and
``drc`` failed only on its pending row, under which nothing failed; the
frozen block's ``routing`` and ``drc`` rows were removed (``7e98bc3``).
``signoff run --release`` then refused to run, since a release compares its
figures with the record, which must be written in a run of its own.
``signoff run signoff/dursley_aoa.toml --record`` at ``7e98bc3`` (07:56 to
08:32 UTC) gave:

.. code-block:: text

   SIGNOFF PASS dursley_aoa: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   setup_slack_ns=0.005422 hold_slack_ns=0.004786 power_mw=105.82
   cell_area_um2=23646 wire_length_um=1.0147e+06 synth_cells=1.3563e+05

``routing`` took 591 s and ``drc`` ran the deck on 157 of the die's 782
windows, as the check does. ``make pin-order-check`` on the final database
finds the 309 pins as committed. ``make views`` wrote the hand-off views of the
final database and ``make views-compare`` compared its timing models with the
block's own port paths (``build/views/frozen/model_compare.txt``); the
integration notes are not yet brought to these figures.

Kit ECO on the final database
=============================

``make signoff`` at ``3e65dac`` (2026-12-28 08:53 UTC) resumed through the
stamps, kept the final database and its views, and ran the kit ECO on 12
threads. The kit bars 93 cells, none of which is in the block. The first
round's repair added 25 cells, resized 12 and moved 1 (37 cells, 0.02%), and
routed the whole block again in 117 min. Detailed routing took 1 h 53 min at a
46.1 GB peak. Its first three iterations left 41,569, 5,577 and 3,551
violations, and it ended with none.

On the kit's parasitics the routed round read setup +6.6 ps at SS, hold
+6.1 ps at FF and removal +7.1 ps, with two pins over the 320 ps slew limit
(``_163841_/A2`` at 338.5 ps and ``_236563_/A2`` at 330.7 ps). The first
round had repaired slew with 10% to spare, where the repair at global route
keeps 25%. The second round buffered those two nets (9 buffers in 7 nets),
repaired setup on 17 endpoints for its 20 ps margin and began to route the
whole block again; the session ended during that routing, and the build
folder did not survive to the next session. Neither ECO database was signed
off.

What was not done
=================

The kit ECO of release 1.1 has not run to its end on the final database:
its first round ran on the final database of the eighth start (six routing
violations) and was stopped; on the final database above it needs about two
hours (12 threads), then ``make signoff-eco`` about 45 minutes. Release 1.1
is not tagged, and ``signoff run --release`` has not been run. ``make
signoff`` did not run in one piece: its steps ran as listed above, over three
sessions.

The removal repair at the tree stage opens the database in its own session,
which estimates clock wires at the platform's resistance, where the tree stage
estimates them on M5 (``flow/cts_pre.tcl``). Its functional figures therefore
differ from the tree stage's own (setup -4.9 ps and hold -28.3 ps at SS on 877
endpoints, against no failing endpoint and +13.7 ps). The removal figures come
from the same estimate. The step is a stage input, so the M5 setting was not
added during the run; it waits for the next rebuild from the tree stage.
