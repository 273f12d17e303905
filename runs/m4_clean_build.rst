=========================================================
Run m4: the mended flow from a clean checkout, and an ECO
=========================================================

Run m4 is ``make signoff`` in a fresh clone of the repository, with an empty
build folder, on 8 threads. The clone was taken at commit ``167a5b6``; once
its global routing had finished, the make was stopped, the clone was brought
to commit ``64cbd59`` (which only adds ``--record`` to the sign-off command
and a self-test target; no stage input differs, so every stage stamp stayed
valid) and ``make signoff`` was started again, going on from detailed
routing. It built the frozen RTL to the GDS and ran ``signoff run
signoff/dursley_aoa.toml --record`` beside the project's own checks. Sign-off
then found a fault of the netlist that is described below; the scripted ECO
stage of commit ``e4b9e35`` mends it on the routed database (wiring
unchanged), and the checks it touches were run again on the result.

.. image:: m4_layout.png

The picture shows the final database by unit, in the floorplan of run m3:
the measurement buffer's macros along the south edge, the dictionary groups
along the north edge, the two solvers' halves west and east in the middle
band.

What changed against run m3
===========================

* The scan reordering gives each ``scan_out`` port a buffer of its own and
  stops if any functional pin changes driver (commit ``1f3810f``); the macros'
  clock feed is taken from measured arrivals (``6b94d0b``).
* The tree builder's sink clusters are at most 20 um across (``167a5b6``).
* The scan enable tree groups at most 8 buffers on a ``BUFx12f`` above its
  first level.
* A pass after the last timing repair buffers again every signal port that
  lost its buffer.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - synthesis
     - 4 min 21 s
     - 135,656 cells, 36,589.8 um2 with the macros (as run m3)
   * - floorplan
     - under 2 min
     - die 332.59 x 220.32 um, 51.12% utilization in the floorplan check
   * - global placement, repair, detailed placement
     - about 3 min, 4 min 6 s, 4 min 18 s
     - scan enable tree of 1,170 buffers in 4 levels
   * - clock tree, reordering, balancing, repair
     - 11 min
     - setup WNS -25.5 ps, TNS -0.29 ns; hold worst +9.4 ps (15 ps margin)
   * - global routing
     - 11 min 18 s
     - no overflow; M2 35.7%, M3 31.2% of resources; 1,289,827 um
   * - detailed routing
     - 2 h 24 min, 49.0 GB peak
     - 49,085, then 6,421, then 4,546 violations after iterations 0 to 2
   * - fill, final report, GDS
     - about 7 min
     - ``6_final.odb`` and ``6_final.gds``
   * - ECO (names), after the run
     - 20 s
     - 12 internal nets renamed; ``final.odb``

Clock tree and repair
=====================

The reordering by clock leaf took the links between leaves from 1,094 to
1,377 a chain down to 173 to 276 (chain 15, on ``ring_clk``: 585 to 88), and
the guard reported every functional input pin unchanged (FLW-0948). The
balancing put 1,004 LVT chain buffers in and left the ``clk`` registers
between 421 and 551 ps at SS (run m3: 492 to 553), ``ring_clk`` between 230
and 249 ps. The repair after the tree found 6,871 hold endpoints; the database
holds 13,503 ``hold*`` cells (run m3: 15,257). The port pass buffered
``scan_in[2]``, ``scan_in[8]`` and ``test_mode`` again::

   [INFO FLW-0962] Port buffers: 3 ports buffered again: scan_in[2], scan_in[8], test_mode
   [INFO FLW-0964] Port buffers: every signal port meets the logic through a buffer
   tns max -286.64
   wns max -25.52
   worst slack min 9.37

``make macro-clock`` on the tree-stage database gives 5,982 hold buffers in
front of the macro pins (run m3: 7,348). The measurement macros are clocked
4 to 89 ps before their channel registers, the dictionary macros 9 to 64 ps
before, and the second solver's basis macro 25 ps after them (DR-7 asks for
30 ps before).

From the tree stage to routing
==============================

With the global router's parasitics (``estimate_parasitics -global_routing``
on the global-route database, SS), setup read WNS -317 ps, TNS -59.4 ns, and
hold -68.8 ps. Register clock arrivals there were on average 17.5 ps later
than at the tree stage, but up to 143 ps later on the ingress's gated
``g_ring`` branches, 110 ps on the measurement buffer's ``buf_rdata`` and
86 ps on the ingress's ``buf_wdata``. Walking one such branch,
``u_ingress.g_ring[1].low_clk``: its clock gate (``ICGx1``, at x = 114 um)
drives 40 um of wire to the branch's root buffer (x = 154 um), which took
59 ps at the tree stage and 103 ps routed, and one of its leaf nets took 17 ps
and 67 ps. The balancing and the hold repair see the tree-stage figures, so
these branches come out late after routing: they launch the worst setup
paths and capture the worst hold paths. The smaller clusters did not change
that.

The fault in the netlist, and the ECO
=====================================

Sign-off's ``structure`` check found 12 nets with drivers that can fight
(``scan_out[0]``, ``scan_out[11]`` and ten more), and ``equiv`` (192 registers
and 2 macro inputs differ from the synthesized netlist), ``rtl``, ``gatesim``
(every run on the final netlist), ``power`` and ``ir`` failed as in run m3. The
database itself was right: when the reordering moves a ``scan_out`` port onto
its own buffer, the functional net that the port leaves keeps the port's name
(``scan_out[0]``), and OpenROAD writes that name into the Verilog netlist
without escaping its brackets, so in the netlist it is the port bit, joined to
the port's own net::

   BUFx2_ASAP7_75t_L load_slew4524 (.A(scan_out[0]),
   ...
   assign scan_out[0] = scan_out_net_0;

The project's scan shift check on the same database failed too (10 of 16
chains shifted unknowns to their ``scan_out``). The ECO stage
(``flow/eco_names.tcl``, ``make final``) renames every internal net that
carries a port's name and fails if one is left; on run m4 it renamed the 12
nets. ``make eco-names-selftest`` gives a copy of the final database one such
net and shows the stage renaming exactly that one.

Sign-off
========

``signoff run signoff/dursley_aoa.toml --record`` on run m4 before the ECO
took about 41 minutes and ended::

   SIGNOFF FAIL dursley_aoa (not signed off): 14 passed; failed: structure,
   crossings, clocks, electrical; open: gatesim, equiv, rtl, routing, power,
   ir, drc, lvs, slack; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

``signoff run ... --only structure,crossings,equiv,rtl,gatesim,power,ir`` on
the database after the ECO (same GDS) then gave: ``structure`` 6 of 6,
``gatesim`` every run on the final netlist passes (20 of 21 items; the 21st
is the stale pending row), ``equiv`` registers and macros proved, ``crossings``
passes, ``power`` 105.1 mW (86.9 mW of it in the macros), ``ir`` 1.107% drop
(7.7 mV) against 2.5%. Those checks failed only on the pending rows that no
longer had anything under them, which were removed. ``rtl`` still fails
(below).

Passed on the full run: ``design``, ``bench``, ``coverage``, ``mutants``,
``size``, ``placement``, ``macros``, ``grid``, ``parasitics``, ``corners``,
``sdc``, ``constrained``, ``exceptions`` and ``goals``. What stays open, each
with its row in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Figure and cause
   * - ``rtl``
     - After the ECO, 1,033 of 24,899 registers' next states differ from the
       RTL (402 differ, 631 without a partner, 37 undecided), nearly all in the
       Gram-Schmidt units' pair carries, square rows, steps and terms. The
       same netlist equals the synthesized one and passes every bench run, so
       the register matching after synthesis is the suspect; not yet traced.
   * - ``slack``
     - Setup at SS in ``func``: WNS -308 ps (``u_meas_buffer.buf_rdata[64]``
       to ``u_ingress.buf_wdata[79]``), 989 of 50,479 endpoints, TNS -32.0 ns.
       Hold: -48 ps at SS (22 endpoints), -52 ps at TT (54), -55 ps at FF (108),
       in both modes. Removal of ``rst_n`` in ``shift``: -62, -45, -38 ps.
   * - ``clocks``
     - Clock-pin slew at TT up to 227 ps (``u_ingress.buf_wdata[78]``), 249 of
       24,184 pins over 60 ps. Port-register skew on ``clk``: one register,
       ``u_solver_hi.u_correlator.chain_c[108]``, 78 ps (SS) and 55 ps (TT)
       before the mean, against 50 ps.
   * - ``electrical``
     - Input slew up to 1.0 ns at the ``scan_out`` port buffers, fed from the
       chains' last flops over long nets, 2,328 pins over at SS; one register
       at 54.9 fF against 46.1 fF. The port-buffer check passes.
   * - ``routing``
     - 24 of 28 items fail: the router's rules in 23 items (1,134 M2
       end-of-line keep-outs, 668 M3 spacing, 204 M1 spacing, 145 M2 shorts
       and others) and 314 shorts, left by detailed routing stopped after
       three iterations.
   * - ``lvs``
     - 180 shorts, from the same routing.
   * - ``drc``
     - M4.AUX.3 (28), M4.S.1 (14), M4.S.2 (42), V3.S.1 (1), V3.S.2 (2),
       V4.S.1-2-3 (15) and V5.S.1-2-3 (3) markers in the 157 of 782 windows
       the deck ran on.

``make signoff`` at commit ``565c4a6`` in the same build folder then ran the
ECO stage and ``signoff run --record`` in full on the ECO's database (about
47 minutes)::

   SIGNOFF OPEN dursley_aoa (not signed off): 20 passed; open: rtl, routing,
   drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

Every failure there stands in ``signoff/pending`` with the figures above,
which it repeated; ``runs/signoff.csv`` holds its figures. Its own checks
passed: scan shift (16 chains, 1,537 s of simulation), four-state, the final
check and the floorplan check. The project's own checks: on the
database before the ECO, ``make check-final`` passed (SLVT 4.7%, 17,124 of
362,637 instances), ``make check-floorplan-final`` passed (0 failures),
``make four-state`` passed and ``make scan-shift`` failed (the fault above). On
the database after the ECO, ``make four-state`` passed again and ``make
scan-shift`` passed: 16 chains, 24,180 flops, no mismatch and no unknown in
3,168 shift cycles (1,522 s of simulation).

Next
====

* The gated branches' routed latency: judge the tree on routed-like wires
  (global-route parasitics) before balancing and hold repair, or put each
  clock gate beside its branch, and repair hold again after global routing.
* Electrical repair after the reordering (the ``scan_out`` nets) and after
  routing, by ECO.
* Detailed routing to convergence, which needs more than the three
  iterations (2 h 24 min) that the flow runs now.
