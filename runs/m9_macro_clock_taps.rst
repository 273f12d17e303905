=============================================================
Runs m9 and m10: macro clock taps, and margins at global route
=============================================================

In run m8 the macro feeds still hung on tree nets. Each feed's wire to its
macro slowed the register branches on that net by up to 50 ps, so the
balancing after the feeds delayed every other branch to match: the chain
buffers grew from 814 to 1,671 and the earliest ``clk`` registers moved from
511 to 556 ps. The feeds also never settled, since each round's trims were
counted at 25 ps and the wire to the macro was not counted at all.

Runs m9 and m10 start from run m7's placement, on 8 threads, and stop at
global routing. Neither was routed in detail nor signed off.

Fix
===

Run m9 (``flow/cts_post.tcl``):

* The first trim of every feed is a tap, a BUFx4 placed beside the driver
  of the feed net. The feed net then sees one input pin a few microns away,
  and the long wire to the macro hangs on the tap.
* Each settling round takes, as the macro buffer's delay, what the last
  feed measured beyond its trims (clock pin arrival less the feed net's
  arrival less 25 ps a trim), so the wire is counted in the next feed.

A first try with the tap alone left the leads at -12 to 107 ps at the tree
stage, since every round counted the tap's wire as nothing; it was stopped
there. With the correction the later rounds still fed 7 and 8 macros again,
so the feeds settle better but not fully.

Results at global route
=======================

Slew and port skew are the clock-pin report on placement estimates (SS).

.. list-table::
   :header-rows: 1

   * - Global route (SS, ``func``)
     - Run m8
     - Run m9
   * - Chain buffers after the feeds (before them)
     - 1,671 (814)
     - 814 (814)
   * - Feed rounds, macros fed again
     - 18, 11, 12, then 13, 10
     - 18, 15, 12, then 7, 8
   * - Macro leads at the tree stage (target 100 ps)
     - 32 to 119 ps
     - 54 to 130 ps
   * - ``clk`` registers, tree stage (ps)
     - 529.5 to 585.5 (56.0)
     - 511.4 to 546.3 (34.8)
   * - ``clk`` registers, global route (ps)
     - 542.7 to 603.0 (60.3)
     - 521.3 to 568.2 (46.9)
   * - Shift at global route: median, spread around it
     - 17.2, 11.0 ps
     - 18.6, 12.6 ps
   * - Worst clock-pin slew, pins over 60 ps (estimates)
     - 42.3 ps, 0
     - 42.1 ps, 0
   * - Port registers on ``clk``: worst from the mean (estimates)
     - 38.2 ps
     - 31.6 ps
   * - Setup before / after the repair
     - -106.0 / +0.06 ps
     - -88.8 / -12.0 ps (6 endpoints)
   * - Hold buffers of the repair at global route
     - 306
     - 821
   * - Hold cells in the database
     - 9,571
     - 8,774
   * - Hold buffers at the 1,842 macro inputs
     - 1,244
     - 1,099
   * - Instances
     - 158,633
     - 157,036

The tap removed the rebalancing and took 35 ps off the ``clk`` insertion.
Setup after the repair at global route got worse, on
``u_solver_hi.u_gram_schmidt.g_projection[2].sum_i[28]``, and the repair's
hold pass took 821 buffers, most of them while it stood at 11.4 ps against
its 15 ps margin on ``u_solver_lo.u_gram_schmidt.g_operand[0]``'s
multiplier registers.

Run m10: margins for the repair at global route
===============================================

Run m10 is run m9's tree with a margin for the repair after global routing,
set in a script before that stage: 20% on slew (aiming at 256 ps for the
320 ps limit) and 15 ps on setup. On run m5, routing had moved setup from
-4.7 to -11.4 ps and left 465 pins over the slew limit, and the timing ECO
that mends them costs a whole detailed routing.

.. list-table::
   :header-rows: 1

   * - Repair at global route (SS)
     - Run m9
     - Run m10
   * - Electrical repair
     - 417 buffers in 222 nets
     - 1,073 buffers in 603 nets (1,042 pins), 17.5 minutes
   * - Setup after the repair
     - -12.0 ps, 6 endpoints
     - -11.5 ps (RSZ-0062, 16 endpoints inside the margin)
   * - Hold pass
     - 821 buffers, stuck at 11.4 ps
     - stuck at 6.0 ps on ``u_solver_lo.u_correlator.g_lane[2].u_lane.corr_i[5]``,
       adding a buffer an iteration; stopped by hand after 560

The setup margin did not move the worst path, which the repair cannot mend
by sizing, and the slew margin took 2.6 times the buffers for pins that the
timing ECO on run m5 mended with 104 buffers and 8 resized cells. The
margins were not kept.

Open
====

* Setup on ``u_solver_hi.u_gram_schmidt.g_projection[2].sum_i[28]`` is 12 ps
  short at global route in runs m9 and m10, while run m8 met it. It was not
  traced; the tap changed the clock arrivals on both sides of that path.
* In both runs the hold pass of the repair stalled below its 15 ps margin on
  one endpoint and kept adding buffers that changed nothing.
* Neither run was routed, so the clock and macro figures are global-route
  estimates.
