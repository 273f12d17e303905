=========================================================
Run e1: ECO routing modes replayed on a small block
=========================================================

The held ECO routing of release 1.0 left corner-spacing markers on both
databases (273 and 1,004 in ``routing``). Its changed nets are routed in a
scratch session where every other net is special wiring, and there the router
checks no corner spacing against the held shapes. The new default routes the
block again in detail from its guides after every signal wire is removed
(``aoa_eco::route_guides`` and ``flow/eco_route.tcl``), so that pin access and
every rule are those of the flow's own detailed routing.

A replay of one of the block's own rounds with this method is a whole detailed
route of the block, about 2 h 45 min at a 44 GB peak, and could not share the
machine with run m15's detailed routing. The method was therefore tried first
on ORFS's asap7 ``gcd`` (376 cells), built to detailed routing in a folder of
its own, with one fixed edit that has the shape of a timing round:
``flow/eco_replay/gcd_replay.tcl`` removes the fill, buffers the 15 nets of
highest fanout, takes five x1 cells to x2 and calls
``aoa_eco::place_and_route`` in the mode that ``AOA_ECO_ROUTE`` names, on 4
threads. ``flow/eco_replay/gcd_check.py`` then compares the routed netlist
with the edited one and looks for a net without wire. Given gcd's database
before the edit as the reference, it fails as it must (cells and nets differ).

Result
======

The edit added 15 cells, resized 5 and left 40 nets to route again. The
router's check is ``flow/eco_held/markers.tcl`` on the whole die; KLayout's
asap7 deck found 41 markers on gcd's own routed database before the edit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Run (detailed routing)
     - Peak memory
     - Router's check, all (on touched nets)
     - KLayout deck against gcd's own 41
     - Unrouted nets, netlist
   * - guides (whole block from its guides)
     - 26.6 s (20 s)
     - 0.88 GB
     - 7 (1): 2 corner spacing, 3 end-of-line keep-out, 1 end-of-line spacing, 1 metal spacing
     - 42: 2 M4.S.5 more, 1 V1.S.4 fewer
     - 0, unchanged
   * - held (release 1.0)
     - 36.6 s (28 s)
     - 1.83 GB
     - 12 (11): all corner spacing on M2
     - 52: 6 M2.S.6, 4 M3.S.6 and 1 M1.S.2 more
     - 0, unchanged
   * - whole (changed nets in place, other wires kept)
     - 28.8 s (22 s)
     - 1.09 GB
     - 1 (0): corner spacing
     - 44: 2 M4.S.5 and 1 V5.M6.AUX.2 more
     - 0, unchanged

Held routing's corner-to-corner markers (M2.S.6, M3.S.6) lie where the router's
check puts them, and gcd's database before the edit has none of them, as on the
block. After routing from guides the deck finds no corner-spacing marker. The
one that the router's check reports on a touched net lies at the same height as
the one it reports on gcd's own clean database, and the router itself ended
with no violation. Both modes that route with every rule checked add two M4.S.5
markers (parallel run length on adjacent M4 tracks), which gcd's database
before the edit did not have. Routing from guides gave the same wires on every
net in two runs, and a second round on its result routed as well.

What was not done
=================

The replay is not one of the block's rounds, so it says nothing of the time and
memory at full size, of the M4.S.5 markers there, or of the timing after a
whole detailed route. The block's own detailed routing from the same guides is
first run in run m15's final stage and kit ECO. Should detailed routing stop on
a pin without access point (DRT-1231) in ``flow/eco_route.tcl``, its retry
routes every net globally again, since no net has a wire in that session, so
the unchanged nets lose their global routes; gcd did not reach that path.
