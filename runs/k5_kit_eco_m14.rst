==========================================================
Runs k5 and k6: kit-update ECO on run m14's final database
==========================================================

Runs k5 and k6 take the frozen block, run m14's final database (record:
Run m14: run m13's flow again, routed on 14 threads), through the late kit
update by ``make eco``, and sign the result off with the ECO's own
configuration (``make signoff-eco``, signoff 1.6d). Run k5 is the ECO of
commit ``a56d3d5`` in run m14's checkout. Run k6 is the ECO with the scripts of commit
``4ec9b3c``, which repairs setup with a 10 ps margin, in a separate build
folder that holds a copy of run m14's stamps and final database. Both start
from the same database with the same kit update: 93 banned cells, and M1 to
M7 capacitance x1.08 in the layer RC and in the extraction rules (``make
kit-check`` passes).

What the ECO met
================

The frozen database holds 332 banned instances, all of them SLVT scan
flops (192 ``SDFHx1_ASAP7_75t_SL`` and 140 ``SDFHx2_ASAP7_75t_SL``), although
the frozen flow's don't-use list bars SLVT sequential cells. Counted on run
m14's databases by stage, the first 91 come from the setup repair after
detailed placement (the flow's detailed placement step does not apply the
don't-use list), 140 more from the tree stage and 102 from global route,
where the list is applied; why the resizer takes them there was not traced.
No banned AOI or OAI gate was in use. Every banned instance had an LVT twin
of the same drive, so no pair was needed.

Run k5
======

.. code-block:: text

   [INFO FLW-1063] Kit ECO: 332 banned instances, 332 of them replaced by a twin
   [INFO FLW-1052] ECO: 596 nets to route again, 456 wires removed
   Held routing: 896 of 148120 wired nets released within 0.05 um of 234 changed cells in 11 s
   Held routing: routed in 1856 s, 15 violations left
   Held routing: 5 held nets in those violations: _033491_, _103096_, net13470, net4768, net4799
   Held routing: routed in 1371 s, 0 violations left
   [WARNING FLW-1085] Held routing: the router's check finds 457 markers with a net that the ECO touched
   [INFO FLW-1051] ECO cells, kit ECO, beyond the twins: 140 added, 0 removed, 349 resized, 26 moved; 234 of 148335 cells changed (0.16%)

The ECO's own timing on its steps (extracted with the updated rules after
routing, estimated before):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (``func``)
     - Hold at SS / FF
     - Removal at FF (``shift``)
     - Slew misses
   * - Frozen database, installed kit (sign-off)
     - +10.0 ps
     - met / +6.4 ps (worst of all)
     - met
     - 0
   * - Updated kit, before any change
     - -7.3 ps, 1 endpoint
     - +14.3 / +5.2 ps
     - +7.0 ps
     - 0
   * - Banned flops replaced by their twins
     - -40.3 ps, 254 endpoints, TNS -2.25 ns
     - +14.3 / +5.2 ps
     - +7.0 ps
     - 19
   * - Electrical repair
     - -22.8 ps, 246 endpoints
     - +14.3 / +5.2 ps
     - +7.0 ps
     - 0
   * - Setup repair (no margin)
     - +0.1 ps
     - +14.3 / +5.2 ps
     - +7.0 ps
     - 0
   * - Routed
     - -0.9 ps, 2 endpoints
     - +14.0 / +4.1 ps
     - +6.8 ps
     - 0

The whole ECO took 1 h 20 min, 52 minutes of it in the two passes of held
routing, at a peak of 33.7 GB for the make and its children.

Sign-off of run k5 (``make signoff-eco``, 55 minutes, 21.5 GB):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 356 s
   PASS  lvs          7 of 7 items passed, 571 s
   PASS  electrical   13 of 13 items passed, 1143 s
   FAIL  slack        44 of 45 items passed, 1160 s
           fail setup/func/SS: -0.000871 ns (at least 0), u_squint.path_mag_r[21]$_DFF_P_/QN to u_squint.divisor[42]$_DFFE_PP_/D; 2 of 51010 endpoints miss, by 0.001352 ns in all
   PASS  clocks      16 of 16 items passed, 2258 s
   FAIL  drc          3 of 5 items passed, 2137 s
           fail rule/M2.S.6: 59 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 168 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  rtl          5 of 6 items passed, 2210 s
   FAIL  routing      5 of 8 items passed, 3266 s
           fail rules/Corner_Spacing/M2: 207 ...
           fail rules/Corner_Spacing/M3: 474 ...
           fail rules/Corner_Spacing/M4: 6 ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dursley_aoa_eco: run once with --record, and commit it
   SIGNOFF FAIL dursley_aoa_eco (not signed off): 25 passed; failed: rtl, routing, drc, slack, record; ...

   PASS: eco_banned, 0 instances of banned cells
   PASS: eco_budget, 234 of 148335 logic and clock cells added, removed, resized or moved beyond the swaps, 0.16% (at most 5%)
   PASS: eco_macros, 0 of 18 macros changed place, orientation or status
   PASS: eco_grid, 0 of 193892 power grid shapes gone and 0 new
   PASS: SLVT 7751 of 148475 logic and clock cells, 5.2% (at most 25%)

The other checks that ran (``equiv``, ``gatesim``, ``crossings``, ``ir``,
``power``, ``grid``, ``macros``, ``mutants``, ``sdc``, ``constrained``,
``exceptions``, ``corners``, ``parasitics``, ``goals`` and the rest) pass.
Two causes come out of it, and run k6 carries the fixes:

* The setup repair ran with the flow's default margin of 0, so the nets
  that it changed were estimated at +0.1 ps and read -0.9 ps once routed.
  The final stage's ECO rounds repair with 10 ps to spare for this reason;
  the kit ECO now does the same (``eco/eco.mk``).
* ``signoff run`` without ``--record`` writes no figures for the ECO's
  configuration, and sign-off's record check asks for them. ``make
  signoff-eco`` now records them.

The corner-spacing markers (687 in ``routing``, 227 in ``drc``) are the held
routing's, the class of the frozen block's own ``routing`` and ``drc``
rows, in larger number because the ECO changes more nets than the final
stage's rounds. ``rtl`` gives the frozen block's 84 constant bits. The views
of run k5's database were built (``make views-eco``) and the pin order
checks against it (309 pins as committed).

Run k6
======

Run k6 runs the ECO of ``4ec9b3c`` (the 10 ps setup margin), then, with
``make eco KIT_ECO_FROM_ROUND=2`` at ``0cbee1d``, the timing rounds that
follow it on the kit's parasitics from that first round's database. Only
the margin and the rounds differ from run k5.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells changed beyond the twins
     - Setup at SS (``func``)
     - Hold at FF / removal at FF
     - Slew misses
     - Held routing
   * - First round (kit ECO), placed
     - 465 (162 added, 480 resized, 77 moved, less the twins)
     - +10.1 ps
     - +5.2 / +7.0 ps
     - 0
     - 1,541 nets released, two passes (34 and 26 min), 9 held nets released in the second
   * - First round, routed
     -
     - -1.9 ps, 1 endpoint
     - +4.6 / +6.7 ps
     - 0
     -
   * - Second round, routed
     - 45 (30 added, 15 resized)
     - +8.4 ps
     - +4.9 / +8.0 ps
     - 0
     - 152 nets released, one pass (10 min)
   * - Third round, routed
     - 7 (5 added, 2 resized)
     - +10.1 ps
     - +5.7 / +8.3 ps
     - 0
     - 17 nets released, one pass (4 min)

The first round took 1 h 26 min and the two timing rounds with the name
repair, DEF and GDS 54 min (peak 36.0 and 18.0 GB for the make and its
children). The third round still changed cells, so the rounds stopped at
their limit of three; its own report meets setup, hold, removal and the
electrical limits. The router's check of the held routing finds 804
markers with a net that the ECO touched, the corner-spacing class of the
frozen block's ``routing`` and ``drc`` rows.

``make eco-check`` on the result:

.. code-block:: text

   PASS: eco_banned, 0 instances of banned cells
   PASS: eco_budget, 516 of 148335 logic and clock cells added, removed, resized or moved beyond the swaps, 0.35% (at most 5%)
   PASS: eco_macros, 0 of 18 macros changed place, orientation or status
   PASS: eco_grid, 0 of 193892 power grid shapes gone and 0 new
   PASS: SLVT 7872 of 148532 logic and clock cells, 5.3% (at most 25%)

Sign-off of run k6 (``make signoff-eco`` at ``0cbee1d``, 41 minutes, 17.6 GB):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 318 s
   PASS  lvs          7 of 7 items passed, 594 s
   PASS  electrical  13 of 13 items passed, 686 s
   PASS  slack       45 of 45 items passed, 696 s
   PASS  clocks      16 of 16 items passed, 1397 s
   FAIL  drc          3 of 5 items passed, 1465 s
           fail rule/M2.S.6: 88 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 255 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  rtl          5 of 6 items passed, 1487 s
           fail registers: 84 of 25074 registers' next states differ from the RTL: ...corr_i[25] ...
   FAIL  routing      5 of 8 items passed, 2451 s
           fail rules/Corner_Spacing/M2: 288 ...
           fail rules/Corner_Spacing/M3: 710 ...
           fail rules/Corner_Spacing/M4: 6 ...
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dursley_aoa_eco (not signed off): 25 passed; failed: rtl, routing, drc; ...
   figures: ... setup_slack_ns=0.010073 hold_slack_ns=0.007402 power_mw=106.07 ...

The other checks that ran pass, among them ``equiv``, ``gatesim``,
``crossings``, ``ir`` (1.108% on VSS), ``power``, ``grid``, ``macros``,
``mutants`` and ``sdc``. ``lock`` read as not applicable in the separate
build folder, which has no lock beside it; run k5's sign-off in the
project's checkout passed it with the same configuration.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Frozen database (run m14)
     - Run k5
     - Run k6
   * - Banned instances
     - 332 (SLVT scan flops)
     - 0
     - 0
   * - Cells changed beyond the twins (``eco-check``, at most 5%)
     -
     - 234 (0.16%)
     - 516 (0.35%)
   * - Setup, worst of SS, TT and FF (``func``, ``shift``)
     - +10.0 ps (installed kit)
     - -0.9 ps at SS, 2 endpoints
     - +10.1 ps
   * - Hold and removal, worst
     - +6.4 ps (installed kit)
     - +6.1 ps
     - +7.4 ps
   * - Pins over the slew limit
     - 0
     - 0
     - 0
   * - ``routing`` corner-spacing markers
     - 273
     - 687
     - 1,004
   * - ``drc`` M2.S.6 / M3.S.6 in 157 windows
     - 21 / 52
     - 59 / 168
     - 88 / 255
   * - Worst clock-pin slew at TT
     - 35.8 ps
     -
     - 41.7 ps
   * - Power
     - 105.9 mW
     - 106.1 mW
     - 106.1 mW

Run k6 meets every timing and electrical limit on the updated kit with
the banned cells gone and 0.35% of the cells changed. It misses the
frozen block's three checks: ``rtl`` on the same 84 constant bits, and
``routing`` and ``drc`` on the held routing's corner-spacing markers,
which grow with the nets that the ECO routes (1,541, 152 and 17 released in
its three rounds). These stand in ``signoff/pending`` under
``dursley_aoa_eco``. The views of run k6's database were built (``make
views-eco`` and ``views-compare``, 16 min on 4 threads), and the pin order
checks against both databases (309 pins as committed).

