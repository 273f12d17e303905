=============================================================
Run m19: the frozen block rebuilt, ECO rounds in mode whole
=============================================================

Run m19 is ``make signoff KIT_ECO_BESIDE=1`` of commit ``949fe5a``, started
at 2026-12-30 22:31 UTC from an empty build folder in a work tree of its
own, on a machine of the same kind (15 cores of an AMD EPYC, 47 GB, 40 GB of
swap added by hand), on 8 threads with detailed routing and the final
stage's rounds on 14. When the global route stage's stamp was written
(00:19 UTC) the make was stopped and started again in the same folder with
``DRT_PARTS=6``, so that detailed routing ran in one session as in run m16:
on a machine that is replaced between sessions the first part's database
would not outlast the session, and a second part would cost its own pin
access set-up and one incremental pass. The stamps kept every stage before.

Same results as run m16
=======================

.. code-block:: text

   figure                                         run m16          run m19
   removal in shift at the tree stage (SS / FF)   +46.3 / +19.8    +46.3 / +19.8 ps
   hold buffers at global route                   835              835
   setup after the repair at global route         -20.9 ps         -20.9 ps
   global route wire                                               1,282,849 um (as run m17)
   detailed routing, violations after iteration   0: 45,623  1: 5,574  2: 3,582 (both)

Times
=====

.. code-block:: text

   stage                     ended (UTC)   took
   synthesis                 22:36         5 min
   floorplan                 22:37         1 min
   placement                 22:52         15 min
   tree stage and removal    23:21         29 min
   global route              00:19         58 min (repair_timing 28 min)
   detailed routing          02:30         2 h 10 min (iterations 0 to 6: 32, 40, 27, 14, 6, 5, 1 min)
   final database (GDS)      02:40         10 min

Detailed routing on 14 threads peaked at 46.1 GB and stopped at the flow's
last iteration (6) with 2 violations, after 45,623, 5,574, 3,582, then 13, 3
and 2, as in run m16.

Final stage, round 1, mode whole
================================

The round started at 02:41 UTC. The routed database read as run m16's
(setup -0.1 ps at SS on one endpoint, hold -0.8 ps at SS and -1.6 ps at FF,
removal +35.0 and +9.6 ps in ``shift``, no electrical miss), and the round's
repairs made the same 200 changes (0.13% of 149,809 cells: 139 buffers of
repair_design, 5 buffers and 5 resized cells of the setup repair, 4 buffers
of repair_design again, 32 hold buffers; estimated setup +5.7 ps at SS, hold
+6.4 ps at SS and +5.2 ps at FF) in 8 minutes.

Mode whole then removed the wires of the 397 nets that the changes touched
(217 had wires) and of 618 nets with M1 or M2 shapes within 0.05 um of the
200 changed cells, and routed those 1,015 nets in a session of its own with
149,175 signal wires kept. The first detailed routing stopped at its start
on a pin of an untouched net without an access point (DRT-1231, register
``u_solver_lo.u_gram_schmidt.g_residual[31].entry[10]``); the round removed
that net's wire as it is written to and started again (about 4 minutes of
pin access each time). The second took the whole die through iteration 0
in 28 min at a peak of 46.1 GB, to 10,922 violations (run m16's round 1
that routed the whole block: 43,191 in 37 min).
Iteration 1 took 28 min more, to 5,711 violations. About 3 minutes into
iteration 2 the router stopped on another pin without an access point, the
scan enable pin of ``u_rsp_fifo.rd_data[17]`` on the kept net
``scan_en_net_1_467`` (DRT-1231). The round removed that net's wire and
started detailed routing again from its beginning, since a stopped routing
session writes nothing back, so the hour of the first two iterations was
lost; that third attempt is the last one the round allows
(``aoa_eco::route_detail``). It was in its pin access at 04:12 UTC, when
the work was landed, and the run ends there.

What this shows
===============

- The stages repeat run m16 exactly through the final stage's repairs on
  another machine of the same kind, at about run m16's pace.
- In mode whole a round's routing still takes the whole die through every
  iteration: 28 min each for iterations 0 and 1 at 1,015 routed nets,
  against 37 and 43 min for a routing of the whole block. The mode keeps
  wires, but it saves much less time than the 6.5 minutes of the first
  iteration on run m5's smaller release suggested.
- A kept net whose pin the new cells leave without an access point stops
  the routing at any iteration, not only at its start, and each restart
  loses every iteration before it. Found before the routing (pin access of
  the pins of changed cells' neighbours in a scratch session), such nets
  could lose their wires before the first attempt; that is not written.
- At this pace the flow does not fit in one session: 4 h to the routed
  database, more than 1 h 30 min for one final-stage round that routes,
  then the frozen sign-off (42 min in run m16), the kit ECO's rounds and the
  ECO's sign-off.

Not done: the final database, its sign-off, the kit ECO and the views of
this run.
