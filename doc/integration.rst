=============================
Dursley-AOA integration notes
=============================

Dursley-AOA is one hardened block, ``dursley_aoa``, closed flat on ASAP7 at
1.0 GHz. The baseband places four of them, one per antenna panel. Each copy
takes the channel estimator's stream on its west edge, sends path reports to the
beam manager from its east edge, and sits on the register ring at its north
edge. Its clock, reset and scan pins are on the south edge. The top routes over
the block only on the M7 tracks that the block keeps free for it, and feeds the
block's supplies through its M9 pins.

The figures below come from run m16's final database, which is the frozen
block of the current RTL (record: Run m16: the frozen block rebuilt after the
report repair, sections Final stage, second start and Sign-off of the final
database). The run began as ``make signoff`` of commit ``aeb75ce`` from an
empty build folder. The stages up to detailed routing ran once, and the final
stage was started again from the routed database after a change to its
scripts only, in ``make signoff`` of commit ``a2fa596``, which wrote the final
database. The views were built from that database with ``make views`` in
``make signoff`` of commit ``ae893d3``, and compared with ``make
views-compare`` in the project's checkout.

Sign-off (signoff 1.6d, ``signoff run --record`` in ``make signoff`` of
commit ``ae893d3``) gives SIGNOFF PASS, with 28 checks passed and ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable. Timing passes at SS, TT and FF in both modes, with +5.3 ps of
setup slack (SS), +3.3 ps of hold slack (FF) and +15.9 ps of removal slack
(``shift``, FF) at worst, and no pin is over its slew or capacitance limit at
any corner. The project's own checks of the final database (scan shift,
four-state, final check and floorplan check) passed in the same ``make
signoff``. ``signoff run --release`` has not been run on this database. The
block will also be handed over from the ECO's database on the updated kit
(section Late kit update and ECO).


Hand-off views
==============

``make views`` writes the views of the frozen database under
``build/views/frozen/``, and ``make views-eco`` those of the ECO's database under
``build/views/eco/``. Each timing model comes from an OpenROAD session of its
own with only that corner's libraries loaded, because with both corners in one
session the fast model takes the slow corner's clock-to-output (sign-off's
closing notes, section asap7 at 20,000 cells and more). The models are written
in the functional mode from the constraints without the inputs' driving cell,
since the model writer would add that cell to every arc of the clock ports. The
table lists the views of run m16's final database. ``make views`` took about
16 minutes for them on 2 threads, beside the sign-off of the same database and
the kit ECO, and ``make views-compare`` about 14 minutes more.

.. list-table::
   :header-rows: 1
   :widths: 24 11 65

   * - File
     - Size
     - Contents
   * - ``dursley_aoa.gds``
     - 219.1 MB
     - The routed block, as streamed by the flow
   * - ``dursley_aoa.lef``
     - 0.2 MB
     - Abstract, 332.586 x 220.32 um, 309 signal pins, VDD and VSS on M9, and
       the obstructions of section Routing over the block
   * - ``dursley_aoa_slow.lib``, ``dursley_aoa_fast.lib``
     - 0.3 MB each
     - Timing models at SS (0.63 V, 100 C) and FF, mode ``func``: 155 setup
       and 153 hold arcs on the inputs, 150 clock-to-output arcs, and the
       latency of each clock from its pin
   * - ``dursley_aoa.v``
     - 20.5 MB
     - Netlist, 150,139 instances with the 18 macros, without the 220,088
       physical-only fill, tap and decap cells
   * - ``dursley_aoa_slow.spef``, ``dursley_aoa_fast.spef``
     - 256.0 MB each
     - Parasitics of 150,322 nets, extracted with the platform's rules, which
       sign-off's extraction also reads. The rules hold one process corner,
       so both files are the same.
   * - ``dursley_aoa_func.sdc``, ``dursley_aoa_shift.sdc``
     - 0.3 and 0.2 MB
     - The constraints of each mode as read on the routed block, with the port
       budgets tied to a register near the mean clock arrival at both corners.
       Times are in ps and capacitances in fF.

Read in OpenSTA on their own, the netlist, the slow SPEF and the ``func``
constraints of run m4's views gave run m4's sign-off figures at SS (setup WNS
-307.75 ps, TNS -32.03 ns, worst hold -48.01 ps). That comparison was not
repeated on the views of runs m14, m15 or m16, whose models were checked only
by ``make views-compare``. The models list VDD and VSS as plain inputs without
arcs, and the netlist has no supply ports. The model writer sets the SDC's
derates aside, so the models carry no on-chip variation (section Port timing).


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (func, shift)
     - Setup uncertainty
     - Hold uncertainty
     - Latency in the block at SS
     - Latency in the block at FF
   * - Core
     - ``clk``, south, M5
     - 1.000 ns, 10 ns
     - 3% of the period
     - 8 ps
     - 264 to 527 ps
     - 161 to 306 ps
   * - Ring
     - ``ring_clk``, north, M5
     - 8.000 ns, 10 ns
     - 3% of the period
     - 8 ps
     - 155 to 196 ps
     - 97 to 116 ps

The two clocks are asynchronous. Every path between them inside the block ends
at a two-flop synchronizer or at a FIFO entry that is read behind its
synchronized pointer, so the top times no path between them through the block.
The latencies are the clock-tree arcs of run m16's timing models (the least
of the minimum and the most of the maximum arcs over the rising and the
falling edge), from the pin to the earliest and the latest sink of the block.
The earliest sinks are SRAM clock pins, which run ahead of the registers by
their lead. The top balances its own tree against them. They must be taken
from the final views, not from an earlier stage: in run m4 the gated branches
of the ingress arrived up to 143 ps later once routed than the tree stage had
estimated, and on run m14 global routing still moved the registers' arrivals
by 18.4 ps (median) against the tree stage.


Port timing
===========

The block's constraints give each interface a budget each way, counted from the
mean clock arrival at the port registers (the Dursley-AOA specification, section
Clocks, resets and modes). Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output is loaded with 10 fF there. On run m16's final database the port
registers lie within 13.3 ps of their mean arrival on ``clk`` (476 ps at SS)
and within 8.4 ps of theirs on ``ring_clk`` (196 ps at SS), at every corner,
as sign-off's ``clocks`` check reports.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and layer
     - Budget each way (func)
   * - Estimate stream
     - ``est_valid``, ``est_ready``, ``est_data[63:0]``, ``est_first``,
       ``est_last``
     - West, M4
     - 0.4 ns of ``clk``
   * - Path reports
     - ``rpt_tvalid``, ``rpt_tready``, ``rpt_tdata[63:0]``, ``rpt_tuser[1:0]``,
       ``rpt_tlast``
     - East, M4
     - 0.5 ns of ``clk``
   * - Register ring
     - ``ring_in_valid``, ``ring_in_data[63:0]``, ``ring_node_id[3:0]``,
       ``ring_out_valid``, ``ring_out_data[63:0]``
     - North, M5
     - 3.6 ns of ``ring_clk``
   * - Test and scan
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - South, M5
     - 30% of the chain's clock period

Every output comes from a flop. ``est_ready``, ``rpt_tvalid`` and
``ring_out_valid`` are also gated by their domain's reset port, without a register
in shift mode. In shift mode every port has 30% of the 10 ns period. On run
m16's final database every port meets its budget at SS, TT and FF (sign-off's
``slack`` passes all 45 items in both modes).

``make views-compare`` times the block's own port paths at each corner, with the
SPEF and the full constraints, and sets them against the models' arcs. The
table gives the block's figure less the model's on run m16's views, in ps, over
each group of ports. A positive setup or hold figure means that the block needs
more than its model says. A negative figure on the earliest output change means
that the output can change sooner than the model shows.

.. list-table::
   :header-rows: 1
   :widths: 28 26 23 23

   * - Ports
     - Arc
     - SS
     - FF
   * - ``est_*`` inputs
     - setup, hold
     - -0.1 to +28.2, +50.8 to +62.4
     - +8.2 to +22.4, +22.0 to +27.6
   * - ``rpt_tready``
     - setup, hold
     - +16.7, +46.3
     - +19.3, +21.1
   * - ``ring_in_*``, ``ring_node_id``
     - setup, hold
     - -6.5 to +24.4, +17.1 to +40.6
     - +1.5 to +15.7, +9.3 to +17.6
   * - ``scan_in[14:0]``
     - setup, hold
     - +1.7 to +37.2, +33.9 to +60.4
     - +8.4 to +18.8, +19.5 to +27.3
   * - ``scan_in[15]``
     - setup, hold
     - +11.6, +31.0
     - +10.5, +15.6
   * - ``est_ready``
     - latest, earliest output change
     - +69.1, -205.6
     - +31.5, -129.4
   * - ``rpt_*`` outputs
     - latest, earliest output change
     - +39.5 to +62.3, -126.7 to -36.3
     - +17.6 to +27.1, -80.5 to -26.5
   * - ``ring_out_*``
     - latest, earliest output change
     - +19.4 to +45.8, -36.5 to -16.7
     - +7.1 to +19.5, -24.0 to -13.7
   * - ``scan_out[14:0]``
     - latest, earliest output change
     - +57.6 to +66.1, -63.3 to -46.3
     - +25.9 to +33.3, -44.2 to -31.8
   * - ``scan_out[15]``
     - latest, earliest output change
     - +44.0, -42.5
     - +21.5, -30.1

The same target times the block a second time without the constraints' derates
and driving cells. Its input figures then equal the models' setup and hold arcs
at both corners (every difference rounds to 0.0 ps), so the models hold the
block's paths, and the input differences above are the 5% derates and the
drivers of the data and clock pins, which the models leave out. The latest
output changes then come 2.1 to 27.8 ps earlier than the models', so those arcs
err on the safe side for setup. Two differences matter at the top.

- Hold at the inputs. The block needs up to 62.4 ps (SS) and 27.6 ps (FF) more
  hold than its models state.
- The earliest output change. A model keeps one delay table for each output
  edge, that of the latest path. ``est_ready``, ``rpt_tvalid`` and
  ``ring_out_valid`` are driven both from their own flop and from the reset
  synchronizer's gate, and the model takes the synchronizer's longer path, so
  they can change up to 205.6 ps (``est_ready``, SS) and 129.4 ps (FF) sooner
  than the model shows, ``rpt_tvalid`` up to 126.7 ps (SS) and 80.5 ps (FF).
  The scan and ring outputs can change up to 63.3 ps (SS) and 44.2 ps (FF)
  sooner. For the other report outputs the comparison gives only the group's
  range above.

For hold, the top should therefore either time the block flat from its netlist
and SPEF, or add the figures above to its hold margins: the earliest-output
figures at the block's outputs and the input figures at its inputs.


Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
active low and asserts asynchronously, at any time. Each must stay low for at
least 6 ``ring_clk`` periods, 48 ns, and a domain is released on the third edge
of its clock after its reset rises (the Dursley-AOA interface, section Resets,
which also gives what a reset of one domain alone does). ``est_ready``,
``rpt_tvalid`` and ``ring_out_valid`` fall at the instant their domain's reset
falls.

Inside the block each reset is bounded by a ``set_max_delay`` of 1.0 ns from the
port, with no hold check. In run m16 those paths take 217.7 ps (``rst_n``) and
118.7 ps (``ring_rst_n``) at SS. The models turn the bound into a setup arc
against the clock (-261.3 ps for ``rst_n`` against ``clk`` and -93.6 ps for
``ring_rst_n`` against ``ring_clk`` at SS, -175.1 and -61.5 ps at FF), which
does not describe an asynchronous input. The top should set a false path to
these two pins and time its reset nets as its own asynchronous nets. In the
``shift`` mode ``test_mode`` bypasses the reset synchronizers, and the resets
are timed as ordinary test inputs, with 30% of the period.


Pins
====

The 309 signal pins are 0.024 um wide and 0.24 um long, at the die edge. The
pin order for the top lists every signal pin with its edge, its place along
that edge, its layer and its centre in um. It is written from the database by
``make pin-order`` into ``constraints/dursley_aoa_pins.csv``, and ``make
pin-order-check`` fails if the ECO's or the frozen database differs from it in
any pin. Against run m15's final database it found the 309 pins as committed.
``make signoff`` runs it last, after the kit ECO, so it has not yet run on run
m16's final database. Read from run m16's abstract, the 309 pins lie on the
committed layers and centres. West and east pins are counted from south to
north, north and south pins from west to east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports, in order
     - Span (um)
   * - North
     - M5
     - 136
     - ``ring_clk``, ``ring_in_data``, ``ring_in_valid``, ``ring_node_id``,
       ``ring_out_data``, ``ring_out_valid``, ``ring_rst_n``
     - x from 18.204 to 149.820
   * - East
     - M4
     - 69
     - ``rpt_tdata``, ``rpt_tlast``, ``rpt_tready``, ``rpt_tuser``,
       ``rpt_tvalid``
     - y from 4.764 to 85.548
   * - South
     - M5
     - 36
     - ``clk``, then ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``test_mode``
     - x 158.028 (``clk``), then from 235.548 to 327.516
   * - West
     - M4
     - 68
     - ``est_data``, ``est_first``, ``est_last``, ``est_ready``,
       ``est_valid``
     - y from 87.132 to 215.196

Buses run in bit order, bit 0 first.


Routing over the block
======================

The block routes its signals on M2 to M7 and its supplies on M1, M2 and M5 to
M9. One M7 track in three is kept free for the top over the whole height of the
block: the reserved tracks are at x = 0.016 + 0.192k um, for k = 0 to 1,732,
which is 1,733 of the 5,197 M7 tracks. The block's M7 power straps and signal
wires use only the other tracks.

The abstract is written to match. M1 to M6 are obstructed whole, except for an
opening around each signal pin, two pitches wide on the pin's layer and on the
layers just above and below it. M7 is obstructed everywhere but a corridor
0.096 um wide on each reserved track, the track's own wire and its spacing on
either side, so a top wire of minimum width on a reserved track meets no
obstruction. M8 holds the block's own straps as obstructions, and M9 its supply
pins. In run m16's abstract this gives one obstruction rectangle each on M1 and
M2, 1,732 on M7 between the corridors and 40 on M8.

The block must be placed unrotated at an x that is a multiple of 0.192 um and
a y that is a multiple of 0.048 um, so that its pins and reserved tracks fall on
the top's track grid, which has the kit's offsets from the top's origin. We
routed a trial top in OpenROAD with the block at (12.864, 12.96) um and a net
to every one of its 309 signal pins, and the detailed router finished with no
violation. An opening of one pitch on the pin's layer alone was not enough
there: the router found no access point. The same trial showed a limit of
OpenROAD's global router: wherever a macro obstructs M6, it takes away nearly
all of M7 above it, even with no M7 obstruction, so nets that crossed the block
were routed around it. A top routed with OpenROAD therefore cannot use the
reserved tracks from this abstract alone.


Power
=====

The block is fed through its M9 pins, straps 1.6 um wide that run the height of
the core (y from 2.151 to 218.169 um). The 31 VSS straps have their west edges
at x = 2.928 + 10.8k um and the 30 VDD straps at x = 6.128 + 10.8k um. The
block's M8 straps run across them at the same pitch, the first with its south
edge at y = 3.36 um, and are joined to them inside the block. The top lands its
supplies on the M9 pins from above and has no other way into the grid.

The chip's limit is 2.5% static drop per rail, and the drops of the levels add,
so the limit is shared out between the top and the block. We take half, 1.25%
(8.75 mV of 0.70 V), as the block's share, and leave the other half to the top
from its supply down to our M9 pins. On run m16's final database the block's
own drop, with the M9 pins held ideal, is 1.107% (7.75 mV) on VSS and 0.961%
(6.73 mV) on VDD, at 105.9 mW from the workload's activity at TT (sign-off's
``ir`` and ``power``). Run k6's ECO database, made from run m14's frozen one,
gave 1.108% on VSS and 0.961% on VDD at 106.1 mW. The block's sign-off still
holds its grid to the whole 2.5%, so the share is kept by this figure, not by
that check.


Scan
====

Scan is full and is shifted in the ``shift`` mode: ``scan_en`` and
``test_mode`` held at 1 and both clocks at 100 MHz. In the functional mode both
must be held at 0, and the timing models are written with them there, so they
carry no arcs. No model is written for the shift mode: the top times scan shift
from the block's netlist, SPEF and shift constraints. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 14
     - ``clk``
     - 1,589 or 1,590
   * - 15
     - ``ring_clk``
     - 666

The kit's scan flops have only an inverted output, so each flop inverts the
data passed through it, and a chain of odd length delivers the complement of
what was shifted in. The table gives run m16's chains. The scan shift check
of run m16's final database shifted all 16 chains, 24,511 flops, through 3,212
shift cycles with no mismatch.


Estimates
=========

Every SRAM macro has a typical-only view. The block's timing therefore derates
the macros by 10% at every corner and applies their 50 ps setup and hold at
every corner, and each figure that rests on them is an estimate:

- the block's internal slack on every path into or out of a macro,
- the power, of which the macros take 86.9 mW of run m16's 105.9 mW, and
  with it the IR drop in section Power,
- the latency of the clocks where a macro clock pin is the earliest or latest
  sink.

The port arcs themselves pass through no macro.


Late kit update and ECO
=======================

The foundry's late release bans the SLVT flip-flops, latches and clock gates and
every AOI or OAI gate with a leg of three or more inputs below x1 drive, and
raises wire capacitance by 8% on M1 to M7. The ECO takes the frozen database,
swaps the banned cells, repairs timing for the higher capacitance and reroutes,
and leaves outline, macros, pins and power grid as they are, so the pin order
and the sections Pins and Routing over the block hold for both databases.
``make views-eco`` writes the ECO's views with the update's extraction rules,
and ``make pin-order-check`` compares its pins with the committed order.

Release 1.0's ECO database is run k6's (record: Runs k5 and k6: kit-update
ECO on run m14's final database). Run m14's frozen database held no banned
gate but 332 SLVT scan flops, which the frozen flow's repairs had chosen
although its don't-use list bars them. The ECO swaps each for its LVT twin of
the same drive, repairs with a 10 ps setup margin, and follows with timing
rounds on the updated parasitics (two here, of 45 and 7 cells). Its sign-off on
the updated kit passes timing, the electrical limits and the clock checks,
and misses the ``rtl``, ``routing`` and ``drc`` items that run m14 also
missed, so it is not signed off. Run m16's frozen database holds no SLVT
sequential cell among its 24,892 flip-flops, latches and clock gates (its
final check), and the kit ECO of run m16 found no instance of the kit's 93
banned cells in it. That ECO has not yet written its database, so the ECO
figures in this section are still run k6's, on the frozen database of run
m14, whose RTL predates the report repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Frozen database (run m14), installed kit
     - ECO database (run k6), updated kit
   * - Banned instances
     - 0
     - 332 SLVT scan flops
     - 0 (332 swapped for their twins)
   * - Cells added, resized or moved beyond the swaps
     - 5% of standard cells
     -
     - 516 of 148,335 (0.35%)
   * - Setup, hold (worst of SS, TT and FF, both modes)
     - 0 ps
     - +10.0 ps, +6.4 ps
     - +10.1 ps, +7.4 ps
   * - Static drop per rail, VSS
     - 1.25% (the block's share)
     - 1.108%
     - 1.108%
   * - Worst clock-pin slew at TT
     - 60 ps
     - 35.8 ps
     - 41.7 ps
   * - Pin order against the committed file
     - no difference
     - 309 pins as committed
     - 309 pins as committed
   * - Sign-off
     - SIGNOFF PASS
     - fails ``rtl``, ``routing`` (273), ``drc`` (73)
     - fails ``rtl``, ``routing`` (1,004), ``drc`` (343)

Run k6's timing models (``make views-eco`` and ``views-compare``) compare
with that block's paths as run m14's frozen ones did, a few ps apart: the
inputs need up to 70.0 ps (SS) and 30.7 ps (FF) more hold than the models
state, and ``est_ready`` can change up to 173.4 ps (SS) and 121.9 ps (FF)
sooner than its model shows. Section Port timing applies to run k6's views
with these figures.
