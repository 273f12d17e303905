=====================================
Run m5e: the timing ECO on run m5
=====================================

Run m5e is the timing ECO of the final stage (``flow/eco_timing.tcl`` with
``flow/eco_round.tcl`` of commit ``9517d29``) on run m5's routed database,
in run m5's clone, on 8 threads. The round extracts the routed database,
times both modes at SS and FF, repairs slew, setup, hold and removal, legalizes
the new cells with every other cell locked, removes the wires of the changed
nets, routes them globally and then runs detailed routing on the block.

Repairs
=======

The round's first timing matched sign-off's on run m5 to the picosecond.

.. code-block:: text

   ECO slack, start, func SS: setup -11.4 ps (14 ends, -54 ps), hold 15.1 ps (0 ends, 0 ps)
   ECO slack, start, shift SS: ... removal -63.8 ps (4 ends, -220 ps)
   ECO slack, start, shift FF: ... removal -38.5 ps (4 ends, -153 ps)
   ECO electrical, start: 465 pins over their slew limit, 0 over their capacitance limit

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, SS
     - Hold, SS / FF
     - Removal in ``shift``, SS / FF
     - Slew misses
     - Cells changed
   * - Start
     - -11.4 ps, 14 endpoints
     - 15.1 / -0.5 ps
     - -63.8 / -38.5 ps
     - 465
     -
   * - Electrical repair
     - -11.4 ps
     - 15.1 / -0.5 ps
     - -63.8 / -38.5 ps
     - 11
     - 104 buffers, 8 resized
   * - Setup repair (no margin)
     - +0.3 ps
     - 15.1 / -0.5 ps
     - -63.8 / -38.5 ps
     - 11
     - 8 more resized
   * - Hold and removal repair
     - +0.3 ps
     - 15.9 / 5.7 ps
     - +31.7 / +6.6 ps
     - 11
     - 11 more buffers
   * - Legalized
     - +0.3 ps
     - 15.9 / 5.7 ps
     - +31.7 / +6.6 ps
     - 11
     - 131 of 149,665 (0.09%), 251 nets to route again

The eleven slew misses left are the D pins of
``u_meas_buffer.g_channel[0..2].wdata[40]``, ``u_ingress.new_word[1]`` and
gates beside them, at up to 339 ps, which neither electrical pass mended.

Detailed routing
================

The router takes the whole block through every iteration, however few nets
changed: its first iteration took 48 minutes and 46.4 GB, as long as the
first iteration of run m5's own detailed routing, and left 4,071
violations. It also stops whenever a net that it rips up has a pin without
an access point (DRT-1231). The round then removes that net's wire and
starts detailed routing again from the first iteration, since the stopped
run writes nothing back.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stopped by DRT-1231 on
     - Iterations done, violations
   * - 1
     - ``u_squint.g_ratio[12].ratio[11]`` SE and ``u_solver_lo.g_path[3].atom[0]`` SE, at 20% of the first iteration
     -
   * - 2
     - ``u_solver_lo.u_gram_schmidt.total_sum[11]`` SI, in the third iteration
     - 4,071, 2,642
   * - 3
     - ``u_squint.g_problem[1].mag[29]`` D and ``mag_l[154]`` SE, in the third iteration
     - 6,694, 5,265

The round allows three attempts, so it stopped there with FLW-1057 after
4 h 15 min of detailed routing, and wrote no database. Run m5e therefore
has no routed result and was not signed off. Each attempt's first iteration
took 48 to 56 minutes and its second 50 to 51 minutes on 8 threads.

None of these nets was changed by the ECO. ``pin_access`` on run m5's
routed database and on the round's database before detailed routing (a
rerun that stopped after global routing) found a preferred access point on
every one of about 528,000 signal pins, so the missing access points arise
inside the router's workers, not in the pin access step.

Routing with the other nets held (trial)
========================================

The round was run again to global routing only, which gave the same 131
changed cells and 251 nets without wires, and that database was routed with
every other signal net held as special wiring
(``flow/eco_held/route_held.py``, 8 threads). Turning the 149,715 routed
nets into special nets took 14 seconds. The router then worked only on the
251 nets:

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
   * - Violations
     - 585
     - 58
     - 30
     - 15
     - 15
     - 11
     - 11

The seven iterations took 12 min 52 s with a peak of 29.6 GB, against 48
minutes and 46.4 GB for the first iteration of the whole-block routing. The
11 left are M2 shorts of about 0.14 x 0.02 um between a new net and a held
one beside a cell pin, where the held wire cannot give way. The router then
crashed (signal 11) while writing its access points back to the database
(``dbITerm::setAccessPoint`` in ``updateDbAccessPoints``), so nothing was
written, and ``flow/eco_held/splice.py``, which copies the routed nets'
wires back into the ECO's database, has not run yet. A first try that left
the held nets' global-route guides in place stopped at once on DRT-0218,
and one with ``-no_pin_access`` (to keep the access points stored from the
block's own routing) stopped at once on an out-of-range index in the
router.

Held routing from DEF, completed
================================

The crash sits in the router's write-back into a database that already holds
the block's own access points. Read as DEF into a fresh session, the same
database routes and writes back (this is how ``flow/eco_held/route.py``
works). The 11 shorts of the trial were held wires beside new or resized
cells' pins, so nets whose wires come close to a changed cell are now
released as well: their wires are removed and they are routed again with the
changed nets (``flow/eco_held/release.py``).

A first try released every net with a wire on M1 to M3 within 0.2 um of one
of the 131 changed cells: 1,498 nets, 1,749 to route. On 4 threads, beside
another detailed routing, its first iteration took 16.5 minutes and left
3,877 violations, and it was stopped in the second. The second try released
only nets with a wire on M1 or M2 (or V1, V2) within 0.05 um: 450 nets, 701
to route with the 251 changed ones, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 1,859
     - 195
     - 131
     - 4
     - 1
     - 0

The scratch session took 22 minutes in all (reading the DEF and LEFs, 6 min
48 s of pin access, 14 min 16 s of routing), with a peak of 23.2 GB,
while run m11's detailed routing ran beside it. ``flow/eco_held/splice.py``
copied the 701 nets' wires into the ECO's database (the router's patch
rectangles are read from the raw wire, since the Python binding cannot return
them), and ``flow/eco_held/finish.tcl`` placed 211,495 fill cells and
found every net with two or more pins wired. The name repair of the final
stage, the DEF and the GDS followed, and sign-off ran on the result in run
m5's clone (signoff 1.6d).

Sign-off of that database (``signoff run`` with ``--record``, 73 minutes,
beside other runs):

.. list-table::
   :header-rows: 1

   * - Check
     - Run m5 (routed, before the ECO)
     - Run m5e, held routing
   * - ``lvs``
     - pass
     - pass
   * - ``routing``
     - pass
     - fail: 266 markers (232 corner spacing on M2 to M5, 29 end-of-line
       keep-out, 6 end-of-line spacing, one metal spacing on M4), and two
       new nets on M8
   * - ``drc``
     - pass
     - fail: 17 M2.S.6 and 36 M3.S.6 (corner to corner) and 4 M4.S.2 in
       157 of 782 windows
   * - ``slack``
     - setup -11.4 ps (14 endpoints), removal -63.8 ps in ``shift``
     - setup -17.8 ps (13 endpoints, ``path_k[0]`` to the enable of
       ``u_solver_lo.u_gram_schmidt.g_vector[1]``'s clock gate, through three
       BUFx16f repair buffers), removal met (its pending row now has nothing
       under it)
   * - ``electrical``
     - 465 slew misses at SS, 2 at TT and FF
     - 46 at SS (worst 363 ps at ``_169922_/A2``), 2 at TT and FF
   * - ``clocks``
     - slew 85.8 ps at TT, port skew 55.4 ps
     - unchanged (85.7 and 54.8 ps): the tree is run m5's
   * - ``rtl``
     - 1,033 registers (run m5's synthesis)
     - 1,033 registers

257 of the 266 routing markers lie between a routed net and a held one, and
the other nine beside them; the router had reported no violation. It does
not check corner spacing and end-of-line rules against special wiring, so
holding every wired net as special wiring is not enough. The two nets on M8
were routed without the flow's layer range, which the scratch session had
not set. The setup miss is the estimate of the changed nets: +0.3 ps before
routing, -17.8 ps once routed.

Held routing with patches held
==============================

Two ways to close that gap were tried on the same ECO database:

* Leaving every wired net with a shape within 0.5 um of the guides of the
  nets to route (on their layer) as an ordinary net, with its wires and
  guides, for the router to check and move: 42,097 nets ordinary, 107,168
  held. The first tenth of the first iteration took 3 min 6 s on 6 threads,
  against 28 s on 8 threads with every net held, so the try was stopped.
* Reading the markers again: every rule that failed concerns wire ends and
  corners, and the path iterator that turned the held wires into special
  wiring leaves out the router's patch rectangles (small metal pieces at
  wire ends, 257,965 of them on 104,834 nets). ``route.py`` now reads them
  from the raw wire and holds them too (3,065,284 held shapes, against
  2,807,319), and sets the flow's signal layers, M2 to M7.

With the patches held, the 701 nets went through these iterations (6
threads, beside run m11's detailed routing):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 11
   * - Violations
     - 1,935
     - 196
     - 141
     - 14
     - 7

The seven left (M2 spacing, short and end-of-line keep-out) lie between
routed nets and three held nets (``_020903_``, ``_097996_``,
``_119492_``) that the router may not move. Removing those three nets'
special wiring in the same session and calling the router again changed
nothing (it keeps its own copy of the design), so ``route.py`` now writes
the held nets named in its last violations and exits with status 3, and the
round (``aoa_eco::route_held``) removes their wires, routes globally again
and runs a second scratch session. What that second pass leaves stays in
the database under warning FLW-1082, for sign-off's routing check to find.
This second pass had not run on run m5e when this record was written, and
run m5e's database with the patches held has not been signed off.


Open
====

* The held routing's second pass (release of the held nets left in
  violations) has not run on this database; its first pass left 7
  violations.
* The setup repair of the round used no margin and reached +0.3 ps before
  routing, -17.8 ps at sign-off after routing; the final stage now repairs
  with a 10 ps margin and repeats rounds until one changes no cell.
* Slew misses rose from 11 before routing to 46 at SS after it, on rerouted
  nets.
