====
Runs
====

Each row is one run of the flow at full size. Timing is at SS in the
functional mode with the project's SDC (3% setup uncertainty, 5% derates, 10%
on the macros), in ps. Placement figures use estimated wires and ideal clocks.
Cell counts are from synthesis; instance counts from the stage's database
include taps and repair buffers. The last column names the run's record in
this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Overflow
     - Cell area (um2)
     - Cells
     - Clock insertion, ``clk`` / ``ring_clk`` (ps)
     - Hold cells
     - Detailed route peak memory
     - Record
   * - lane-8
     - ``e198ed2``, LANES 8
     - synthesis
     -
     -
     -
     -
     - 18,930
     - 137,986
     -
     -
     -
     - Lane trial at the first synthesis
   * - lane-6
     - ``e198ed2``, LANES 6
     - synthesis
     -
     -
     -
     -
     - 18,363
     - 134,841
     -
     -
     -
     - Lane trial at the first synthesis
   * - p1
     - RTL ``b69c82d``, flow ``2eedaff``
     - electrical repair after placement
     - -3,285
     - -1,300
     -
     -
     -
     - 139,526 instances
     -
     -
     -
     - Run p1: first full-size placement
   * - m1
     - ``003187d``
     - stopped in the electrical repair
     -
     -
     -
     -
     - 19,259
     - 140,426
     -
     -
     -
     - Run m1: the electrical repair stalls on scan_en
   * - m2, placement
     - ``06aab50``
     - detailed placement with setup repair
     - 0
     - 0
     - -13
     -
     - 19,014
     - 135,656; 142,080 instances
     -
     -
     -
     - Run m2: first pass to the layout
   * - m2, clock tree
     - ``06aab50``
     - clock tree with repair
     - -148
     - -3.0
     - -162
     -
     -
     -
     -
     -
     -
     - Run m2: first pass to the layout
   * - m2, routing
     - ``0a4e4ad`` from m2's tree
     - first iteration of detailed routing, stopped
     -
     -
     -
     - 0 at global route; 46,912 violations after the first detailed iteration
     -
     -
     -
     -
     -
     - Run m2: first pass to the layout
   * - m3, placement
     - ``1fd1ab6``
     - detailed placement with setup repair
     - 0
     - 0
     -
     -
     - 19,014
     - 135,656
     -
     -
     -
     - Run m3: first full pass to the GDS
   * - m3, clock tree
     - ``1fd1ab6``
     - clock tree, chain reordering, balancing, repair
     - -43.7
     - -2.5
     - +9 (15 ps margin met)
     -
     -
     - 15,257 hold buffers
     -
     -
     -
     - Run m3: first full pass to the GDS
   * - m3, final
     - ``1fd1ab6``
     - three detailed routing iterations, fill, GDS; sign-off in full
     - -227
     - -44.7
     - -43 (FF)
     - 0 at global route; 4,411 violations after the third detailed iteration
     -
     - 364,472 instances with fill and taps
     -
     -
     -
     - Run m3: first full pass to the GDS
   * - m3b, clock tree
     - ``1f3810f`` (the same RTL)
     - clock tree with the mended scan reordering, repair; not routed
     - -37.9
     - -0.20
     - +9 (15 ps margin met)
     -
     -
     - 14,955 hold cells
     -
     - 14,955
     -
     - Run m3: first full pass to the GDS
   * - m3c, clock tree
     - macro feed point from measured arrivals, on ``1f3810f``
     - clock tree, repair; not routed
     - -37.85
     - -0.185
     - +10 (15 ps margin met)
     -
     -
     - 14,041 hold cells
     -
     - 14,041
     -
     - Run m3: first full pass to the GDS
   * - m4, clock tree
     - ``167a5b6``, clean checkout (``make signoff``)
     - clusters of 20 um, port buffers kept, repair
     - -25.5
     - -0.29
     - +9 (15 ps margin met)
     -
     -
     - 13,503 hold cells
     - 421.7 to 564.3 / 229.5 to 249.1
     - 13,503
     -
     - Run m4: the mended flow from a clean checkout, and an ECO
   * - m4, global route
     - ``167a5b6``
     - global routing, timed with its parasitics
     - -317
     - -59.4
     - -69
     - 0
     -
     -
     - 452.5 to 692.1 / 237.5 to 263.7
     - 13,503
     -
     - Run m4: the mended flow from a clean checkout, and an ECO
   * - m4, final
     - ``167a5b6`` to ``64cbd59`` (same stage inputs); ECO of ``e4b9e35``
     - three detailed routing iterations, fill, GDS, ECO; sign-off in full (OPEN at ``565c4a6``)
     - -308
     - -32.0
     - -55 (FF)
     - 4,546 violations after the third detailed iteration
     - 23,598
     - 362,637 instances with fill and taps
     -
     -
     - 49.0 GB (8 threads)
     - Run m4: the mended flow from a clean checkout, and an ECO
   * - m5, clock tree
     - ``157b432`` on the frozen RTL; synthesis and floorplan of run m4
     - clock gates per register group, balancing, macro lead from input slack, repair
     - -4.7
     - -0.013
     - -23.5 (scan path)
     -
     -
     -
     - 528.1 to 622.7 / 228.9 to 262.8
     - 9,398
     -
     - Run m5: clock gates with their registers, repair at global route
   * - m5, global route
     - ``157b432``
     - global routing, repair on its parasitics
     - -4.7
     - -0.005
     - met (15 ps margin)
     - 0
     -
     - 159,030 instances
     - 546.8 to 646.1 / 240.0 to 264.6
     - 10,221
     -
     - Run m5: clock gates with their registers, repair at global route
   * - m5, final
     - ``157b432``, frozen RTL; port-name ECO of that commit
     - seven detailed routing iterations to no violation, fill, GDS; sign-off in full
     - -11.4
     - -0.054
     - met
     - 0 violations after the seventh detailed iteration
     - 23,539
     - 370,544 instances with fill and taps
     -
     -
     - 47.8 GB (8 threads, 24 GB swap)
     - Run m5: clock gates with their registers, repair at global route
   * - m6, clock tree
     - ``f7b5080`` and ``3749df0``: synthesis keeps register names, selects copied
     - synthesis, placement, clock tree as run m5, repair
     - -0.1
     - -0.0001
     - +12.7
     -
     - 36,558 with the macros
     - 134,850
     - 531.5 to 608.1 / 227.7 to 250.6
     -
     -
     - Run m6: register names kept through synthesis, and the selects copied
   * - m6, global route
     - ``f7b5080`` and ``3749df0``
     - global routing, repair on its parasitics
     - -9.0
     - -0.028
     - met (15 ps margin)
     - 0
     -
     - 157,967 instances
     - 545.5 to 632.5 / 236.0 to 266.1
     - 9,805
     -
     - Run m6: register names kept through synthesis, and the selects copied
   * - m7, global route
     - ``9517d29``: synthesis of run m6, SLVT sequential cells barred, balancing again after the macro feeds
     - empty build folder to global routing, repair on its parasitics
     - +0.05
     - 0.0
     - met (15 ps margin)
     - 0
     -
     - 159,524 instances
     - 553.5 to 632.6 / 236.0 to 266.1
     - 10,530
     -
     - Runs m7 and m8: clock gates split at macros, feeds off the chains
   * - m8, global route
     - ``5156843``: clock gate groups split at macros, macro feeds off the balancing chains
     - run m7's placement, clock tree to global routing
     - +0.06
     - 0.0
     - met (15 ps margin)
     - 0
     -
     - 158,633 instances
     - 542.7 to 603.0 / 235.9 to 266.0
     - 9,571
     -
     - Runs m7 and m8: clock gates split at macros, feeds off the chains
   * - m9, global route
     - ``e7750c2``: macro clock taps
     - run m7's placement, clock tree to global routing
     - -12.0
     - -0.060
     - met (15 ps margin)
     - 0
     -
     - 157,036 instances
     - 521.3 to 568.2 / 236.0 to 266.1
     - 8,774
     -
     - Runs m9 and m10: macro clock taps, and margins at global route
   * - m10, global route
     - run m9 with margins of 20% on slew and 15 ps on setup at global route
     - global routing and its repair, stopped in the hold pass
     - -11.5
     -
     -
     - 0
     -
     -
     -
     -
     -
     - Runs m9 and m10: macro clock taps, and margins at global route
   * - m5e
     - timing ECO of ``9517d29`` on run m5's routed database
     - repairs done (131 cells); detailed routing gave up after three pin-access stops (FLW-1057)
     - +0.3 before routing
     -
     - 15.9 / 5.7 before routing
     -
     -
     -
     -
     -
     - 46.9 GB (second attempt, first two iterations)
     - Run m5e: the timing ECO on run m5
   * - m5e, held routing
     - the same ECO database; ``flow/eco_held`` of ``bae8d8f``
     - 701 nets routed with every other net held, spliced, fill, GDS; sign-off in full
     - -17.8
     - -0.072
     - met
     - 266 routing markers at held wire ends (patches not held)
     -
     -
     -
     -
     - 23.2 GB (scratch session, 8 threads)
     - Run m5e: the timing ECO on run m5
   * - m11, routed
     - run m9's global route (``e7750c2``) in a clone at ``3f8c68a``
     - seven detailed routing iterations to no violation, fill, GDS
     - -12.2 (ECO's first report)
     - -0.100
     - -25.6 (FF)
     - 0 violations after the seventh detailed iteration
     -
     -
     - 521.3 to 568.2 / 236.0 to 266.1 (global route, the flow's clock report)
     - 919 (98 after the tree, 821 at global route)
     - 42.6 GB (8 threads, jemalloc)
     - Run m11: run m9 routed in detail, and its ECO
   * - m11, final
     - ECO stage of ``66d840f`` on run m11's routed database
     - three ECO rounds (171, 19, 4 cells) with held routing, GDS; sign-off in full
     - met (+8.5 by the ECO's report)
     - 0.0
     - met
     - 194 routing and 55 DRC corner-spacing markers from the held routing
     -
     - 147,830 logic and clock cells
     - as routed
     - 930 (11 more in the ECO rounds)
     - 23.2 GB or less (held routing's scratch session)
     - Run m11: run m9 routed in detail, and its ECO
   * - m12
     - a fourth ECO round of ``f1a8e9f`` on run m11's final database
     - clock feed repeaters, 10% slew margin (724 cells), held routing in two passes, the router's check; sign-off in full
     - met (``slack`` passes)
     - 0.0
     - met
     - 943 routing and 314 DRC corner-spacing markers from the held routing; 6 slew misses at SS
     -
     - 148,527 logic and clock cells
     - as routed, with 3 feed repeaters
     - 996 (66 more in the fourth round)
     - 31.7 GB (held routing's scratch session, DRT log); 36.3 GB in a dropped repair
     - Run m12: run m11's fourth ECO round, clock feeds and routing markers
   * - k3
     - kit-update ECO with held routing on run m5's routed database
     - repairs (626 cells), held routing in two passes to no router violation
     - -25.0
     - -1.24
     - 10.8 / 3.6
     -
     -
     -
     -
     -
     -
     - Run k1: kit-update ECO on run m5, to global route
   * - k1
     - kit-update ECO of ``9517d29`` on run m5's routed database
     - repairs and global routing of the changed nets
     - -24.8
     - -0.91
     - 13.7 / 5.7
     - 0
     -
     -
     -
     -
     -
     - Run k1: kit-update ECO on run m5, to global route
   * - m13, global route
     - ``e7d4c70`` from an empty build folder: feed repeaters at the tree stage, 10% slew margin at global route
     - synthesis to global routing with its repairs
     - -14.1
     - -0.071
     - met (15 ps margin)
     - 0
     -
     - 157,553 instances
     - 522.0 to 571.9 / 236.0 to 266.1
     - 8,812 in the database (62 inserted after the tree, 905 at global route)
     -
     - Run m13: the flow from an empty build folder, with feed repeaters
   * - m14
     - ``a56d3d5``: run m13's flow, detailed routing and ECO rounds on 14 threads
     - final database, the frozen block: detailed routing to no violation, ECO rounds of 155, 29 and 0 cells (the third resumed in a later session from the second's database), signed off (``make signoff-frozen``): fails only ``rtl`` (84), ``routing`` (273) and ``drc`` (73)
     - -12.7 routed; +9.3 after the first ECO round (sign-off), +10.0 final (sign-off, worst of SS, TT and FF)
     - -0.026 routed; 0 final
     - +6.4 final (sign-off, worst of all corners and modes, removal included)
     - 0
     -
     - 157,553 instances at global route
     - 522.0 to 571.9 / 236.0 to 266.1 (global route)
     - 8,812 at global route (the first two ECO rounds added 122 and 25 cells, buffers of all their repairs); 1,128 at the macro inputs of the final database
     - 44.2 GB (14 threads)
     - Run m14: run m13's flow again, routed on 14 threads
   * - c1
     - tree stage of this row's commit (macro leads corrected by measurement; taken out of the frozen flow again) on run m14's placement
     - tree stage and global routing with its repairs (trial)
     - -15.4
     - -0.083
     - met (15 ps margin)
     - 0
     -
     -
     - 521.0 to 572.2 / 236.0 to 266.1
     - 746 hold buffers at global route; 104 at the macro inputs (run m13: 1,128)
     -
     - Run c1: macro clock leads set by measurement at the tree stage
   * - k5
     - kit-update ECO of ``a56d3d5`` on run m14's final database
     - 332 SLVT scan flops replaced by their LVT twins, repairs (234 cells beyond them, 0.16%), held routing in two passes to no router violation; signed off (``make signoff-eco``): fails ``slack``, ``routing``, ``drc``, ``rtl`` and ``record``
     - -0.9 (sign-off, 2 endpoints)
     - -0.001
     - +14.0 / +4.1 at SS / FF (ECO's report); sign-off passes hold
     -
     - 23,602
     - 148,475 logic and clock cells
     - as frozen
     - as frozen
     - 33.7 GB (the ECO's make and children)
     - Runs k5 and k6: kit-update ECO on run m14's final database
   * - k6
     - kit-update ECO of ``4ec9b3c`` (10 ps setup margin) on run m14's final database, then the timing rounds of ``0cbee1d``
     - the release's ECO database: twins and repairs, then two timing rounds (45 and 7 cells), 516 cells changed beyond the twins (0.35%); signed off (``make signoff-eco``): fails only ``rtl`` (84), ``routing`` (1,004) and ``drc`` (343)
     - +10.1 (sign-off, worst of SS, TT and FF)
     - 0
     - +7.4 (sign-off, worst of all corners and modes)
     -
     - 23,615
     - 148,532 logic and clock cells
     - as frozen
     - as frozen
     - 36.0 GB (first round's make and children)
     - Runs k5 and k6: kit-update ECO on run m14's final database
