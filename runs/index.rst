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

   * - c2
     - tree stage of ``16290f4`` (macro leads corrected by measurement, read as the hold check reads them) on run m14's placement
     - tree stage and global routing with its repairs (trial)
     - -14.9
     - -0.079
     - met (15 ps margin)
     - 0
     -
     -
     - 522.2 to 568.4 / 236.0 to 266.1
     - 755 hold buffers at global route; 0 at the macro inputs (run m14: 1,128)
     -
     - Run c2: macro clock leads read as the hold check reads them
   * - e1
     - ``df02cd4``: the ECO's three routing modes on ORFS's asap7 gcd
     - one fixed ECO edit (15 buffers, 5 resized) routed in each mode
     -
     -
     -
     -
     -
     - 376 cells
     -
     -
     - 0.88 GB (guides), 1.83 GB (held)
     - Run e1: ECO routing modes replayed on a small block
   * - m15
     - ``3ea9b18``: release 1.1's ``make signoff`` from an empty build folder; final stage of ``08eb965``
     - detailed routing to no violation (1 h 33 min, 45.1 GB); routed setup +0.3 ps, one hold miss of 2.3 ps, no electrical miss; the final stage's first round changed 16 cells and routed the whole block again to no violation at iteration 7; sign-off of the final database: SIGNOFF PASS (setup +5.4 ps, hold +4.8 ps); the kit ECO not run to its end
     - +18.0 at global route (20 ps margin); +0.3 routed; +5.4 final (ECO round, SS)
     - 0 routed
     - -2.3 routed (one endpoint, SS); +2.8 final (ECO round, FF)
     - 0
     -
     - 135,650 (synthesis), 158,430 instances at global route
     - 523.6 to 569.0 / 235.2 to 262.2 (global route)
     - 309 at global route; 0 at the macro inputs
     - 46.5 GB (14 threads)
     - Run m15: release 1.1, one make signoff from an empty build folder
   * - m16
     - ``aeb75ce``: the squint stage's back-to-back pair records, the shift-mode ring budget and the ECO rounds' 25% slew margin; ``make signoff`` from an empty build folder
     - detailed routing stopped at iteration 6 with 2 violations (1 h 58 min); routed setup -0.1 ps, hold -1.6 ps, no electrical miss; the final stage (again at ``a2fa596``, without pin swaps): round 1 changed 200 cells and routed the whole block again to no violation, then read setup -24.2 ps, hold -10.5 ps (FF) and 45 slew misses; round 2 changed 169 cells and routed the whole block again to no violation with every check met; round 3 changed nothing; final database signed off (``make signoff`` at ``ae893d3``); kit ECO: round 1 (222 cells) routed to no violation, 38 slew misses and hold -2.2 ps (FF) on the kit's parasitics, round 2 (140 cells) not finished
     - -15.9 after the tree stage; -20.9 at global route (20 ps margin); -0.1 routed; -24.2 after the final stage's round 1; +5.3 final (sign-off)
     - -0.095 after the final stage's round 1 (6 endpoints); 0 final
     - -1.6 routed (FF); -10.5 after round 1 (FF); +3.3 final (sign-off, FF)
     - 0
     - 23,783 final (sign-off)
     - 134,745 (synthesis)
     -
     - 835 at global route
     - 46.2 GB (14 threads); 46.5 GB in the final stage's round 1
     - Run m16: the frozen block rebuilt after the report repair
   * - m17
     - ``87702d3`` (flow inputs as run m16's; ECO scripts of ``50b1f99``); ``make signoff`` from an empty build folder on a new machine
     - detailed routing, stopped in its second iteration when the work was landed; first iteration 74 min (run m16: 30) with 45,623 violations, as run m16
     - -20.9 at global route (20 ps margin, 52 endpoints), as run m16
     -
     -
     - 0
     -
     - 134,745 (synthesis)
     -
     - 835 at global route
     - 46.2 GB (14 threads, first iteration)
     - Run m17: the frozen block rebuilt on a new machine
   * - m18
     - ``4bb2edf`` (flow inputs as run m16's); ``make signoff`` from an empty build folder on a new machine
     - global route, then lost with its machine; nothing read after the global route stage's repair
     - -20.9 during the repair at global route, as run m16
     -
     -
     -
     -
     -
     -
     -
     -
     - Run m18: the frozen block rebuilt, not ended
   * - m19
     - ``949fe5a`` (flow inputs as run m16's; ECO rounds in mode whole); ``make signoff`` from an empty build folder on a new machine, detailed routing with ``DRT_PARTS=6``
     - detailed routing stopped at iteration 6 with 2 violations (2 h 10 min), as run m16; the final stage's round 1 changed the same 200 cells as run m16's and was routing the 1,015 nets of mode whole when the work was landed
     - -20.9 at global route (20 ps margin), -0.1 routed, +5.7 estimated in the final stage's round 1, as run m16
     -
     - -1.6 routed (FF), as run m16
     - 0
     -
     - 134,745 (synthesis)
     -
     - 835 at global route
     - 46.1 GB (14 threads), also in the final stage's round 1
     - Run m19: the frozen block rebuilt, ECO rounds in mode whole

History
=======

The release notes of release 1.0 listed these steps since run m5, and the
items that it closed. Figures name their runs.

- Synthesis keeps register names and the correlators' selects are copied in
  the RTL (run m6). Sign-off's ``rtl`` check on run m7's netlist at global
  route leaves only the 84 constant correlator bits (the row is marked as a
  check limitation, with ``make lane-proof`` standing in), and ``equiv`` passes;
  run m9's netlist at global route gives the same 84 with signoff 1.6d.
- Clock slew and port skew traced on run m5: leaf nets run across a macro
  pair, and macro feeds loading balancing-chain buffers. Clock gate groups
  are now split at macros, the feeds stay off the chains (run m8), and each
  feed hangs on a tap of its own (run m9). At global route run m9 has ``clk``
  skew of 47 ps (run m7: 79 ps), a worst estimated clock-pin slew of 42 ps
  with none over 60 ps, and 1,099 hold buffers at the 1,842 macro inputs
  (run m5: 2,224). Setup is 12 ps short there on one Gram-Schmidt path.
- Run m11 routes run m9 in detail (the flow of commit ``3f8c68a``, whose stages
  up to global routing are those of ``e7750c2``): seven iterations to no
  violation (44,540, 5,204, 3,109, 58, 19, 19, 0) in 3 h 10 min on 8
  threads, with other runs beside it. Before its ECO, sign-off passes
  ``clocks`` (16 of 16), ``routing``, ``drc``, ``lvs`` and the other checks that
  ran, and misses setup by 12.2 ps, hold at FF by 22.1 ps, removal in
  ``shift`` by 53.0 ps and the slew limit on 258 pins (record: Run m11). The
  final stage's three ECO rounds then changed 171, 19 and 4 cells, each
  routing its nets with all others held in one pass to no router violation.
  Sign-off of the final database (``make signoff-frozen`` in the run's clone)
  passes ``slack`` at SS, TT and FF in both modes, ``clocks``, ``lvs``, ``equiv``,
  ``gatesim`` and the project's scan-shift and four-state checks; it fails
  ``electrical`` on 19 slew misses (the worst, 402 ps, on the input of a
  macro clock buffer), and ``routing`` (194) and ``drc`` (55) on corner-spacing
  markers that the held ECO routing left, where the database before the ECO
  passed both.
- Detailed routing and the ECO stages now run with jemalloc (commit
  ``bae8d8f``): the C library's allocator had kept the memory that the router
  frees after each batch of workers. Run m11 peaked at 42.6 GB (run m5:
  47.8 GB) and fell to a few GB between batches, so other runs could share
  the machine; the peak is still above the 36 GB aimed at.
- The ECO rounds of the final stage now route with every unchanged net held
  (``flow/eco_held/``, commits ``bae8d8f`` and ``66d840f``): the changed nets and
  the nets whose M1/M2 wires come within 0.05 um of a changed cell are
  routed in a scratch session read from DEF, their wires spliced back, and
  the rounds repeat (at most three) until one changes no cell, with a 10 ps
  setup margin. On run m5's timing ECO (run m5e) the first version routed
  701 nets to no reported violation in 22 minutes where whole-block routing
  had given up after 4 h 15 min, and sign-off found LVS clean but 266
  routing markers at held wire ends: the held wiring lacked the router's
  patch rectangles. With them held, the router left 7 violations against
  three held nets, which a second pass now releases (run k3: 42 left after
  the first pass, none after the second).
- The kit-update ECO ran on run m5 up to global route (run k1): 377 banned
  SLVT flops swapped for their LVT twins, 0.42% of cells changed beyond
  them, the ECO checks pass, and setup stays 24.8 ps short at SS.
  Run k3, the same ECO on run m5 with held routing: 626 cells changed
  beyond the twins, held routing in two passes (the second released 12
  held nets) to no router violation, eco-check passes, setup 25.0 ps short
  at SS and 87 slew misses by the round's own report; its partial
  sign-off (``make signoff-eco``) is in the record of run k1, section Run k3:
  the same ECO with held routing.
- Run m12 adds a fourth round to run m11's ECO (commits ``f1a8e9f`` and
  ``de2597a``; record: Run m12: run m11's fourth ECO round, clock feeds and
  routing markers). Clock feeds over 288 ps at SS now get a repeater of
  their own (3 on run m11), and the electrical repair keeps a 10% slew
  margin. Sign-off of run m12's database (``signoff run`` in the run's clone)
  passes ``slack`` (45 of 45), ``clocks``, ``lvs``, ``equiv``, ``ir`` and the other
  checks listed in the record; ``electrical`` falls from 19 pins over the
  limit at SS to 6 (worst 330.7 ps, gate inputs; TT and FF pass), but its
  larger held routing left 943 corner-spacing markers in ``routing`` (run
  m11: 194) and 314 in ``drc`` (run m11: 55), so run m11's final database
  stays the best.
- The ECO rounds now run the router's own check on the held routing
  (``flow/eco_held/markers.tcl``, ``flow/eco_held/filter_markers.py``) and name
  what they find (FLW-1085). On run m11's final database it keeps 196
  corner-spacing markers, among them all 191 net pairs of sign-off's 194.
  Two repairs were tried on run m12 and dropped: routing the nets in the
  markers again (954 markers became 1,395) and taking out the router's patch
  rectangles at them (727 left, 613 of them new). With the held patches of
  runs m5e and k3, that makes three attempts on this class; it stays in
  ``signoff/pending`` with run m11's figures as its best.
- The hand-off views of run m11's final database were built (``make -f
  flow/views.mk`` with that database, 8 min 38 s on 4 threads, and
  ``views-compare``), the pin order checks against it (309 pins as
  committed), and the integration notes now give run
  m11's figures. ``make macro-clock`` on run m11's final database: 1,158 hold
  buffers at the 1,842 macro inputs (0.63 a pin), 380 of them at
  ``u_meas_4`` and 202 at the upper solver's basis SRAM, whose clock leads
  are among the smallest (61.7 and 31.6 ps).


Closed by release 1.0:

- Timing: on run m14's final database sign-off's ``slack`` passes all 45
  items, setup and hold at SS, TT and FF in both modes, removal of ``rst_n``
  in ``shift`` included (setup +10.0 ps, hold +6.4 ps at worst). The routed
  database before the ECO missed setup by 12.7 ps and removal by 55.3 ps;
  the final stage's ECO rounds (155, 29 and 0 cells) closed both.
- Electrical: no pin over the slew or capacitance limit at SS, TT or FF on
  run m14's final database (run m11's: 19, 2 and 1 slew misses). Repeaters
  on long macro clock feeds at the tree stage and a 10% slew margin at
  global route (commit ``e7d4c70``) left 54 slew misses on the routed
  database (run m11: 258) for the ECO to mend.
- Clock slew and port-register skew: sign-off's ``clocks`` passes all 16
  items on run m14's final database (worst clock-pin slew 35.8 ps at TT,
  port registers within 15.5 ps of their mean on ``clk`` and 11.2 ps on
  ``ring_clk`` at SS), after the clock gate split at macros (run m8) and the
  macro clock taps (run m9).
- The whole RTL at full size (6 lanes, both solvers, 18 macros), pipelined for
  1.0 GHz, and the self-checking bench of ten runs, which passes on the RTL,
  on the synthesized netlist and on run m4's final netlist after the ECO, from
  three random starts and from all ones (sign-off's ``gatesim``).
- Mutation testing passes its bars, and coverage is 99.4% of lines and 97.2% of
  branches (sign-off of commit ``a015b4d``; ``mutants`` and ``coverage`` pass again in
  run m4's sign-off; both pass again in run m12's sign-off). CI runs both;
  ``.ci/run`` passed on a clean clone of commit ``d786f74`` with an empty HOME
  (about 23 minutes).
- A routed full-size database and its GDS, rebuilt from a clean checkout by
  ``make signoff`` (run m4), with the ECO. On it sign-off's ``design``, ``bench``,
  ``coverage``, ``mutants``, ``size``, ``placement``, ``structure``, ``equiv`` (the final
  netlist equals the synthesized one with ``scan_en`` and ``test_mode`` at 0),
  ``crossings``, ``gatesim``, ``power`` (105.1 mW), ``ir`` (1.107% drop, 2.5% allowed),
  ``macros``, ``grid``, ``parasitics``, ``corners``, ``sdc``, ``constrained``,
  ``exceptions`` and ``goals`` pass (figures in ``runs/signoff.csv``, written by
  ``signoff run --record``).
- The netlist fault of run m4: the mended scan reordering (commit ``1f3810f``),
  which moves each ``scan_out`` port onto a buffer of its own, left the port's
  old net with the port's name, and OpenROAD's netlist writer joined such nets
  to the ports (12 of them). A scripted ECO stage after routing
  (``flow/eco_names.tcl``, part of ``make final``) renames them without touching
  the wiring, and ``make eco-names-selftest`` shows it finding a planted one.
- Scan: 16 chains (15 on ``clk``, one on ``ring_clk``), stitched by location after
  global placement and reordered by clock leaf after the tree, with a guard
  that no functional pin changes driver. Every signal port meets the logic
  through a buffer (sign-off's port-buffer item passes on run m4); a pass after
  the last repair puts back lost port buffers, with its self-test.
- Scan shift simulation of run m4's final database after the ECO: all 16
  chains (24,180 flops) shift with no mismatch and no unknown (1,522 s in
  Icarus). Before the ECO the same check failed, 10 chains shifting unknowns,
  so it caught the netlist fault as well.
- Four-state simulation of run m4's final database after the ECO: no control
  output unknown from the reset release on. The floorplan check (utilization
  51.12% at the floorplan, M7 reserve 1,733 of 5,197 tracks) on run m4 before
  the ECO, which changes neither. The SLVT share now counts the cells that
  carry logic or clock (no fill, tap or decap): 5.5% (8,349 of 152,041) on
  run m4's final database.
- The late kit update as a run-time copy (``make kit-update``, rewriting only
  the files whose content changes): 93 banned cells
  (17 SLVT flip-flops, 6 SLVT latches, 10 SLVT clock gates, 60 AOI/OAI gates
  with a three-input leg below x1), the layer RC and the extraction rules with
  M1 to M7 capacitance scaled by 1.08. ``make kit-check`` compares the copy with
  the installed kit and ``make kit-check-selftest`` shows it failing on a
  spoiled copy.
- Hand-off views of both databases (``make views``, ``make views-eco``): GDS,
  LEF abstract, Liberty models at SS and FF (one session each), netlist,
  SPEF by corner and SDC by mode, built for run m14's final database and
  run k6's ECO database; the pin order for the top (``constraints/dursley_aoa_pins.csv``,
  with its generator and ``make pin-order-check``, which finds the 309 pins as
  committed in both); the models' port arcs against the block's own paths
  (``make views-compare``); and the integration notes,
  with run m14's figures.


After release 1.0 the flow changed as follows (run m15's figures):

- The correlator lanes register only their information bits (``make
  lane-proof`` proves the change), so ``rtl`` passes.
- The don't-use list is applied before every repair: no SLVT sequential
  cell (run m14: 332).
- Each macro's clock lead is corrected at the tree stage by measurement, with
  the lead read as the hold check reads it: no hold buffer at the macro
  inputs (run m14: 1,128).
- The repairs before routing keep margins from run m14's global-route to
  routed correlation (setup 20 ps, slew 25%), and the tree stage repairs
  removal in ``shift``: the final stage changed 16 cells (run m14: 155 and
  29).
- An ECO round repairs only when a check fails, and a round that changes
  cells routes the whole block again, globally and in detail, up to iteration
  30, in place of the held routing: no routing or DRC violation on run m15's
  final database (run m14: 273 and 73 corner-spacing markers).
  Threshold-voltage twins, which keep every wire, can be tried first
  (``AOA_ECO_TWINS=1``); they are off, since the repair after them crashed on
  run m15.
