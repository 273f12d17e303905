===================================================================
Runs m7 and m8: clock gates split at macros, feeds off the chains
===================================================================

Run m5's sign-off left two clock misses open: clock-pin slew of 85.8 ps at
TT (60 ps allowed, 44 pins) and ``u_ingress.beat_valid`` clocked 55.4 ps
after the mean of the 190 port registers on ``clk`` at SS (50 ps allowed).
We traced both on run m5's routed database with sign-off's parasitics, and
the new clock-pin report (``make clock-pins``, ``flow/report_clock_pins.tcl``)
reads the same figures there: 93.2 ps at SS on the same pin (85.8 ps at TT)
and 55.3 ps at ``beat_valid``, 4 registers over.

Run m7 is the flow of commit ``9517d29`` (run m6's synthesis and RTL, the
SLVT sequential cells barred, balancing again after the macro feeds) from an
empty build folder to global routing. Run m8 is commit ``5156843`` on run
m7's placement (the stage hashes up to placement are the same) from the
clock tree to global routing. Both ran on 8 threads. Neither was routed in
detail nor signed off.

Causes
======

Clock-pin slew. All 44 pins over the limit sit on four leaf nets of the
ingress's ring "high" clock gates. The worst, a BUFx8 with 14 registers,
routed 95 um, mostly on M4, and its output slew was 29.6 ps, so the wire
made the slew, not the driver. Its registers stood east of the macro pair
``u_meas_3``/``u_meas_4`` (x 151 to 162 um) and every level-3 buffer of that
gate west of it (x 112 to 115 um). The gate step groups a gate's registers by
distance (20 um links), and the registers in the row just above the macros
linked the channels on both sides into one group of 69, so the tree builder
ran leaf nets across 33 um of macro. It is run m4's failure, which the gate
copies were meant to prevent.

Port skew. ``beat_valid``'s clock passed ``clock_balance_buffer_293``, a BUFx2
inside a balancing chain, whose net also fed the trim buffers of two
measurement macros 55 um away. That stage took 58 ps where an unloaded chain
buffer takes about 25. Three chain nets were shared in this way, and the 690
registers below two of them were the latest on ``clk`` (up to 578 ps, mean
517 ps). The macro feed climbs the tree one net at a time from the nearest
leaf and stopped on a chain's inner net, and the feeds come after the
balancing, so nothing corrected the extra delay.

Fix
===

Commit ``5156843``:

* ``flow/clock_gates.tcl`` splits every sink group that has registers beside a
  macro (or abutting macro pair) on two opposite sides at the macro's middle
  line. Run m8 made 61 gate copies (run m7: 48).
* ``flow/cts_post.tcl`` accepts a macro feed only on a tree net, never on a
  ``clock_balance_net_*``; the feed climbs to the net above the chain and the
  trims make up the lead.

Results at global route
=======================

Slew and port skew below are the clock-pin report on the global route
database with placement estimates (SS). On run m5 the same report read 77.8
ps and 34.2 ps from estimates against 93.2 ps and 55.3 ps on the routed
parasitics, so these two figures show the direction, not the sign-off value.

.. list-table::
   :header-rows: 1

   * - Global route (SS, ``func``)
     - Run m5
     - Run m7
     - Run m8
   * - Setup before / after the repair
     - -133.7 / -4.7 ps
     - -112.4 / +0.05 ps
     - -106.0 / +0.06 ps
   * - Hold after the repair (15 ps margin)
     - met
     - met
     - met
   * - ``clk`` registers, tree stage (ps)
     - 528.1 to 622.7
     - 541.8 to 609.2
     - 529.5 to 585.5
   * - ``clk`` registers, global route (ps)
     - 546.8 to 646.1
     - 553.5 to 632.6
     - 542.7 to 603.0
   * - Shift at global route: median, spread around it
     - 18.8, 21.1 ps
     - 17.8, 11.6 ps
     - 17.2, 11.0 ps
   * - Worst clock-pin slew, pins over 60 ps (estimates)
     - 77.8 ps, 78 (final database)
     - 74.7 ps, 25
     - 42.3 ps, 0
   * - Port registers on ``clk``: worst from the mean (estimates)
     - 34.2 ps (final database)
     - 44.4 ps
     - 38.2 ps
   * - Chain nets that also feed a macro
     - 3
     - 6
     - 0
   * - Hold cells in the database
     - 10,221
     - 10,530
     - 9,571
   * - Hold buffers at the 1,842 macro inputs (``make macro-clock``)
     - 2,224
     - 2,102
     - 1,244
   * - Overflow, wirelength
     - 0, 1,290,110 um
     - 0, 1,281,178 um
     - 0, 1,277,665 um

Run m8's worst estimated slew moved from the ring and dictionary gates to a
register of ``u_squint`` (42.3 ps). The macro leads at global route were 26
to 127 ps (run m7: 22 to 130 ps), and 1,244 hold buffers make 0.68 for each
macro input.

Sign-off's ``rtl`` check (signoff 1.6d) on run m7's global route netlist,
with the port-name step of the final stage applied in a scratch copy, found
84 of 25,074 registers: the correlator lanes' constant ``sum_{i,q}[31:25]``
without a partner and the ``corr_{i,q}[31:25]`` behind them, nothing else.
``equiv`` passed on the same netlist. The same check on run m6's tree-stage
database without that step found 854 registers and 266 macro inputs that
differ, all behind the 12 internal nets named like ``scan_out`` bits, which
the netlist writer joins to the ports.

Open
====

* The balancing after the macro feeds doubled the chain buffers (run m8: 814
  before the feeds, 1,671 after) and moved the earliest ``clk`` registers
  from 511 to 556 ps: a feed still loads the tree net it hangs on, and the
  rebalancing delays every other branch to match. The feeds need a tap that
  no register branch shares (run m9, record: Runs m9 and m10: macro clock
  taps, and margins at global route).
* Clock-pin slew and port skew are estimates here. Neither run was routed in
  detail, so the sign-off figures of ``clocks`` still come from run m5.
* The tree stage's hold repair of run m8 stopped at -10.5 ps against its 15
  ps margin on ``u_solver_hi.u_correlator.g_lane[1].u_lane.corr_q[26]`` SI
  (RSZ-0064); the repair after global routing met the margin.
