=============
Design review
=============

The design review of the plan worked concrete cases through it and recomputed its
budgets, and the plan was fixed before design work began. The table keeps each
failing case with its severity, the fix, and the bench run or layout run that
covers it. DR-1 to DR-10 are the serious findings of that review and M-1 to M-15
its minor ones. DR-17 was found later, as the arithmetic was settled. DR-11 to
DR-16 come from the second review of the plan and are kept in their own section.
Bench runs are named as the testbench names them.

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1. Occasion N is solved while N+1 arrives. N+1's 128 beam-power
       records enter the one report stream before N's closing ``rpt_tlast``, so
       the receiver takes them for N's.
     - Serious
     - Short packets, each closed by ``rpt_tlast``. Every record carries a 4-bit
       occasion number, and ``rpt_tuser`` gives its type.
     - workload, with every record's number and framing checked against the
       model while the second occasion arrives
   * - DR-2. A UE of all-zero estimates with four paths forced picks atom 0
       again and again, feeds a zero energy into the reciprocal and divides by
       zero in the back-substitution. A noiseless single path repeats its pick
       the same way.
     - Serious
     - Atoms in the support are masked from the pick. A problem stops when the
       best metric or the new vector's energy falls below a fixed floor, so the
       reciprocal never sees zero, and every path has a valid bit.
     - special (UE 0 all zero, UE 1 a noiseless single path)
   * - DR-3. With occasions back to back, an occasion counted from its last
       beat includes about 625,000 cycles of waiting behind the previous one, so
       both throughput goals fail on a design that meets them.
     - Serious
     - The figure counts from the last beat of an occasion sent while both
       solvers are idle to its end record, with ``rpt_tready`` high and the next
       occasion arriving meanwhile.
     - workload, which prints ``FIGURE occasion_cycles`` for the goals
   * - DR-4. ``rst_n`` pulses during a dictionary load. The node acknowledges
       writes into a FIFO whose write side reads as not full, the writes vanish,
       and the controls return to reset values unseen.
     - Serious
     - The node sees a synchronized copy of the core reset, answers BUSY to
       core-domain requests while it lasts and sets the sticky CORE_WAS_RESET bit.
     - core_reset
   * - DR-5. A core reset at beat 37 of symbol 20 (R = 2), or a symbol that
       loses a beat, shifts every later occasion when symbols are counted by
       ``est_last`` alone.
     - Serious
     - New port ``est_first``. A beat out of place drops the partial occasion
       with an error record and a status bit, and beats are discarded until the
       next ``est_first``, after a reset too.
     - framing, core_reset
   * - DR-6. The ring rewrites atom 37 between the sweep that used it and its
       fetch, so the basis vector and its correlation disagree and the residual
       leaves the complement of the support. Changing R from 4 to 2 within an
       occasion moves its end.
     - Serious
     - Table accesses wait at the request FIFO's head while a solve is active,
       with BUSY answers once it is full. Path limit, threshold and R are sampled
       for each occasion. A status bit shows the solve active.
     - midsolve
   * - DR-7. Each of the 1,842 macro inputs needs 50 ps of hold plus 8 ps of
       uncertainty at FF, and a channel scan flop gives about 42 ps. The plan
       counted a few hundred hold buffers where 1,800 to 4,600 are likely.
     - Serious
     - Each macro's clock runs ahead of its channel registers by a lead taken
       from its own input paths' setup slack (40 to 100 ps), the 16 um channels
       have room for the buffers, and the lane count follows the synthesized
       cell count.
     - run m9 (global route, not routed): each macro fed from a tap of its
       own, leads of 54 to 130 ps on the tree stage's database (100 ps
       asked), 1,099 hold buffers at the macro pins, 0.60 for each pin (run
       m5 routed: 2,224; run m4: 5,982); one macro (``u_meas_4``) still has
       380, so the limit of one a pin holds on average, not at every macro
   * - DR-8. Measurement macros stacked two high with a channel between them
       fit only in a core 185 um tall, which needs about 9,120 um^2 of cells, and
       fail at 8,000 um^2.
     - Serious
     - One measurement row along the south edge, one dictionary row along the
       north edge, basis macros at the row ends. The macros take 126 um of height
       at most, leaving a middle band of 44 um or more for every outline from
       255 x 170 um up.
     - placement run at the first synthesized area, and the floorplan check in CI
   * - DR-9. The grid had no M7 straps while M6 and M8 both run horizontally,
       so M8 met M6 only through via stacks that cut M7 tracks beyond the top's
       third.
     - Serious
     - Straps on M5, M6, M7, M8 and M9 in turn, with sparse M7 pairs (about 8%
       of M7) on free tracks and vias at the kit's cut pitches.
     - first routed run (grid and IR checks), and the M7 reserve in the
       floorplan check in CI
   * - DR-10. Every AOI and OAI with a three-input leg exists only below x1, so
       a banned one has no legal twin, and its replacement adds cells to the 5%
       that the capacitance repair also needs.
     - Serious
     - The frozen flow keeps the ban on cells below x1, so none should appear.
       The ECO script still reports the count and replaces any such cell by the
       smallest legal equivalent, counted against the 5%.
     - ECO run (banned cells before and after, changes against the 5%)
   * - M-1. Picks at atoms 0 and 127, and picks next to an earlier pick, have
       no usable neighbour.
     - Minor
     - The offset is zero there, and the direction cosine is clamped to plus
       and minus one.
     - special (UE 2)
   * - M-2. A projection can push a residual entry above full scale, by 1.5
       times in one example.
     - Minor
     - The residual has a guard bit.
     - special, workload
   * - M-3. The handshake outputs stayed live for the reset tree's latency
       after a reset port fell.
     - Minor
     - They are gated by the synchronizer's asynchronously asserted output.
     - core_reset, ring_reset, both_resets
   * - M-4. Clearing both sides of both FIFOs on either reset needs each reset
       carried into the other domain.
     - Minor
     - Two more synchronized crossings, one for each reset.
     - core_reset, ring_reset, both_resets
   * - M-5. In shift mode the chains drive random ``ce`` and ``we`` into the
       macros.
     - Minor
     - ``scan_en`` forces every macro's ``ce`` low.
     - scan shift simulation through every chain
   * - M-6. A dictionary word is 64 bits and the macros have no write mask,
       while a ring packet carries 32 bits.
     - Minor
     - Two ring writes are joined into one word (see DR-13).
     - midsolve, and the dictionary load of every run
   * - M-7. Adding the first repetition instead of writing it keeps data from
       an occasion two back.
     - Minor
     - The first repetition is written and later ones are added.
     - repetitions, framing
   * - M-8. At 6 lanes the last round holds atom 128, and at 10 lanes atoms
       128 and 129, whose addresses wrap.
     - Minor
     - Those lanes make no read and are never picked or used as neighbours.
     - workload and special, at the 6 lanes of the design as built
   * - M-9. The ingress's read-modify-write needs its own read port on the
       buffer.
     - Minor
     - The buffer has one.
     - repetitions
   * - M-10. A macro's clock pin is 25 fF, too much for a shared buffer to meet
       the 60 ps clock slew.
     - Minor
     - Each macro hangs on its own strong leaf buffer.
     - first routed run (clock slew)
   * - M-11. The lanes do not fit in a pin channel.
     - Minor
     - They sit in the middle band under their dictionary pair, with only each
       lane's word register in the channel.
     - placement run
   * - M-12. The ring pins lie over the dictionary row, at least 42 um from the
       ring node.
     - Minor
     - None needed, since the 3.6 ns budget covers the wire.
     - first routed run (ring port budgets)
   * - M-13. ABC's delay script reached 36% SLVT on a similar block, over the
       25% limit.
     - Minor
     - Synthesis runs with ``-noabc``.
     - first routed run (SLVT share)
   * - M-14. The loop table left out the channel registers and the product
       with the reciprocal of the energy.
     - Minor
     - With them the loop came to about 156 cycles, inside 192. The schedule
       was redone for DR-17 and came to 161. The unit as built is held to the
       192-cycle bound by the solver's loop assertion.
     - every bench run (loop-bound assertion), and workload
       (``FIGURE pair_cycles`` against the pair bound)
   * - M-15. A rough count gives 53,000 to 63,000 cells at 6 to 10 lanes, so
       6 lanes may come nearest the plan.
     - Minor
     - The first synthesis set ``LANES`` to 6. It gave 134,841 cells, far
       above the estimate, and that miss is open.
     - lane trial at the first synthesis
   * - DR-17. The plan's reciprocal square root and the multiplies that
       normalize each basis vector did not fit the loop's 20-cycle slot or the
       multiplier budget.
     - Serious
     - Unnormalized basis vectors with one reciprocal of the energy each. The
       residual update uses the identity ``c_a = <v, r>``, and the gains follow
       by back-substitution on a unit triangular matrix.
     - every bench run against the model, workload, special and threshold in
       particular, with the loop-bound assertion


Second review
=============

The second review of the plan worked six cases through the interface, the solve
control and the controller's procedures. Each row gives the case, where it arises,
the outcome with the rule that the documents now state, and the bench run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 26 12 8 36 18

   * - Case
     - Where
     - Severity
     - Outcome and rule
     - Covered by
   * - DR-11. A solve starts in the middle of a dictionary reload and runs on a
       table that is half new.
     - Solve control
     - Serious
     - Fixed. While CONTROL bit 8 (table_load) is 1 no new solve starts.
       Completed occasions wait in their halves, and ``est_ready`` falls only
       when both are full (the interface, sections Buffer halves and Dictionary
       reload).
     - midsolve
   * - DR-12. For R above 1 the order of the repetitions is not defined, and
       the framing check cannot tell one order from another.
     - Estimate stream
     - Serious
     - Fixed. The repetitions of a probe come in consecutive symbols, and symbol
       t carries probe ``t div R`` (the interface, section Estimate stream). The
       reference model uses the same order.
     - repetitions
   * - DR-13. A BUSY answer falls between the two writes of a dictionary word,
       so the core joins a high half to a low half that was never sent with it.
     - Ring node
     - Serious
     - Fixed. The node accepts a high half only while its own low half is
       staged. Any BUSY to a DICT write, any answer to a high half and a reset of
       either domain clear the staged half, and the controller then sends both
       halves again (the interface, section Dictionary words).
     - midsolve
   * - DR-14. Ratio writes that waited for the solve are released while the
       squint stage still works on the last pair with the old table.
     - Solve control, squint stage
     - Serious
     - Fixed. The solve stays active until its end record is queued, after the
       last pair's packet, and table accesses wait while it is active (the
       interface, sections Buffer halves and Table accesses during a solve).
     - midsolve
   * - DR-15. An early ``est_first`` drops the occasion under way and also costs
       the complete occasion that it starts.
     - Ingress framing
     - Serious
     - Fixed. The beat is accepted as the first beat of the new occasion, and the
       partial occasion is dropped with an error record of cause 0. A beat that
       also carries ``est_last`` drops the new occasion too, with a second error
       record of cause 2 (the interface, section Framing errors).
     - framing, for the early ``est_first`` and for a beat with both marks
   * - DR-16. Clearing CORE_WAS_RESET after a reload hides a second reset that
       came during it.
     - Ring node, reload procedure
     - Serious
     - Fixed. CORE_WAS_RESET is set in every ring cycle in which the core or the
       ring is in reset, and a reset wins over a clear. The controller clears the
       bit before the reload, reads it after, and reloads again while it is set
       (the interface, sections Node registers and Reload after a reset).
     - core_reset, ring_reset


Reading of release 1.0
======================

Release 1.0 was read as a block owner reads a hand-off. Neither of its databases
gives ``SIGNOFF PASS``, and the reading found the items below. H-1 to H-8 are
kept here with the fix and the run or test that closes each.

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H-1. The ECO rounds route their changed nets in a scratch session with
       every other net held as special wiring, where the router checks no
       corner spacing against the held shapes. Both databases fail
       ``routing`` and ``drc`` on corner-to-corner markers (273 and 73 on run
       m14, 1,004 and 343 on run k6).
     - Serious
     - Every round that changes cells removes every signal wire and routes
       the whole block again, globally and in detail, in a session of its own.
       The held routing stays as an option.
     - run e1 (a small block: held routing leaves M2.S.6 and M3.S.6, routing
       from guides none); run m15's final database: detailed routing of the
       whole block to no violation at iteration 7 (the ECO's routing runs to
       iteration 30), ``routing`` and ``drc`` pass; the kit ECO's database
       of release 1.1 is still to come
   * - H-2. The routed database before the final stage missed setup by 12.7 ps,
       removal in ``shift`` by 55.3 ps and the slew limit on 54 pins, so the
       final stage changed 155 and 29 cells. Removal in ``shift`` is timed by
       no stage before routing.
     - Serious
     - Margins before routing from run m14's global-route to routed
       correlation: setup 20 ps, slew 25%. The tree stage repairs removal with
       both modes open. ECO rounds repair only what fails.
     - specification, section Repair margins; run m15's routed database
       (setup +0.3 ps, removal met, no electrical miss, one hold miss of
       2.3 ps); its final stage changed 16 cells in one round, and ``slack``
       and ``electrical`` pass on its final database
   * - H-3. Sign-off's ``rtl`` check finds 84 registers that never change,
       the correlator lanes' sum bits 31:25, which synthesis removes.
     - Minor
     - The lane registers only the bits that carry information.
       ``make lane-proof`` proves the dropped bits constant in the lane as
       frozen and the new lane equal to it.
     - ``make lane-proof`` and its self-test; ``rtl`` passes on run m14's and
       run k6's databases with this RTL; bench, coverage and mutants pass
   * - H-4. The frozen database holds 332 SLVT scan flops although the flow's
       don't-use list bars them.
     - Serious
     - The list is applied before the setup repair after detailed placement,
       where the flow's detailed-placement step had not applied it; the later
       stages only spread that first SLVT flop through the resizer's twin
       lists. The final check fails on any SLVT sequential cell.
     - ``make check-final-selftest``; run m15: no SLVT flop at placement or
       at global route (run m14: 91 and 333); the final check on its final
       database passes (no SLVT sequential cell among 24,792)
   * - H-5. 1,128 hold buffers stand at the 1,842 macro inputs, 390 of them
       at ``u_meas_4``.
     - Minor
     - The tree stage corrects each macro's lead by measurement, with the lead
       read as the hold check reads it.
     - trial c2 and run m15 at global route: no hold buffer at any macro
       input (``make macro-clock``); run m15's final database has none
       either, after its final stage mended the routed database's one hold
       miss at ``u_meas_0``'s ``wd_in[21]``
   * - H-6. Release 1.0's figures come from steps run at three commits, with
       results copied between build folders.
     - Serious
     - ``make signoff`` runs every step from an empty build folder, resumes
       after a session's end through its stamps and round marks, and runs
       independent steps side by side as memory allows.
     - run m15 (``make signoff`` started at ``3ea9b18``): the stages up to
       detailed routing ran once; the final stage and sign-off were started
       again by hand after script changes, and the kit ECO has not run to its
       end, so the item stays open
   * - H-7. The README carries the project's history and is hard to read as a
       hand-off.
     - Minor
     - A short README. The history moves to the runs table.
     - README
   * - H-8. Release 1.1 is to be signed off in both configurations, or
       released with every miss in ``signoff/pending``.
     - Serious
     - Release after run m15's ``make signoff``.
     - run m15: the frozen database's sign-off; release 1.1 waits for the
       kit ECO's database and its sign-off


Findings after release 1.0
==========================

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F-1. With CONTROL = 0x0 and THRESHOLD all ones every problem stops at
       its first check. The squint stage handed each path's record to the
       report unit as the path was done, one every 35 cycles, and the report
       unit grants a source for its whole packet, so a pair packet held the
       stream for about 250 cycles. A second occasion sent back to back
       while the first was solved saw ``est_ready`` low for 218 cycles in
       every symbol, since its power packet could not be queued, and took
       8,547 cycles to enter instead of 2,048.
     - Serious
     - The squint stage stores each path's angle and offers the pair's eight
       records on consecutive cycles once the eighth is done. No source takes
       the stream before its whole packet can follow (the interface, section
       Report stream).
     - short_solves; the report monitor's check of consecutive records in
       every run; ``est_ready`` held to 10 cycles inside an occasion in
       workload, repetitions and short_solves
