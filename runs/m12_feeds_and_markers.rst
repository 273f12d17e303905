===================================================================
Run m12: run m11's fourth ECO round, clock feeds and routing markers
===================================================================

Run m12 adds a fourth round to the final stage's ECO of run m11, in run
m11's clone on 8 threads (``make final ECO_FROM_ROUND=4 ECO_ROUNDS=4``,
round 4 starting from round 3's database). It tries two fixes on run m11's
open sign-off rows: repeaters on long clock feeds and a slew margin in the
electrical repair (row ``electrical:slew``), and a check of the held ECO
routing by the router's own rule check, with a repair after it (rows
``routing:rules`` and ``drc:rule``). Rounds 1 to 3 are run m11's, from the
ECO scripts of ``66d840f``; round 4 ran the scripts of the working tree
that became this record's commit, except where a step below says
otherwise. The kit-update ECO k4 shared the machine for part of the time.

Clock feeds and the slew margin
===============================

Clock nets are outside ``repair_design``. Round 4 first gave each load of
a clock net whose slew at SS exceeded 288 ps (the 320 ps limit less 10%)
a BUFx4 of its own, on the line from the net's driver to the load, as near
halfway as the macros allow (``aoa_eco::repair_clock_feeds``):

.. code-block:: text

   Clock feed: clock_macro_trim_118/A at 330.3 ps on clock_macro_trim_net_117, clock_feed_repeater_1 placed at 212.1, 153.8 um
   Clock feed: clock_macro_buffer_12/A at 402.0 ps on clock_macro_trim_net_131, clock_feed_repeater_2 placed at 218.8, 153.9 um
   Clock feed: clock_macro_buffer_13/A at 345.7 ps on clock_macro_trim_net_104, clock_feed_repeater_3 placed at 235.1, 169.3 um
   [INFO FLW-1089] ECO: 3 clock feed buffers inserted
   ECO slack, clock feeds, func SS: setup 8.5 ps (0 ends, 0 ps), hold -41.3 ps (162 ends, -3085 ps)
   ECO electrical, clock feeds: 16 pins over their slew limit, 0 over their capacitance limit

The repeaters bring the two macros' clocks earlier, so 162 paths out of
them missed hold at SS; the round's hold repair took them back with 66
hold buffers. ``repair_design`` then ran with a slew margin of 10%
(``-slew_margin``), since in run m11's last round 11 pins over the limit
on estimated wires had become 19 once routed (up to 19 ps more); it
inserted 479 buffers on 257 nets and resized 25 cells:

.. code-block:: text

   ECO electrical, repair_design: 0 pins over their slew limit, 0 over their capacitance limit
   ECO slack, hold, func SS: setup 10.3 ps (0 ends, 0 ps), hold 5.0 ps (0 ends, 0 ps)
   ECO slack, hold, func FF: setup 220.3 ps (0 ends, 0 ps), hold 5.2 ps (0 ends, 0 ps)
   ECO slack, hold, shift FF: ... hold 5.2 ps (0 ends, 0 ps), removal 7.5 ps (0 ends, 0 ps)
   [INFO FLW-1051] ECO cells, placed: 697 added, 0 removed, 27 resized, 9 moved; 724 of 147830 cells changed (0.49%)

The margin made the round far larger than run m11's rounds (171, 19 and 4
cells): its held routing released 2,074 nets within 0.05 um of the 724
changed cells and routed 3,282 nets, 34 minutes in the first pass (28
violations left against 10 held nets) and 28 minutes in the second, which
released those 10 and routed every net again, to no violation.

The router's check of the held routing
======================================

In the scratch session the router leaves out corner spacing against held
wiring: run m11's held ECO routing reported no violation, and sign-off's
routing check found 194 corner-spacing markers. The flow now runs the
router's own check (``drt::check_drc``) on the spliced database, where
every net is ordinary again (``flow/eco_held/markers.tcl``), in 54 tiles of
40 um: on run m11's final database, a whole-die check on 8 threads went past
39 GB, an 80 um tile took 15.9 GB and a 40 um tile 4.7 GB (11 min 16 s,
11.3 GB at most for the die). That check also reports markers that
sign-off does not: run m11's database before its ECO, which passed
sign-off's routing check, gave 110 end-of-line keep-out, 28 metal spacing
and 14 corner-spacing markers in one 80 um square, nearly all on one net
each, and their number followed the check's GCell grid (44, 12 and 4 with
a grid step of 1.871 um). ``flow/eco_held/filter_markers.py`` therefore
keeps the markers between two or more objects of which one is a net that
the ECO touched (a new net, a net whose wire differs from the database
before the ECO, or a net on a changed cell). On run m11's final database it
kept 196 of 1,900, all corner spacing, and they include all 191 distinct
pairs of nets and layer of sign-off's 194 routing markers.

On run m12's fourth round the check found 954 such markers (2,622 in all):
953 corner spacing (654 on M3, 296 on M2, 3 on M4) and one end-of-line
keep-out. Read against the scratch session's routing, 208 of the first 300
were a patch rectangle of a new net (a short extension of a via's enclosure
or a wire end) at corner distance from a held via's enclosure, 26 a new via
against a held via, and 46 a held via against a held patch, one of the
two from an earlier round.

Two repairs were tried and dropped:

.. list-table::
   :header-rows: 1

   * - Repair
     - Markers with a touched net
     - Time
   * - none (round 4 as routed)
     - 954
     -
   * - route the touched nets in the markers again (734), every other net
       held, each held via also held as rectangles of its metal enclosures
     - 1,395 (39 router violations left after 12 iterations)
     - 45 min of routing, 22 GB (6.1 million held shapes against 2.9)
   * - take out the router's patch rectangles that touch a marker (886)
     - 727, of which 613 new, at the via corners that the removal bared
     - 7 s, and 11 min for the check

The first repair's pass also stopped once, in a version that left the nets
around each marker ordinary (8,982 nets within 0.2 um): a pin without
access point (DRT-1231) ended it, at 36 GB in the first iteration.

The result: in the scratch session the router holds corner spacing neither
against held vias nor against held rectangles, and patch rectangles are
not the cause but where the bared via corners show. The flow keeps the
check (FLW-1085 names what it finds) and no repair. Since the repair trials
had rewritten the round's spliced database, it was spliced again from the
round's own scratch routing and global route (``flow/eco_held/splice.py``),
filled by ``flow/eco_held/finish.tcl`` through the flow's ``run`` target, by
hand, and the stage ended with ``make final ECO_FROM_ROUND=5
ECO_ROUNDS=4``, which runs no round and writes the final database and GDS.
That database carries round 4's routing as routed, with its 954 markers. Three
attempts at this class now stand: the router's patch rectangles held (run
m5e and run k3), the markers' nets routed again with held vias as
rectangles, and patch removal (both here).

Reports on run m11's final database
===================================

Run m11's final database stays the best routed one, so this session also
built its hand-off views (``make -f flow/views.mk`` with that database and
``VIEWS_THREADS=4``: views in 8 min 38 s, ``views-compare`` in 8 min 43 s;
the figures are in the integration notes), checked its pin order (``make -f
flow/views.mk pin-order-check``: 309 pins as committed), and ran ``make
macro-clock`` on it (arrivals at SS with the platform's layer RC on the
routed database's wires as the report reads them, not sign-off's
extraction):

.. code-block:: text

   macro                                                       clock ps   regs ps  early ps   hold
   u_meas_buffer.u_meas_0.u_macro                                 471.1     579.5     108.4      8
   u_meas_buffer.u_meas_1.u_macro                                 433.6     580.0     146.4      0
   u_meas_buffer.u_meas_2.u_macro                                 440.7     552.4     111.7     99
   u_meas_buffer.u_meas_3.u_macro                                 398.2     549.2     151.0      0
   u_meas_buffer.u_meas_4.u_macro                                 496.8     558.5      61.7    380
   u_meas_buffer.u_meas_5.u_macro                                 480.4     582.6     102.2    132
   u_meas_buffer.u_meas_6.u_macro                                 471.6     577.8     106.2    139
   u_meas_buffer.u_meas_7.u_macro                                 452.5     567.4     114.9    105
   u_solver_hi.u_dictionary.g_macro\[0\].u_sram.u_macro           434.4     557.8     123.4      0
   u_solver_hi.u_dictionary.g_macro\[1\].u_sram.u_macro           447.8     558.0     110.3      0
   u_solver_hi.u_dictionary.g_macro\[2\].u_sram.u_macro           491.5     555.7      64.2      7
   u_solver_hi.u_dictionary.g_macro\[3\].u_sram.u_macro           514.6     555.7      41.1     25
   u_solver_hi.u_gram_schmidt.u_basis.u_macro                     550.0     581.7      31.6    202
   u_solver_lo.u_dictionary.g_macro\[0\].u_sram.u_macro           430.5     556.6     126.1      0
   u_solver_lo.u_dictionary.g_macro\[1\].u_sram.u_macro           428.4     556.5     128.1      0
   u_solver_lo.u_dictionary.g_macro\[2\].u_sram.u_macro           445.0     556.1     111.1      0
   u_solver_lo.u_dictionary.g_macro\[3\].u_sram.u_macro           433.1     556.0     122.9      0
   u_solver_lo.u_gram_schmidt.u_basis.u_macro                     527.6     592.8      65.2     61
   Macro clock: 1158 hold buffers (each counted once) between the channel registers and the 18 macros' inputs

That is 0.63 hold buffers a macro input on average (run m9 at global route:
1,099), but more than one a pin at ``u_meas_4`` and at the upper solver's
basis SRAM. The two macros behind the long clock feeds of run m11
(``g_macro[3]`` of the upper dictionary and the upper basis SRAM) have the
smallest leads, 41.1 and 31.6 ps against the 40 to 100 ps planned: the feed's
wire delay ate the lead.

Sign-off of run m12
===================

``signoff run signoff/dursley_aoa.toml -j 6`` (1.6d) on run m12's final
database in the run's clone, without ``--record``: SIGNOFF OPEN, 24 checks
passed; open ``rtl``, ``routing``, ``drc`` and ``electrical``, each with its
row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run m11 (final database)
     - Run m12 (final database)
   * - ``slack``
     - pass
     - pass, 45 of 45 items
   * - ``clocks``
     - pass, 16 of 16
     - pass, 16 of 16
   * - ``electrical``
     - 19 pins over 320 ps at SS (worst 402 ps, a macro clock feed), 2 at
       TT, 1 at FF
     - 6 pins over at SS in each mode (worst ``_149788_/A2``, 330.7 ps, and
       ``_225780_/A``, 329.8 ps, gate inputs); TT and FF pass
   * - ``routing``
     - 60 corner-spacing markers on M2, 134 on M3
     - 293 on M2, 648 on M3, 2 on M4 (943; the flow's check counted 954)
   * - ``drc``
     - 17 M2.S.6, 38 M3.S.6 (157 of 782 windows)
     - 103 M2.S.6, 211 M3.S.6 (157 of 782 windows)
   * - ``rtl``
     - the 84 constant correlator bits
     - the same 84 (84 of 25,074 registers)
   * - ``lvs``, ``equiv``, ``gatesim``, ``ir``, ``power``, ``grid``,
       ``macros``, ``mutants`` and the other checks run
     - pass
     - pass

The clock feed repeaters and the slew margin took the electrical misses
from 19 to 6 at SS and cleared TT and FF, and timing and clocks still pass;
the round's larger held routing brought five times the corner-spacing
markers. Run m11's final database therefore stays the best routed one. The
6 pins left are data-net inputs 1.1 to 10.7 ps over (``_149788_/A2``
330.7 ps, ``_225780_/A`` 329.8, ``basis_wdata[28]`` of the upper
Gram-Schmidt at its flop's D 329.8, ``_162304_/B1`` 325.1, ``_162213_/C``
and ``_229708_/B1`` 321.1, from sign-off's SS report); a round that repairs
them changes few cells, and its held routing would add markers in
proportion.
