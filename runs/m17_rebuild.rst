=====================================================
Run m17: the frozen block rebuilt on a new machine
=====================================================

Run m16's build folder, with its final database and the kit ECO's first
round, did not survive the machine's replacement. Run m17 is
``make signoff KIT_ECO_BESIDE=1`` of commit ``87702d3`` (the flow's inputs
as in run m16), started at 2026-12-29 20:59 UTC from an empty build folder
on a machine of the same kind (15 cores of an Intel Xeon at 2.0 GHz, 47 GB,
40 GB of swap added by hand), on 8 threads and with detailed routing on 14.
Commit ``50b1f99`` was checked out in the run's own work tree at 21:26 UTC,
while placement ran; it changes only the ECO rounds' scripts and the
Makefile's ECO stage, none of which a stage before the final stage reads.

Same results as run m16
=======================

Every figure read so far equals run m16's:

.. code-block:: text

   figure                                         run m16        run m17
   cells after synthesis                          134,745        134,745
   removal in shift at the tree stage (SS / FF)   +46.3 / +19.8  +46.3 / +19.8 ps, 9 delay buffers
   electrical repair at global route              1,228 buffers in 641 nets (both)
   hold buffers at global route                   835            835
   setup after the repair at global route         -20.9 ps       -20.9 ps, 52 endpoints (both)
   global route wire                                             1,282,849 um, no overflow

This matches the flow's fixed thread counts: the stages repeat on another
machine of the same kind. The final database's sign-off of run m16 can only
be taken for run m17's once the final database exists and is compared.

Times
=====

The machine is slower than run m16's: the global route stage took 1 h 39 min
(repair_design 28 min, repair_timing 45 min) against 55 min, and detailed
routing's first iteration about 2.5 times as long.

.. code-block:: text

   stage                     ended (UTC)   took
   synthesis                 21:10         10 min
   floorplan                 21:12         2 min
   placement                 21:37         25 min
   tree stage and removal    22:30         53 min
   global route              00:09         1 h 39 min
   detailed routing          started 00:18, not finished (see below)

Detailed routing started at 00:18 UTC on 14 threads. Its first iteration
took 74 min (run m16: 30 min) and left 45,623 violations, the same count as
run m16's, at a peak of 46.2 GB (run m16: 46.2 GB). The second iteration was
running when this state was landed, so the run ends there, with its stamps
through global routing kept in its build folder. At the first iteration's
pace the detailed routing would take about 5 h on this machine (run m16:
1 h 58 min), and so would a final-stage round in mode ``reroute`` (run m16:
127 to 177 min), which is more than a session can hold once the routing
before it has run: a round's mark is written only when it ends.

ECO routing with the other wires kept
=====================================

The ECO rounds route the whole block again when they change cells (mode
``reroute``), which on run m16 took 127 to 177 minutes a round and moved
single unchanged nets to other layers (net14745 in the kit ECO's first
round). Commit ``50b1f99`` adds a second mode, chosen with ``ECO_ROUTE=whole``
for the final stage and ``KIT_ECO_ROUTE=whole`` for the kit ECO: the changed
nets and the nets whose wires on M1 or M2 lie within 0.05 um of a changed
cell lose their wires, and a session of its own (``flow/eco_route.tcl``)
routes the nets without a wire, globally and in detail, with every other
wire kept. The session is a new one because global routing in the round's
own session after its repairs once stopped in a segmentation fault (run m15).

Replayed on ORFS's asap7 ``gcd`` (``flow/eco_replay/gcd_replay.tcl`` with
``AOA_ECO_ROUTE=whole``, 4 threads, built to detailed routing in a folder of
its own): the edit added 15 buffers and resized 5 cells, 40 nets were
touched and 53 more released beside the changed cells; the routing session
routed the 103 nets without a wire (93 by global routing) and kept 353 wires;
detailed routing went from 53 violations to 0 in four iterations, and the
round took 1 min. ``flow/eco_replay/gcd_check.py`` found the netlist as
edited and no net without wire. Compared wire by wire (length and shape
count) with gcd's database before the edit, 381 of the 441 old nets kept the
same wire and 60 differ: 59 of them are among the 95 nets that touch a
changed cell or were released, and one is not, the clock root net
``clknet_0_clk``, so the router also changed a kept wire.

The mode has not run at full size. The default stays ``reroute``, with which
run m16's final database was made.

What was not done
=================

- Detailed routing, the final stage, the frozen sign-off and the kit ECO
  did not run to their end in this run; no database after global routing
  exists from it.
- The routed database of run m17 could not be compared with run m16's,
  which is lost; the equal figures above are those read from the logs.
