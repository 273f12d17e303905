==================================================
Run k1: kit-update ECO on run m5, to global route
==================================================

Run k1 is the kit-update ECO (``make eco`` of commit ``9517d29``, with
``ECO_STOP=global_route`` and 4 threads) on run m5's routed database, with
the kit update of ``make kit-update`` (93 banned cells, M1 to M7 capacitance
x1.08 in the layer RC and the extraction rules). It stops after global
routing, so it was not routed in detail, filled or signed off. Run m5's
database is the latest routed one; it predates the timing ECO and the bar
on SLVT sequential cells, so its start carries run m5's own misses.

What the ECO did
================

Every banned instance on run m5 was an SLVT scan flop that run m5's repair
had chosen before the flow barred them. The ECO swapped each for its LVT
twin of the same drive, then repaired on the updated parasitics in both
modes at SS and FF. The project's ECO check (``make eco-check``) read the
result against run m5:

.. code-block:: text

   ECO changes: 298 added, 0 removed, 328 resized, 70 moved, 289 banned cells swapped for their twins
   PASS: eco_budget, 626 of 149665 logic and clock cells added, removed, resized or moved beyond the swaps, 0.42% (at most 5%)
   PASS: eco_macros, 0 of 18 macros changed place, orientation or status
   PASS: eco_grid, 0 of 193892 power grid shapes gone and 0 new

The ECO itself counted 377 swaps. The check counts a swapped flop that the
repair then resized as a resize, which would explain the 88 fewer swaps it
reports; that was not traced flop by flop.

.. list-table::
   :header-rows: 1

   * - Step (``func`` SS / FF)
     - Setup
     - Hold
     - Slew misses
   * - Run m5 on the installed kit
     - -11.4 ps, 14 endpoints / met
     - 15.1 / -0.5 ps
     - 465
   * - Updated kit, before any change
     - -36.7 ps, 117 endpoints / met
     - 12.8 / 0.8 ps
     - 951
   * - Banned flops swapped
     - -52.8 ps, 532 endpoints / met
     - 12.8 / 0.8 ps
     - 1,025
   * - Electrical repair (235 buffers)
     - -52.8 ps, 529 endpoints
     - -3.6 / -1.6 ps
     - 14
   * - Setup repair
     - -24.8 ps, 51 endpoints, TNS -0.91 ns
     - -2.5 / -1.6 ps
     - 14
   * - Hold and removal repair
     - -24.8 ps, 51 endpoints
     - 13.7 / 5.7 ps
     - 14

Removal of ``rst_n`` in ``shift`` went from -64.2 to +33.4 ps at SS and
+7.5 ps at FF. Global routing of the 1,557 changed nets had no overflow.

Open
====

* Setup stays 24.8 ps short at SS. The repair stopped (RSZ-0062) on
  ``u_solver_hi.u_gram_schmidt.g_gain[2].value_q[1]``, after 351 resizes,
  most of them to SLVT, and 49 buffers. The 8% of wire capacitance and the
  LVT twins of the swapped flops cost up to 41 ps on paths that run m5 had
  closed with those SLVT flops.
* Fourteen pins keep their slew over 320 ps at SS, among them the D pins
  of ``u_meas_buffer.g_channel[0..3].wdata[40]`` (up to 364 ps), which
  neither electrical repair mended.
* The databases of the current flow hold no SLVT flop, so their kit ECO
  swaps only the banned AOI and OAI gates. Run k1 is a trial of the scripts
  on the latest routed database, not the release's ECO.

Run k3: the same ECO with held routing
======================================

Run k3 runs the kit-update ECO again on run m5's final database, in the
same clone, with the held ECO routing of commits ``bae8d8f`` and
``66d840f`` (jemalloc, 4 threads, at low priority beside run m11). The
repairs gave the same 626 cells changed beyond the twins (0.42% of 149,665;
915 with the twins' moves, 0.61%). The held routing released 1,812 nets
within 0.05 um of the changed cells and routed 3,369. Its first pass took
81 minutes and left 42 violations against 12 held nets. The second pass
released those nets and routed 3,381 nets to no violation in 54 minutes.
The round's report on the routed result, extracted with the updated kit's
rules:

.. code-block:: text

   ECO slack, routed, func SS: setup -25.0 ps (106 ends, -1235 ps), hold 10.8 ps (0 ends, 0 ps)
   ECO slack, routed, func FF: setup 209.7 ps (0 ends, 0 ps), hold 3.6 ps (0 ends, 0 ps)
   ECO slack, routed, shift FF: ... hold 3.6 ps (0 ends, 0 ps), removal -2.4 ps (2 ends, -5 ps)
   ECO electrical, routed: 87 pins over their slew limit, 0 over their capacitance limit

``make eco-check`` (no banned instance, at most 5% changed beyond the swaps,
macros and grid unchanged) and the final check of the ECO database pass.
Sign-off of the ECO configuration (``signoff/dursley_aoa_eco.toml``, the
updated kit's rules) ran at low priority. By the time this record was
written:

* ``frozen`` (8 of 8), ``lvs``, ``equiv``, ``crossings``, ``grid``,
  ``gatesim``, ``macros``, ``power``, ``ir``, ``sdc``, ``constrained``,
  ``exceptions`` and the other checks that had finished: pass.
* ``slack``: setup -25.0 ps at SS, 106 endpoints
  (``u_solver_hi.u_correlator.lane_entry[1]`` to a lane's residual), as the
  round reported; hold and removal pass.
* ``drc``: 109 M2.S.6 and 241 M3.S.6 corner-to-corner markers, the held
  routing's (as on run m11).
* ``clocks``: run m5's tree (clock-pin slew 87.3 ps at TT, port skew
  60.4 ps), as in run m5 itself.
* ``rtl``: run m5's synthesis (older than the register-name fix).
* ``electrical``: slew misses, as the round reported.

``routing`` was still running. Its views were not built.

