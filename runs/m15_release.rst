=====================================================================
Run m15: release 1.1, one make signoff from an empty build folder
=====================================================================

Run m15 is ``make signoff`` of commit ``3ea9b18``, started once at
2026-12-27 21:40 UTC from an empty build folder in the project's checkout, on
8 threads, with detailed routing and the final stage's rounds on 14. It
builds the frozen block, its final stage, the kit-update ECO, both sign-off
runs and the views of both databases. Against run m14 (release 1.0) the flow
changes in six places:

- The correlator lanes register only the carry-save bits that carry
  information (``make lane-proof``). Synthesis keeps every register by name
  and maps 135,650 cells where the frozen RTL gave 134,850.
- The don't-use list is applied before the setup repair after detailed
  placement, so no SLVT flop enters.
- The tree stage corrects each macro's clock lead by measurement, with the
  lead read as the hold check reads it (run c2).
- The repairs after the tree and at global route keep 20 ps of setup margin,
  and the electrical repair at global route a 25% slew margin, from run m14's
  global-route to routed correlation (specification, section Repair
  margins). The tree stage repairs removal in ``shift`` with both modes open.
- Each final-stage round repairs only when a check fails, first with
  threshold-voltage twins, which keep every wire, then with every repair and
  its margins (20 ps of setup); a round that changes other cells routes the
  whole block again, globally and in detail, in a session of its own (run e1
  tried the detailed part on a small block).
- The kit ECO's rounds resume after a session's end, as the final stage's do.

Stages before detailed routing
==============================

The flow reached detailed routing 1 h 10 min after the start (run m14:
1 h 31 min). Figures at SS in the functional mode unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run m14
     - Run m15
   * - Synthesis (``1_2_yosys``)
     - 134,850 cells
     - 135,650 cells, 4 min
   * - SLVT sequential cells after placement / at global route
     - 91 / 333
     - 0 / 0
   * - Macro leads at the tree stage (late against late)
     - 47.9 to 143.7 ps
     - 93.7 to 128.5 ps, inputs' hold slack 20.4 to 45.4 ps before repair
   * - Setup after the tree stage's repair
     - -0.67 ps
     - no failing endpoint
   * - Removal in ``shift`` at the tree stage (SS / FF)
     - -49.0 / -29.3 ps, repaired only after routing
     - -49.5 / -24.0 ps, +41.0 / +20.7 ps after 8 delay buffers
   * - Electrical repair at global route
     - 10% margin: 894 buffers in 529 nets
     - 25% margin: 1,271 buffers in 672 nets, 742 cells resized
   * - Setup after the repair at global route
     - -14.1 ps, 6 endpoints
     - +18.0 ps, 5 endpoints within the 20 ps margin
   * - Hold buffers at global route
     - 905
     - 309
   * - ``clk`` / ``ring_clk`` registers at global route
     - 522.0 to 571.9 / 236.0 to 266.1 ps
     - 523.6 to 569.0 / 235.2 to 262.2 ps
   * - Global route overflow
     - 0
     - 0
   * - Global route stage
     - 48 min 38 s
     - 34 min 22 s

Detailed routing started at 22:50 UTC on 14 threads.

The removal repair at the tree stage opens the database in its own session,
which estimates clock wires at the platform's resistance, where the tree stage
estimates them on M5 (``flow/cts_pre.tcl``). Its functional figures therefore
differ from the tree stage's own (setup -4.9 ps and hold -28.3 ps at SS on 877
endpoints, against no failing endpoint and +13.7 ps). The removal figures come
from the same estimate. The step is a stage input, so the M5 setting was not
added during the run; it waits for the next rebuild from the tree stage.
