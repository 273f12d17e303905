=====================================================================
Run c1: macro clock leads set by measurement at the tree stage
=====================================================================

Run c1 is a trial of one change to the tree stage, run from run m14's
detailed placement (the same stamps and database as runs m13 and m14) in a
separate build folder, through the tree stage and global routing, on 8
threads, beside run m14's detailed routing. The change is the one in the
commit that adds this record (``flow/cts_post.tcl``, FLW-0930).

Cause
=====

The tree stage hangs each macro's clock on a tap of the register tree and
sets its lead over the registers that launch its inputs (target 100 ps for
every macro here, since each has more than 300 ps of input setup slack).
The feed is chosen from a delay model: 25 ps for each tap, repeater or
trim buffer, plus the macro buffer's delay as last measured. Where the feed
runs far, the model misses. On run m14's tree-stage database
(``4_cts.odb``, SS, placement estimates), ``u_meas_buffer.u_meas_4``:

.. code-block:: text

   clock_macro_buffer_5   BUFx12  at (148.0, 87.2)   out 491.6 ps
   clock_macro_trim_157   BUFx4   at (143.7, 134.7)  out 432.5 ps   repeater
   clock_macro_trim_156   BUFx4   at (91.9, 134.5)   out 376.4 ps   tap
   clkbuf_1_0_1_clk_regs  BUFx8   at (91.9, 134.7)   out 335.0 ps   feed net's driver

The tap and the repeater took 41 and 56 ps where the model counts 25 each,
and the macro buffer 59 ps, so the macro led its registers by 47.9 ps. The
settling rounds feed such a macro again from the measured error, but each
new feed changes the wire lengths that the error came from, and after five
rounds the leads ran from 47.9 to 143.7 ps (run m13, and run m14 at the
same stage). At global route run m13 then had 1,128 hold buffers at the
macro inputs, 390 of them at ``u_meas_4`` (about 2.8 for each of its 138
inputs) and 237 at ``u_meas_5``.

Change
======

After the settling rounds, each round measures every macro's lead again and
corrects it without moving the feed's wires: a macro more than 10 ps early
gets BUFx2 trims beside its buffer (one for each 20 ps); one more than 10 ps
late loses such trims, or, with none left, its tap takes its input from the
tree net one level higher (past balancing chains) and moves beside that
net's driver. Rounds repeat, each followed by detailed placement and new
estimates, until none changes a macro (at most five).

Result
======

The correcting rounds changed 10, 7 and 10 macros, and the fourth none.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ``func``)
     - Run m14 (as run m13)
     - Run c1
   * - Macro leads at the tree stage (ps)
     - 47.9 to 143.7
     - 92.2 to 109.7
   * - Setup after the tree stage's repair, WNS / TNS
     - -0.67 ps / -0.75 ns
     - -0.01 ps / -0.01 ns
   * - Macro clock arrivals at global route (ps)
     - 392.6 to 491.5
     - 427.5 to 453.8
   * - ``clk`` registers at global route (ps)
     - 522.0 to 571.9
     - 521.0 to 572.2
   * - ``ring_clk`` registers at global route (ps)
     - 236.0 to 266.1
     - 236.0 to 266.1
   * - Registers moved beyond 20 ps from the median shift at global route
     - 0 (median 18.4 ps)
     - 0 (median 18.9 ps)
   * - Worst clock-pin slew, pins over 60 ps (estimates)
     - 42.1 ps, 0
     - 42.1 ps, 0
   * - Port registers on ``clk`` / ``ring_clk``: worst from the mean
     - 31.1 / 21.1 ps
     - 32.1 / 21.1 ps
   * - Electrical repair at global route (10% slew margin)
     - 894 buffers in 529 nets
     - 928 buffers in 547 nets
   * - Setup after the repair at global route
     - -14.1 ps, 6 endpoints, TNS -0.071 ns
     - -15.4 ps, 9 endpoints, TNS -0.083 ns
   * - Hold endpoints before the repair at global route / hold buffers
     - 953 / 905
     - 785 / 746
   * - Hold buffers at the 1,842 macro inputs (``make macro-clock``)
     - 1,128 (390 at ``u_meas_4``, 237 at ``u_meas_5``)
     - 104 (102 at ``u_meas_2``, 2 at ``u_meas_6``)

The worst setup path is still run m9's, ``u_solver_hi.u_gram_schmidt.
g_projection[2].sum_i[28]``. The macro clock report at global route:

.. code-block:: text

   macro                                                       clock ps   regs ps  early ps   hold
   u_meas_buffer.u_meas_0.u_macro                                 450.5     579.6     129.2      0
   u_meas_buffer.u_meas_1.u_macro                                 436.4     580.1     143.7      0
   u_meas_buffer.u_meas_2.u_macro                                 442.2     552.5     110.3    102
   u_meas_buffer.u_meas_3.u_macro                                 421.6     549.0     127.4      0
   u_meas_buffer.u_meas_4.u_macro                                 436.3     558.6     122.3      0
   u_meas_buffer.u_meas_5.u_macro                                 440.1     582.4     142.3      0
   u_meas_buffer.u_meas_6.u_macro                                 452.0     577.7     125.7      2
   u_meas_buffer.u_meas_7.u_macro                                 439.3     567.4     128.0      0
   u_solver_hi.u_dictionary.g_macro\[0\].u_sram.u_macro           447.7     559.0     111.2      0
   u_solver_hi.u_dictionary.g_macro\[1\].u_sram.u_macro           457.7     559.2     101.5      0
   u_solver_hi.u_dictionary.g_macro\[2\].u_sram.u_macro           461.0     556.9      95.9      0
   u_solver_hi.u_dictionary.g_macro\[3\].u_sram.u_macro           467.4     556.8      89.4      0
   u_solver_hi.u_gram_schmidt.u_basis.u_macro                     481.4     581.8     100.4      0
   u_solver_lo.u_dictionary.g_macro\[0\].u_sram.u_macro           447.1     557.8     110.7      0
   u_solver_lo.u_dictionary.g_macro\[1\].u_sram.u_macro           437.5     557.7     120.2      0
   u_solver_lo.u_dictionary.g_macro\[2\].u_sram.u_macro           442.3     557.3     115.0      0
   u_solver_lo.u_dictionary.g_macro\[3\].u_sram.u_macro           447.1     557.2     110.1      0
   u_solver_lo.u_gram_schmidt.u_basis.u_macro                     472.7     592.9     120.2      0
   Macro clock: 104 hold buffers (each counted once) between the channel registers and the 18 macros' inputs

Every macro now has fewer hold buffers than inputs (the 256x128 memories
of the measurement buffer have 138 inputs each). ``u_meas_2`` keeps about
100 hold buffers at a lead of 110 ps in every run since run m12 (98 in run
m13). The first reading of this record, that the cause was not the lead,
was wrong; the trace below finds it in how the lead is measured.

Cause of the hold buffers at ``u_meas_2``
=========================================

Traced afterwards on run c1's global-route database, on placement
estimates (as ``make macro-clock`` reads it), with ``report_checks
-path_delay min`` to ``u_meas_2``'s and ``u_meas_3``'s ``wd_in[0]``, and
the clock arrival at every register behind each macro's inputs:

.. code-block:: text

   u_meas_2/wd_in[0], SS: launch register CLK 482.1 ps (early), macro clk 442.2 ps (late), slack 96.0 ps
   u_meas_2/wd_in[0], FF: launch register CLK 309.1 ps (early), macro clk 273.3 ps (late), slack 36.1 ps
                          with one hold buffer (13.4 ps) in the path
   u_meas_3/wd_in[0], FF: launch register CLK 306.8 ps (early), macro clk 254.8 ps (late), slack 60.6 ps
                          with no hold buffer
   u_meas_2: late arrival at the input registers 540 to 579 ps (137 pins), macro clk 442.2 ps

The lead that the tree stage sets and the report prints is the registers'
late arrival less the macro's late arrival. A hold check launches on the
early arrival: the constraints' derates (0.95 early, 1.05 late) and a clock
path that parts from the registers' at the clock port (the macro's feed
runs from its own root buffers, so the pessimism removal gives back almost
nothing) take about a tenth of each path's latency from the lead. At
``u_meas_2`` the 110 ps lead leaves 40 ps at SS and 23 ps at FF before the
hold buffer, below the repair's margin with the fast corner's hold time of
50 ps and 8 ps of uncertainty; at ``u_meas_3`` (lead 127 ps) 60 ps stays at
FF. The measurement buffer's write data reach the macro through one
inverter, so no data delay makes up for it. Among the measurement buffer's
macros, those at 125.7 ps (``u_meas_6``, 2 buffers) and above need none.
The target of 100 ps therefore falls short for these macros by about 25 ps;
a correction that measures the lead as the hold check does (early
registers against the late macro clock) would set it. Not tried in a run.

What was not done
=================

Run c1 stops at global routing: it has no detailed route, no ECO and no
sign-off, and its setup is 1.3 ps worse than run m14's at global route
(three more endpoints). Its global-route stage took longer than run m14's
(repair 32 minutes against 22) because it ran beside run m14's detailed
routing on 14 threads.

The change was in the flow from the commit that adds this record
(``3d74c07``) until it was taken out again, with the tree stage's script
restored byte for byte to that of commit ``a56d3d5``. The frozen block is
run m14's database, built by the flow of ``a56d3d5``, and the kit-update
ECO starts from the database that ``make`` rebuilds from the frozen
scripts: with the change in, ``make`` would build a tree that no run has
routed, and the stamps of run m14's build would no longer match. The
change can be taken up again from commit ``3d74c07`` with a run routed in
full.
