=====================================================================
Run c2: macro clock leads read as the hold check reads them
=====================================================================

Run c2 is a trial of the tree stage of commit ``16290f4``, run from run m14's
detailed placement (its stamps and database, the RTL and flow of ``a56d3d5``)
in a build folder of its own, through the tree stage and global routing on
8 threads. It takes up run c1's correction of each macro's clock lead by
measurement, and adds the cause that run c1 traced at ``u_meas_2``: the lead
was measured from the registers' late arrival, while a hold check launches on
their early one, and the derates on clock paths that part at the clock port
took about 70 ps of a 110 ps lead there.

Change
======

After the feed rounds, up to five rounds measure every macro. A macro whose
inputs have less than 30 ps of hold slack at either corner, on placement
estimates before hold repair, gets the lead that brings them there (1.6 ps of
lead at SS for each picosecond at FF), up to 160 ps and within its input setup
slack less 40 ps; any other macro keeps its target from the input setup slack,
at most 100 ps, as before. Trims beside the macro's buffer, or its tap moved one
tree level up, correct the lead without moving the feed's wires.

Result
======

The correcting rounds changed 15, 14, 5, 4 and 5 macros, so the fifth round
still corrected some; at the end the leads (late against late) were 92 to
124 ps, and the inputs' worst hold slack 17 to 40 ps.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ``func`` unless named)
     - Run m14
     - Run c1
     - Run c2
   * - Setup after the tree stage's repair, WNS / TNS
     - -0.67 ps / -0.75 ns
     - -0.01 ps / -0.01 ns
     - -0.83 ps / -1.19 ns
   * - Worst hold after the tree stage (15 ps margin)
     - +3.05 ps
     -
     - +10.90 ps
   * - Electrical repair at global route (10% slew margin)
     - 894 buffers in 529 nets
     - 928 buffers in 547 nets
     - 893 buffers in 533 nets
   * - Setup after the repair at global route
     - -14.1 ps, 6 endpoints, TNS -0.071 ns
     - -15.4 ps, 9 endpoints, TNS -0.083 ns
     - -14.9 ps, 8 endpoints, TNS -0.079 ns
   * - Hold buffers at global route
     - 905
     - 746
     - 755
   * - ``clk`` registers at global route
     - 522.0 to 571.9 ps (49.9)
     - 521.0 to 572.2 ps
     - 522.2 to 568.4 ps (46.2)
   * - ``ring_clk`` registers at global route
     - 236.0 to 266.1 ps
     - 236.0 to 266.1 ps
     - 236.0 to 266.1 ps
   * - Register arrivals, global route against the tree stage
     - median shift 18.4 ps, 0 beyond 20 ps from it
     - median 18.9 ps, 0 beyond 20 ps
     - median 17.4 ps, 0 beyond 20 ps
   * - Worst clock-pin slew, pins over 60 ps (``make clock-pins``, estimates)
     - 42.1 ps, 0
     - 42.1 ps, 0
     - 42.1 ps, 0
   * - Port registers on ``clk`` / ``ring_clk``: worst from the mean
     - 31.1 / 21.1 ps
     - 32.1 / 21.1 ps
     - 31.8 / 21.1 ps
   * - Hold buffers at the 1,842 macro inputs (``make macro-clock``)
     - 1,128 (390 at ``u_meas_4``, 237 at ``u_meas_5``, 143 at ``u_meas_6``)
     - 104 (102 at ``u_meas_2``)
     - 0 at every macro

The macro clock report at global route (``make macro-clock`` on run c2's
global-route database):

.. code-block:: text

   macro                                                       clock ps   regs ps  early ps   hold
   u_meas_buffer.u_meas_0.u_macro                                 451.5     581.4     129.8      0
   u_meas_buffer.u_meas_1.u_macro                                 438.2     581.8     143.6      0
   u_meas_buffer.u_meas_2.u_macro                                 412.4     554.2     141.8      0
   u_meas_buffer.u_meas_3.u_macro                                 423.5     550.9     127.4      0
   u_meas_buffer.u_meas_4.u_macro                                 426.2     560.3     134.1      0
   u_meas_buffer.u_meas_5.u_macro                                 423.3     584.2     160.9      0
   u_meas_buffer.u_meas_6.u_macro                                 437.7     579.5     141.7      0
   u_meas_buffer.u_meas_7.u_macro                                 424.5     569.1     144.7      0
   u_solver_hi.u_dictionary.g_macro\[0\].u_sram.u_macro           449.1     561.0     111.9      0
   u_solver_hi.u_dictionary.g_macro\[1\].u_sram.u_macro           459.0     561.2     102.2      0
   u_solver_hi.u_dictionary.g_macro\[2\].u_sram.u_macro           458.6     558.9     100.3      0
   u_solver_hi.u_dictionary.g_macro\[3\].u_sram.u_macro           469.3     558.8      89.5      0
   u_solver_hi.u_gram_schmidt.u_basis.u_macro                     496.0     583.6      87.6      0
   u_solver_lo.u_dictionary.g_macro\[0\].u_sram.u_macro           448.4     559.7     111.4      0
   u_solver_lo.u_dictionary.g_macro\[1\].u_sram.u_macro           438.8     559.7     120.9      0
   u_solver_lo.u_dictionary.g_macro\[2\].u_sram.u_macro           440.8     559.3     118.5      0
   u_solver_lo.u_dictionary.g_macro\[3\].u_sram.u_macro           449.1     559.2     110.0      0
   u_solver_lo.u_gram_schmidt.u_basis.u_macro                     469.5     594.6     125.2      0
   Macro clock: 0 hold buffers (each counted once) between the channel registers and the 18 macros' inputs

The worst setup path at global route is run m9's Gram-Schmidt projection path
again (``u_solver_hi.u_gram_schmidt.g_projection[2]``), and the repair left it
0.8 ps further from closing than run m14's (two more endpoints), within the
spread of the three runs. The clock figures are no worse than run m14's, so the
correction is in the flow of run m15.

What was not done
=================

Run c2 stops at global routing: it has no detailed route, ECO or sign-off. The
tree stage took 25 minutes (run m14: 18), since the correcting rounds each
legalise and estimate again, and its global route 35 minutes. It ran beside
run m15's synthesis and placement.
