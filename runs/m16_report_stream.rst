===========================================================
Run m16: the frozen block rebuilt after the report repair
===========================================================

Run m16 is ``make signoff`` of commit ``aeb75ce``, started at 2026-12-28
21:53 UTC from an empty build folder, on 8 threads, with detailed routing and
the final stage's rounds on 14. It rebuilds the frozen block from the
repaired RTL inside the frozen outline, with the frozen macros, pins and
power grid. Against run m15 three inputs changed:

- The squint stage keeps each path's angle and offers the pair's eight
  records on consecutive cycles (commit ``d378327``). The reason is the
  bench's short_solves run: with every problem stopped at its first check
  and a second occasion sent back to back, a pair packet held the report
  stream for about 250 cycles, ``est_ready`` fell for up to 218 cycles in
  every symbol, and the second occasion took 8,547 cycles to enter instead
  of 2,048.
- The ring ports' budget in ``shift`` is 30% of the 10 ns period, as for
  every other port, where it was 3.6 ns in both modes.
- The ECO rounds repair slew with 25% to spare instead of 10%, since the kit
  ECO's first round on run m15 left two pins over the limit once the whole
  block was routed again.

Bench and RTL
=============

``signoff run --only bench,coverage,mutants`` on the repaired RTL with the
new bench: 15 of 15 bench items, 99.4% of lines and 97.4% of branches,
30 of 30 mutants in the all draw and 19 of 20 in the control draw (the
survivor is mutant 99, which the specification already records as
equivalent). The workload now takes 387,183 cycles an occasion and leaves
37,658 beyond the sweeps (387,174 and 37,649 before); the pair interval stays
6,045 cycles. The old squint stage fails short_solves and workload under the
new bench.

The stress cases of the report path were run outside the bench, with port
monitors bound into the design, at 6, 8 and 10 lanes (``LANES`` set in a
copy of the package). Under a steady stream of power and error packets an
occasion grows by at most 6 cycles and the pair interval moves by at most
5 cycles either way; nothing accumulates.

.. code-block:: text

   lanes   workload occasion   beyond sweeps   pair    with 1-symbol error stream
   6       387,183             37,658          6,045   387,183
   8       297,583             35,439          4,645   297,589
   10      248,431             38,716          3,877   248,431

A second draw of mutants (``--seed 2``) caught 23 of 30 in the all draw
and 19 of 20 in the control draw. None of its survivors is in the squint
stage's changed code or the report unit; they lie in the solver, the
asynchronous FIFOs, the measurement buffer, the reset synchronizer and the
correlator, and one in the squint stage's select gate. The ring model
now fails an answer to a packet sampled at the first three ``ring_clk``
edges after the ring reset's release, and ``ring_reset`` sends reads at
edges 1 to 4 after one more reset (commit ``fe5df51``). That kills mutant 16
(the ring reset synchronizer's first stage never reset). The draw then
catches 24 of 30 (at least 85% is asked) and 19 of 20; the default draw
still passes (30 of 30, 19 of 20). Of the survivors, as read from the RTL
and not proven: 7 (an invalid path's metric), 13 (the squint select gate
clocked on the falling edge) and 104 (the correlator's busy term, which the
solver never meets) change no port in zero-delay simulation; 8 changes only
READ_DATA before the newest answer, which the interface leaves undefined; 12
needs a pair 0 whose bands finish at different times, which no case has;
for 19 (the response FIFO's full flag) a 32-read burst did not kill it, and
whether that FIFO ever fills was not checked; 21 is probably equivalent.

Two of them then got tests. Mutant 12 starts the measurement buffer's record of
finished solver bands (``done_seen``) at 2'b10 in place of 0 when a solve
begins, so pair 0 is taken once its lower band is done. The special case's UE 0 now holds three stored atoms in subband 16
(written by the case generator, with UE 0's phases from a generator of their
own, so every other case came out byte-identical), and the reference model
stops pair 0's lower band at its first pick and its upper band at its fourth
sweep with three paths. On a copy of the RTL with the mutant made by hand,
special fails on pair 1's records. Mutant 19 turns the answer FIFO's full
flag into a compare against a constant, so that it is missed while the
synchronized read pointer lies in half of its range; after the first miss the
FIFO holds 9 entries and full is never seen again. The node takes an answer
at most every other ring cycle, so READ_ADDR writes in every ring slot fill
the FIFO. midsolve now ends with 64 such writes and fails unless some get
BUSY (18 of 64 on the RTL), only the newest acknowledged read is shown and a
later core read is answered; the mutant copy got 3 BUSY answers, lost the
newest read's answer and left the next core read unanswered.

``signoff run --only design,bench,coverage,mutants`` with the new tests, in a
separate checkout of the same commit with the changes applied:

.. code-block:: text

   draw        all        control   bench      lines    branches
   default     30 of 30   19 of 20  15 of 15   99.44%   97.70%
   --seed 2    26 of 30   19 of 20  15 of 15   99.44%   97.70%

The second draw's survivors are 7, 8, 13, 21 (all) and 104 (control), read
as above and not proven. The bench took 31.0 s in the default run and 42.7 s
in the second-draw run on the loaded machine (the runs before the change took
46.2 and 75.2 s under the same load); run back to back on one core, the old
and new bench took 32.8 and 32.4 s.

Stages to detailed routing
==========================

Synthesis mapped 134,745 cells (run m15: 135,650). Figures at SS in the
functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run m15
     - Run m16
   * - Setup after the tree stage's repair
     - no failing endpoint
     - -15.9 ps, 17 endpoints
   * - Removal in ``shift`` at the tree stage (SS / FF)
     - +41.0 / +20.7 ps after 8 delay buffers
     - +46.3 / +19.8 ps after 9 delay buffers
   * - Electrical repair at global route (25% margin)
     - 1,271 buffers in 672 nets, 742 cells resized
     - 1,228 buffers in 641 nets, 774 cells resized
   * - Setup after the repair at global route
     - +18.0 ps
     - -20.9 ps, 52 endpoints
   * - Hold buffers at global route
     - 309
     - 835
   * - Global route overflow
     - 0
     - 0
   * - Global route stage
     - 34 min 22 s
     - 55 min (setup repair 26 min)

Detailed routing
================

Detailed routing started at 23:42 UTC on 14 threads and took 1 h 58 min at a
peak of 46.2 GB. It stopped at the flow's last iteration (6) with two
violations, both at (137.2, 162.6) um near the squint stage's ratio table:
a short on M2 between two of its clock-gate leaf nets, and a spacing on M3
between ``threshold[5]`` and ``VSS``.

.. code-block:: text

   iteration    0       1      2      3    4    5   6
   violations   45,623  5,574  3,582  125  13   3   2
   minutes      30      39     24     14   6    4   1

On extracted parasitics the routed database read setup -0.1 ps at SS on one
endpoint, hold -0.8 ps at SS (6 endpoints) and -1.6 ps at FF (one), removal
+35.0 ps at SS and +9.6 ps at FF in ``shift``, and no pin over a limit
(run m15: setup +0.3 ps, one hold miss of 2.3 ps).

Final stage
===========

The final stage's first round started at 01:52 UTC. Since setup and hold
failed, every repair ran with its margins:

.. code-block:: text

   repair_design (25% slew)   139 buffers in 108 nets, 15 resized   setup -0.1 ps, hold -12.7 ps
   setup (20 ps margin)       9 buffers, 15 resized, 18 pin swaps  setup -17.3 ps, 8 endpoints
   repair_design again        4 buffers
   hold                       32 buffers                           hold +6.4 ps SS, +5.2 ps FF
   in all                     207 of 149,809 cells changed (0.14%)

The setup repair made setup worse on its own estimates. Its table reached
+8.5 ps at move 23 and then fell to -34.4 ps and -73.5 ps while it chased
the 20 ps margin with pin swaps; the state that it kept reads -17.3 ps.
In the round the changed nets are estimated from their Steiner trees and
every other net keeps its extracted parasitics, so a net that a move
touched and a later move put back may keep its estimate. The round then
removed every signal wire and began to route the whole block again. That
routing takes about two hours and could not end within the session, so it
was stopped at 02:03 UTC, and the final database was not written.

Two probes then ran the round's first steps on the same database, each in a
session of its own on 7 threads, with the setup repair changed:

.. code-block:: text

   setup repair                  setup at SS after it   same, every net estimated
   20 ps margin (the round)      -17.3 ps, 8 endpoints
   20 ps margin, no pin swaps    +5.7 ps                -12.1 ps, 4 endpoints
   no margin                     +2.6 ps                -14.1 ps, 4 endpoints

The probes point at the pin swaps, so the rounds' setup repair now runs
without them (``-skip_pin_swap``, in the final stage and the kit ECO).
The figures with every net estimated show how far the Steiner estimates lie
from the extracted wires, not the routed outcome.

The final stage's first round with ``-skip_pin_swap`` was then run as a trial
on the same database, stopped after global routing of the changed nets
(``AOA_ECO_STOP=global_route``, 8 threads, 16 min): setup +5.7 ps at SS,
hold +6.4 ps at SS and +5.2 ps at FF, 200 cells changed (0.13%), 397 nets to
route, no global-route overflow. The round's own routing of the whole block
was not run.

Final stage, second start
=========================

``make signoff`` at ``a2fa596`` started at 2026-12-29 03:48 UTC in the same
build folder. Its stamps kept every stage to detailed routing, and the final
stage ran again from the routed database, since its inputs had changed
(``-skip_pin_swap``, commit ``fef914d``). At 05:19 UTC the make's recipe
shell was stopped with the final stage's make left running, and a new
``make signoff KIT_ECO_BESIDE=1`` (commit ``779323d``) was set to start
when the final stage ended, so that the kit ECO could start beside the
frozen sign-off.

Round 1 found 1 setup and 7 hold misses and no electrical one, and ran every
repair with its margins, as in the trial:

.. code-block:: text

   repair_design (25% slew)   139 buffers, 15 resized
   setup (20 ps margin)       5 buffers, 5 resized       (no pin swaps)
   repair_design again        4 buffers
   hold                       32 buffers                  estimated: setup +5.7 ps, hold +5.2 ps FF
   in all                     200 of 149,809 cells changed (0.13%), 397 nets

It then routed the whole block again: global routing in 1 min (total
1,289,448 um, no overflow), detailed routing on 14 threads in about 2 h
20 min at a peak of 46.5 GB, to no violation at iteration 8. The round took
162 minutes.

.. code-block:: text

   iteration    0       1      2      3    4    5   6   7   8
   violations   43,191  5,898  3,794  108  17   2   1   1   0
   minutes      37      43     27     16   6    5   2   2

On extracted parasitics the routed round read:

.. code-block:: text

   func SS:   setup -24.2 ps (6 endpoints, -95 ps in all)    hold +14.8 ps
   func FF:   setup +216.2 ps                                  hold -10.5 ps (20 endpoints, -74 ps)
   shift:     removal +43.1 ps at SS, +13.5 ps at FF
   electrical: 45 pins over the 320 ps slew limit, the worst 521.9 ps (_161833_/B1)

The routed database before the round had setup -0.1 ps, hold -1.6 ps and no
pin over a limit. The worst slew misses are on nets that the round did not
change: most are driven by the QN pin of a measurement-buffer scan flop
(SDFHx1 or SDFHx2) with four loads. Their pins did not move, but the new
routing took about twice the wire and twice the vias (read from the two
databases' wires):

.. code-block:: text

   net        driver                                   pins' box (um)   wire before   wire after (um)
   _021598_   u_meas_buffer.g_channel[6].word[118] QN  90.2 x 18.2      122.5         216.5
   _021861_   u_meas_buffer.g_channel[7].word[116] QN  102.7 x 9.3      125.8         258.1
   _020626_   u_meas_buffer.g_channel[2].word[46] QN   55.0 x 2.8       59.6          133.4
   _082811_   _132415_ (NOR2x1)                        40.7 x 0.7       48.5          121.1
   _021893_   u_meas_buffer.g_channel[7].word[84] QN   104.6 x 0.9      106.4         174.6
   _005730_   u_ingress.new_word[3] QN                 43.1 x 3.6       84.5          119.4

The block's total routed wire hardly changed (1,023,651 um before,
1,027,880 um after), so the new routing moved detours from some nets to
others. A round repairs the nets that fail on its parasitics and then routes
every net again, so the next routing can undo what the last one reached:
run m15's round 1 changed 16 cells and converged, this one changed 200 and
did not. The ECO's global routing also runs in a session without the
constraints, so it finds no clock net (the flow's global route found 4,515)
and has no timing. The clock nets' routed wire stayed at about 86,900 um
(86,888 before, 86,303 after), but their vias rose from 121,460 to 139,318,
and single leaves changed by up to half (``clknet_leaf_83_clk`` 74.3 to
112.0 um); how much of the hold misses at FF this explains was not measured.

Round 2 started at 06:31 UTC on round 1's routed database. It buffered the 45
slow pins (92 buffers, 33 resized), repaired setup and hold (169 cells
changed in all, 395 nets; estimated setup +3.4 ps at SS, hold +5.0 ps at FF,
no electrical miss) and began to route the whole block again; detailed
routing started at about 06:50 UTC.

Its detailed routing took 1 h 49 min on 14 threads and left no violation at
iteration 5 (43,369, 5,842, 3,909, 113, 2, 0); the round took 127 minutes.
On extracted parasitics it read every check met:

.. code-block:: text

   func SS:   setup +5.3 ps      hold +15.6 ps
   func FF:   setup +218.9 ps    hold +1.8 ps
   shift:     removal +44.7 ps at SS, +14.1 ps at FF
   electrical: 0 pins over a limit

Round 3 read the same figures, changed nothing and kept the routing
(FLW-1058), and the final stage wrote the final database and GDS.
The final stage thus ran two rounds that routed the whole block (162 and 127
minutes) where run m15's needed one.

Sign-off of the final database
==============================

``make signoff-frozen`` ran from 08:47 to 09:29 UTC (commit ``49e3609``)
beside ``make views``. The project's own checks of the final database
passed (final check: SLVT 6.1% of 150,121 logic and clock cells, no SLVT
sequential cell; floorplan check of the final database: 0 failures;
four-state and scan-shift gate simulations). ``signoff run`` passed 24
checks and failed routing, drc, slack and electrical only on their pending
rows, which nothing failed under any more: the rows had been written for
round 1's routed database. Its figures:

.. code-block:: text

   setup      +5.3 ps func SS (u_solver_hi Gram-Schmidt projection sum)
   hold       +3.3 ps FF (correlator lane to dictionary scan input)
   removal    +15.9 ps shift FF (ring_rst_n to the ring reset synchronizer)
   power      105.94 mW (workload, TT), 86.93 mW of it the macros' stated power
   IR drop    1.107% VSS, 0.961% VDD (static)
   clocks     skew 56.0 ps, slew 32.8 ps, port skew 13.3 ps
   area       23,783 um2 of cells, wire 1,017,615 um
   size       126,296 cells of the 270,000 planned

The four rows were then removed from the pending list (commit ``ae893d3``),
and ``make signoff KIT_ECO_BESIDE=1`` at that commit started at 15:30 UTC in
the same build folder. Its stamps kept the final database, and its
``signoff run --record`` of the final database, beside the kit ECO, gave:

.. code-block:: text

   SIGNOFF PASS dursley_aoa: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

with the figures above unchanged (75 minutes, slowed by the kit ECO's
detailed routing beside it and 15 GB of swap in use).

Kit-update ECO
==============

The kit ECO started in the same ``make signoff`` at 15:30 UTC (commit
``ae893d3``, ``KIT_ECO_BESIDE=1``, 12 threads), beside the frozen sign-off
and views. On the kit's parasitics the final database read setup -0.1 ps at
SS (one endpoint), hold +1.1 ps at FF and two pins over the slew limit (324
ps), and it holds none of the kit's 93 banned cells, so no cell was swapped.
Round 1 repaired with its margins (198 cells added, 24 resized, 6 moved; 222
of 150,121, 0.15%; estimated setup -1.2 ps at SS on two endpoints, hold +5.1
ps, no electrical miss) and routed the whole block again in 177 minutes, to
no violation at iteration 7, at a peak of 44.1 GB:

.. code-block:: text

   iteration    0       1      2      3    4   5  6  7
   violations   42,998  5,797  3,605  112  10  1  1  0
   minutes      53      47     31     17   7   3  2  6

Round 2 read round 1's routed database on the kit's parasitics:

.. code-block:: text

   func SS:   setup +0.3 ps     hold +6.0 ps
   func FF:   setup +215.1 ps   hold -2.2 ps (3 endpoints)
   shift:     removal +45.9 ps at SS, +15.3 ps at FF
   electrical: 38 pins over the 320 ps slew limit, the worst 409.8 ps (_161966_/C)

Fifteen of them are loads of one net, ``net14745``, which the flow's
repeater ``wire14757`` (BUFx16f) drives to 15 cells about 45 um west and 20 um south
of it; the net and its repeaters are as in the routed database.
Its extracted wire grew in round 1's routing from 19.1 fF and 3.08 kOhm (the
final database on the kit's rules) to 28.2 fF and 6.55 kOhm, with 116
resistor segments in place of 63, and its loads went to 384 to 392 ps. The
round's electrical repair (97 buffers, 19 resized) left exactly those 15
pins over the limit, presumably because the repair estimates the net
from its Steiner tree (which was not checked), and went on to setup and hold (140 cells changed in all, 313 nets;
estimated setup -1.1 ps at SS, hold +5.2 ps), then routed the whole block
again. As on the final stage's round 1, a whole-block route lengthens nets
that the round did not change.

Two probes then ran global routing alone on round 2's block with every
signal wire removed, one in a session without Liberty and constraints as
the ECO's routing session runs, one with both: the first found no clock net,
the second 4,515, but the two came within 0.1% in total wire (1,283,231 and
1,282,383 um), both gave ``net14745`` 115.1 um, and on global-routing
parasitics its loads read 107 to 122 ps in both. Timing in the routing
session does not explain the longer wires. The probes ran on round 2's block,
not round 1's.

Read from the databases' wires, ``net14745`` (made by the flow's repair at
global routing) took 100.4 um with 69 vias in the final database, 69 um of
it on M5 and M6, and 149.0 um with 128 vias after round 1, 127 um of it on
M2 and M3. The block as a whole kept its share of each layer (M5 and M6
together: 164,833 um in the flow's routed database, 173,815 um in the final
database, 175,557 um after the kit ECO's round 1), so a new routing moves
single nets between layers rather than all of them down, and a net that met
the slew limit on upper layers can miss it on M2 and M3. Whether global or
detailed routing moved this net was not read.

Round 2's detailed routing started at about 19:10 UTC (iteration 0:
43,400 violations) and was in its second iteration at 20:10 UTC, when the
session's work was landed and the run was left to end with the session, so no database of the kit ECO of the
current RTL has been written and none is signed off.

What was not done
=================

The kit-update ECO's rounds 2 and later and the
ECO's sign-off were not reached. The layout picture ``m16_layout.png``
shows the routed database before the final stage, and
``m16_final_layout.png`` the final database; both match run m15's
placement by unit. The tree stage's removal repair still
estimates clock wires at the platform's resistance (the record of run m15).
