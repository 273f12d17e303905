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

Open
====

* Held routing: release the nets whose pins sit next to a changed cell, so
  that the router can move them, and find what the access-point write-back
  trips on; then splice, fill and sign off.

* A timing ECO on this block costs a whole detailed routing or more, which
  puts ``make final``, and with it ``make signoff`` from a clean checkout,
  beyond a working day. Rounds that change no cell now keep the routing
  (commit ``3c4187f``). Margins for the repair at global route, so that the
  routed block would need no round, cost 1,073 buffers and left setup where
  it was (run m10), and were not kept. Routing only the changed nets, with
  every other net held as special wiring, is the next thing to try.
* The setup repair of the round used no margin, and reached +0.3 ps before
  routing.
