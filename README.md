# Dursley-AOA

Dursley-AOA is the sounding reference signal (SRS) angle-of-arrival estimator of
one antenna panel. It takes 16-bit I/Q channel estimates for 4 UEs, 32 subbands
and 32 analog beam probes on a 64-bit valid/ready stream, accumulates repeated
symbols into a ping-pong buffer of eight 256x128 SRAMs, and solves each UE and
subband by orthogonal matching pursuit against a 128-atom beam-pattern
dictionary, two problems at once (lower and upper half of the band). Up to four
paths per problem leave as (direction cosine, complex gain) reports on a 64-bit
AXI4-Stream, with the per-beam powers. Tables and controls are loaded over a
register ring on its own clock. The block is built on ASAP7 for 1.0 GHz, with
18 SRAM macros, and is closed flat as one level, `dursley_aoa`.

![Final layout of run m14](runs/m14_layout.png)

The picture shows run m14's final database, the frozen block (`make
picture`), by unit: macros dark grey along the
south edge (the measurement buffer, purple channels) and the north edge (the
dictionaries, teal), the lower solver west (Gram-Schmidt red, correlator
green), the upper solver east (Gram-Schmidt orange, correlator yellow-green),
the squint stage magenta, the ingress blue, the report unit yellow, the
register ring's node navy, the FIFOs mint, the registers cyan, and buffers
and other cells light grey.

The design is described in the [Dursley-AOA specification](doc/specification.rst),
the ports, registers and procedures in the [Dursley-AOA interface](doc/interface.rst),
and the review of the plan in the [Design review](doc/design_review.rst). Runs and
their records are listed in [Runs](runs/index.rst).

## Status

The block is not signed off. Figures below name their run and commit; runs
and their records are in `runs/` ([Runs](runs/index.rst)).

The frozen block is run m14's final database (record: Run m14: run m13's
flow again, routed on 14 threads). Run m14 is `make final` of commit
`a56d3d5` from an empty build folder in the project's checkout; its final
stage's third ECO round was resumed in a later session from the second
round's database, since the build folder outlasted the session. Every stage
input of the flow at this commit has the content of `a56d3d5`'s, so `make`
finds run m14's build up to date (the tree-stage change of run c1 was taken
out again for this). Sign-off with signoff 1.6d (`make signoff-frozen`)
passes `slack` at SS, TT and FF in both modes (setup +10.0 ps, hold +6.4 ps
at worst), `clocks`, `lvs`, `electrical` (no pin over the slew or
capacitance limit at any corner), `equiv`, `gatesim`, `ir`, `power` and the
other checks that ran, and the project's own checks of the final database
(final check, floorplan check, four-state and scan-shift simulation). It
misses three checks, each with its row in `signoff/pending`: `rtl` (the 84
constant correlator bits of its `tool:` row), and `routing` (273) and `drc`
(21 M2.S.6 and 52 M3.S.6) on the corner-spacing markers that the held ECO
routing leaves. `signoff run` also reports `electrical` as failed, because
its pending row had nothing left to excuse; the row is now removed.

The kit-update ECO (record: Runs k5 and k6: kit-update ECO on run m14's
final database) replaces the frozen database's 332 banned instances, all of
them SLVT scan flops, by their LVT twins and repairs on the updated kit's
parasitics. Run k6 is the release's ECO database: `make eco` with the scripts of `4ec9b3c`
on run m14's final database, with the timing rounds of `0cbee1d` resumed
on its first round's database (`KIT_ECO_FROM_ROUND=2`). It changes 516
cells beyond the twins (0.35% of 148,335, 5% allowed), and keeps outline,
pins, macros and power grid. Sign-off of its configuration (`make
signoff-eco`) passes `slack` (setup +10.1 ps, hold +7.4 ps at worst on the
updated kit), `electrical`, `clocks`, `lvs`, `equiv`, `frozen`, `gatesim`
and the other checks that ran, and the ECO's own checks (no banned cell,
the 5% budget, macros and grid unchanged, the final check). It misses the
frozen block's three checks: `rtl` (the same 84 bits), and `routing` (1,004)
and `drc` (88 M2.S.6 and 255 M3.S.6) on the held routing's corner-spacing
markers, with rows of their own in `signoff/pending`. Run k5, the ECO
before the setup margin and the rounds, missed setup by 0.9 ps once
routed.

The hand-off views of both databases were built (`make views`, `make
views-eco` and `views-compare`, 17 and 16 minutes on 4 threads), and the
pin order checks against both (309 pins as committed). The [integration notes](doc/integration.rst)
give run m14's figures.

Release 1.0 is the commit that adds this paragraph, tagged `v1.0`. It
is not signed off: neither configuration gives `SIGNOFF PASS`, so `signoff
run --release` was not run, and every miss stands in `signoff/pending`. Its
frozen block is run m14 (the flow of `a56d3d5`, which the release's flow
equals in every stage input), its ECO database run k6 (the ECO scripts of
`0cbee1d`, equal to the release's). `make signoff` from a clean checkout
was not run in one go: its steps ran from an empty build folder over two
sessions of the build machine, in checkouts of `a56d3d5` (the frozen flow
and its sign-off) and of `4ec9b3c` and `0cbee1d` (the ECO and its
sign-off), and are listed in the records.

Since run m5:

- Synthesis keeps register names and the correlators' selects are copied in
  the RTL (run m6). Sign-off's `rtl` check on run m7's netlist at global
  route leaves only the 84 constant correlator bits (the row is marked as a
  check limitation, with `make lane-proof` standing in), and `equiv` passes;
  run m9's netlist at global route gives the same 84 with signoff 1.6d.
- Clock slew and port skew traced on run m5: leaf nets run across a macro
  pair, and macro feeds loading balancing-chain buffers. Clock gate groups
  are now split at macros, the feeds stay off the chains (run m8), and each
  feed hangs on a tap of its own (run m9). At global route run m9 has `clk`
  skew of 47 ps (run m7: 79 ps), a worst estimated clock-pin slew of 42 ps
  with none over 60 ps, and 1,099 hold buffers at the 1,842 macro inputs
  (run m5: 2,224). Setup is 12 ps short there on one Gram-Schmidt path.
- Run m11 routes run m9 in detail (the flow of commit `3f8c68a`, whose stages
  up to global routing are those of `e7750c2`): seven iterations to no
  violation (44,540, 5,204, 3,109, 58, 19, 19, 0) in 3 h 10 min on 8
  threads, with other runs beside it. Before its ECO, sign-off passes
  `clocks` (16 of 16), `routing`, `drc`, `lvs` and the other checks that
  ran, and misses setup by 12.2 ps, hold at FF by 22.1 ps, removal in
  `shift` by 53.0 ps and the slew limit on 258 pins (record: Run m11). The
  final stage's three ECO rounds then changed 171, 19 and 4 cells, each
  routing its nets with all others held in one pass to no router violation.
  Sign-off of the final database (`make signoff-frozen` in the run's clone)
  passes `slack` at SS, TT and FF in both modes, `clocks`, `lvs`, `equiv`,
  `gatesim` and the project's scan-shift and four-state checks; it fails
  `electrical` on 19 slew misses (the worst, 402 ps, on the input of a
  macro clock buffer), and `routing` (194) and `drc` (55) on corner-spacing
  markers that the held ECO routing left, where the database before the ECO
  passed both.
- Detailed routing and the ECO stages now run with jemalloc (commit
  `bae8d8f`): the C library's allocator had kept the memory that the router
  frees after each batch of workers. Run m11 peaked at 42.6 GB (run m5:
  47.8 GB) and fell to a few GB between batches, so other runs could share
  the machine; the peak is still above the 36 GB aimed at.
- The ECO rounds of the final stage now route with every unchanged net held
  (`flow/eco_held/`, commits `bae8d8f` and `66d840f`): the changed nets and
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
  sign-off (`make signoff-eco`) is in the record of run k1, section Run k3:
  the same ECO with held routing.
- Run m12 adds a fourth round to run m11's ECO (commits `f1a8e9f` and
  `de2597a`; record: Run m12: run m11's fourth ECO round, clock feeds and
  routing markers). Clock feeds over 288 ps at SS now get a repeater of
  their own (3 on run m11), and the electrical repair keeps a 10% slew
  margin. Sign-off of run m12's database (`signoff run` in the run's clone)
  passes `slack` (45 of 45), `clocks`, `lvs`, `equiv`, `ir` and the other
  checks listed in the record; `electrical` falls from 19 pins over the
  limit at SS to 6 (worst 330.7 ps, gate inputs; TT and FF pass), but its
  larger held routing left 943 corner-spacing markers in `routing` (run
  m11: 194) and 314 in `drc` (run m11: 55), so run m11's final database
  stays the best.
- The ECO rounds now run the router's own check on the held routing
  (`flow/eco_held/markers.tcl`, `flow/eco_held/filter_markers.py`) and name
  what they find (FLW-1085). On run m11's final database it keeps 196
  corner-spacing markers, among them all 191 net pairs of sign-off's 194.
  Two repairs were tried on run m12 and dropped: routing the nets in the
  markers again (954 markers became 1,395) and taking out the router's patch
  rectangles at them (727 left, 613 of them new). With the held patches of
  runs m5e and k3, that makes three attempts on this class; it stays in
  `signoff/pending` with run m11's figures as its best.
- The hand-off views of run m11's final database were built (`make -f
  flow/views.mk` with that database, 8 min 38 s on 4 threads, and
  `views-compare`), the pin order checks against it (309 pins as
  committed), and the [integration notes](doc/integration.rst) now give run
  m11's figures. `make macro-clock` on run m11's final database: 1,158 hold
  buffers at the 1,842 macro inputs (0.63 a pin), 380 of them at
  `u_meas_4` and 202 at the upper solver's basis SRAM, whose clock leads
  are among the smallest (61.7 and 31.6 ps).

The RTL was frozen at commit `1fd1ab6`, with the outline of its synthesis:
332.59 x 220.32 um die (1.510:1), sized for 52% utilization from 19,390.5 um2
of cells and 17,576.1 um2 of macros (specification, section RTL freeze).
Commit `0a17df3` changed it after freeze, with the select-register report of
run m4 as its reason (record of run m6); the outline stays, since the flow
now sizes it from the frozen cell area.

Closed:

- Timing: on run m14's final database sign-off's `slack` passes all 45
  items, setup and hold at SS, TT and FF in both modes, removal of `rst_n`
  in `shift` included (setup +10.0 ps, hold +6.4 ps at worst). The routed
  database before the ECO missed setup by 12.7 ps and removal by 55.3 ps;
  the final stage's ECO rounds (155, 29 and 0 cells) closed both.
- Electrical: no pin over the slew or capacitance limit at SS, TT or FF on
  run m14's final database (run m11's: 19, 2 and 1 slew misses). Repeaters
  on long macro clock feeds at the tree stage and a 10% slew margin at
  global route (commit `e7d4c70`) left 54 slew misses on the routed
  database (run m11: 258) for the ECO to mend.
- Clock slew and port-register skew: sign-off's `clocks` passes all 16
  items on run m14's final database (worst clock-pin slew 35.8 ps at TT,
  port registers within 15.5 ps of their mean on `clk` and 11.2 ps on
  `ring_clk` at SS), after the clock gate split at macros (run m8) and the
  macro clock taps (run m9).
- The whole RTL at full size (6 lanes, both solvers, 18 macros), pipelined for
  1.0 GHz, and the self-checking bench of ten runs, which passes on the RTL,
  on the synthesized netlist and on run m4's final netlist after the ECO, from
  three random starts and from all ones (sign-off's `gatesim`).
- Mutation testing passes its bars, and coverage is 99.4% of lines and 97.2% of
  branches (sign-off of commit `a015b4d`; `mutants` and `coverage` pass again in
  run m4's sign-off; both pass again in run m12's sign-off). CI runs both;
  `.ci/run` passed on a clean clone of commit `d786f74` with an empty HOME
  (about 23 minutes).
- A routed full-size database and its GDS, rebuilt from a clean checkout by
  `make signoff` (run m4), with the ECO. On it sign-off's `design`, `bench`,
  `coverage`, `mutants`, `size`, `placement`, `structure`, `equiv` (the final
  netlist equals the synthesized one with `scan_en` and `test_mode` at 0),
  `crossings`, `gatesim`, `power` (105.1 mW), `ir` (1.107% drop, 2.5% allowed),
  `macros`, `grid`, `parasitics`, `corners`, `sdc`, `constrained`,
  `exceptions` and `goals` pass (figures in `runs/signoff.csv`, written by
  `signoff run --record`).
- The netlist fault of run m4: the mended scan reordering (commit `1f3810f`),
  which moves each `scan_out` port onto a buffer of its own, left the port's
  old net with the port's name, and OpenROAD's netlist writer joined such nets
  to the ports (12 of them). A scripted ECO stage after routing
  (`flow/eco_names.tcl`, part of `make final`) renames them without touching
  the wiring, and `make eco-names-selftest` shows it finding a planted one.
- Scan: 16 chains (15 on `clk`, one on `ring_clk`), stitched by location after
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
- The late kit update as a run-time copy (`make kit-update`, rewriting only
  the files whose content changes): 93 banned cells
  (17 SLVT flip-flops, 6 SLVT latches, 10 SLVT clock gates, 60 AOI/OAI gates
  with a three-input leg below x1), the layer RC and the extraction rules with
  M1 to M7 capacitance scaled by 1.08. `make kit-check` compares the copy with
  the installed kit and `make kit-check-selftest` shows it failing on a
  spoiled copy.
- Hand-off views of both databases (`make views`, `make views-eco`): GDS,
  LEF abstract, Liberty models at SS and FF (one session each), netlist,
  SPEF by corner and SDC by mode, built for run m14's final database and
  run k6's ECO database; the pin order for the top (`constraints/dursley_aoa_pins.csv`,
  with its generator and `make pin-order-check`, which finds the 309 pins as
  committed in both); the models' port arcs against the block's own paths
  (`make views-compare`); and the [integration notes](doc/integration.rst),
  with run m14's figures.

Open (each sign-off miss with its row in `signoff/pending`):

- Routing and DRC after the ECO: 273 corner-spacing markers (`routing`) and
  21 M2.S.6 and 52 M3.S.6 corner-to-corner markers (`drc`) on run m14's
  final database, where its detailed routing had ended with no violation.
  The held ECO routing causes them: in its scratch session the router holds
  corner spacing neither against held vias nor against held rectangles.
  Three attempts did not clear them (runs m5e and k3, run m12 twice); the
  best figure is run m11's final database (194 and 55).
  Run k6's ECO database has 1,004 and 343 of the same class (rows under
  `dursley_aoa_eco`), since its held routing releases more nets.
- `rtl`: 84 registers, the correlator lanes' constant bits, which the check
  starts at 0 and so cannot pair (a check limitation; `make lane-proof`
  proves them constant). Tried again with signoff 1.6d on run m14's final
  netlist: the same 84. The lane in `rtl/` now has constants for these bits,
  which `make lane-proof` shows equal to the frozen lane, and `rtl` of that
  RTL on run m14's final database passes with signoff 1.6d (34 of 75,932
  compare points on random cycles only). Synthesis of that RTL keeps the
  frozen netlist's 24,728 register and clock-gate instances by name, but maps
  the logic differently: 135,650 cells against 134,850 (36,625.9 against
  36,558.4 um2).
- Macro hold buffers: 1,128 at the 1,842 macro inputs of run m14's final
  database (0.61 a pin), but more than one a pin at `u_meas_4` (390),
  `u_meas_5` (237) and `u_meas_6` (143), whose leads (63.6, 106.8 and
  105.8 ps) fall short of what their one-inverter write-data paths need.
  A tree stage that corrects each lead by measurement (run c1, commit
  `3d74c07`) gave 104 at global route, and is out of the frozen flow,
  since it was not routed. The 102 that stayed at
  `u_meas_2` are traced (record of run c1): the lead is measured from late
  arrivals, while hold launches on the early one, and the 5% derates on
  clock paths that part at the clock port take about 70 ps of a 110 ps
  lead there. A target of about 125 ps for the measurement buffer's
  macros, or a lead measured as the hold check reads it, is not yet tried.
- Detailed routing peaks at 44.2 GB on 14 threads (run m14) and 44.6 GB on
  8 (run m13), with jemalloc, above the 36 GB aimed at. The peak comes with
  the router's batches of workers, whose size does not follow the thread
  count: the resident size falls to 2 to 9 GB between batches. The flow
  sets no control on it.
- `make signoff` from a clean checkout has not run to its end in one
  session. Run m14 ran its steps in the project's checkout from an empty
  build folder, over two sessions of the build machine: the flow to the
  final stage's second ECO round (5 h 49 min), the third round (9 min),
  `make signoff-frozen` (1 h 3 min), then, in a build folder of its own
  with a copy of run m14's results, the kit-update ECO's first round and
  its timing rounds (run k6: 1 h 26 min and 54 min), its sign-off (41 min)
  and the views of both databases (17 and 16 min). Together that is longer than one session.

## Targets and measured results

Figures of the frozen database are run m14's (`make final` of `a56d3d5`,
signed off with `make signoff-frozen`); those of the ECO database are run
k6's (`make eco` with the scripts of `4ec9b3c` and the timing rounds of
`0cbee1d` on run m14's database, signed off with `make signoff-eco`), unless another run is named.

| target | specification | frozen database (run m14) | ECO database on the updated kit (run k6) |
|---|---|---|---|
| core clock, setup | 1.0 ns, 3% uncertainty, 5% derates, at SS, TT and FF | `slack` passes; +10.0 ps at worst (routed before the ECO: -12.7 ps, 13 endpoints; run m4: -308 ps) | `slack` passes on the updated kit; +10.1 ps at worst (run k5, without the margin and the rounds: -0.9 ps) |
| hold and removal | 8 ps uncertainty, at every corner in both modes | `slack` passes; +6.4 ps at worst (routed before the ECO: removal -55.3 ps in `shift`) | `slack` passes; +7.4 ps at worst |
| ring clock | 8.0 ns, asynchronous to the core clock | crossings bounded to 1.0 ns by `set_max_delay`; `crossings`, `constrained` and `sdc` pass | the same |
| port budgets | estimate stream 400 ps, reports 500 ps, ring 3.6 ns | in the SDC; `sdc` passes; port registers within 15.5 ps of their mean on `clk` and 11.2 ps on `ring_clk` at SS (`clocks` passes) | port registers within 15.5 ps of their mean on `clk` and 11.8 ps on `ring_clk` at SS |
| modes | functional, and scan shift at 100 MHz | `func` and `shift` timed at SS, TT and FF; scan shift simulated through all 16 chains (3,200 cycles) | `func` and `shift` timed at SS, TT and FF |
| clock slew | 60 ps at TT | `clocks` passes at every corner; 35.8 ps worst at TT (run m4: 227 ps) | `clocks` passes; 41.7 ps worst at TT |
| slew and capacitance | the Liberty limits (320 ps slew) | `electrical` passes: no pin over at SS, TT or FF | `electrical` passes |
| outline | 1.5:1, 52% utilization at the floorplan; die 73,200 to 73,350 um2 | 332.59 x 220.32 um die (73,275 um2), 1.510:1, 51.09% | outline and pins kept (`frozen` passes) |
| pins | estimate stream west, reports east, ring north | floorplan check passes; 309 pins as committed in the pin order | 309 pins as committed |
| routing layers | signals M1 to M7, one M7 track in three reserved, M8 and M9 power | signals on M2 to M7; 1,733 of 5,197 M7 tracks reserved; `lvs` passes; `routing` 273 and `drc` 73 corner-spacing markers (open) | `lvs` passes; `routing` 1,004 and `drc` 343 corner-spacing markers (open) |
| static IR drop | 2.5% per rail | 1.108% (7.75 mV) on VSS, 0.961% on VDD, at 105.9 mW | 1.108% on VSS, 0.961% on VDD, at 106.1 mW |
| SLVT share | at most 25% of instances | 5.4% of the cells that carry logic or clock (8,066 of 148,335) | 5.3% (7,872 of 148,532) |
| kit update | no banned cell; at most 5% of cells changed beyond the swaps; macros and grid unchanged | | no banned instance (332 SLVT scan flops replaced by their LVT twins); 516 cells changed beyond them (0.35%); 0 of 18 macros and 0 grid shapes changed |
| size | 134,841 cells (the first synthesis); ceiling 270,000 | 134,832 cells after synthesis, 23,580 um2 of cells routed | 23,615 um2 of cells |
| lanes | 6 to 10 | 6 (lane trial, `b69c82d`) | |
| occasion | at most 625,000 cycles | 387,174 cycles (bench workload, `a015b4d`) | |
| cycles beyond the sweeps | at most 57,856 | 37,649 (bench workload, `a015b4d`) | |
| loop, last product to next first product | at most 192 cycles | 141 cycles at most (bench workload, `a015b4d`) | |

## Building and testing

The project needs these tools, as installed on the build machine:
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, Python 3 with NumPy, jemalloc (Debian package `libjemalloc2`,
for detailed routing and the ECO stages), and the `signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` verdict signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check, and that check's own test on a spoiled database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, in `build/`; `make final` ends with the scripted ECO on the routed database: rounds of repair on extracted parasitics (clock feeds, slew with a 10% margin, setup, hold and removal), each routing its changed nets with every other net held (`flow/eco_held/`) and checking the result with the router's own rule check, until one changes no cell or three have run (`ECO_FROM_ROUND` resumes them) |
| `make signoff` | the release's sign-off: `make signoff-frozen` (the flow to GDS with its ECO stage, then `signoff run --record` in full beside the project's own checks of the final database), `make signoff-eco` (the kit-update ECO, `signoff run` on its configuration and its own targets), the views of both databases and the pin-order check |
| `make scan-shift`, `make four-state`, `make check-final`, `make check-floorplan-final` | the project's own checks of the final database, each also run by `make signoff` |
| `make scan-shift-selftest`, `make four-state-selftest`, `make check-final-selftest`, `make scan-restitch-selftest`, `make port-buffers-selftest`, `make eco-names-selftest`, `make eco-held-selftest` | each own check, or guard, on a spoiled input, where it must fail or act |
| `make macro-clock` | each macro's clock arrival against its channel registers, and the hold buffers at its pins (a report) |
| `make clock-pins` | the worst register clock-pin slew and the port registers' clock arrivals around their mean, on placement estimates or on a given SPEF (a report) |
| `make kit-update`, `make kit-check`, `make kit-check-selftest` | the late kit update's run-time copy under `build/kit/`, its comparison with the installed kit, and that comparison on a spoiled copy |
| `make eco`, `make eco-check`, `make eco-budget-selftest` | the kit-update ECO on the frozen routed database (`build/eco/`): the banned cells swapped for their twins and a first repair, then timing rounds on the kit's parasitics until one changes no cell (at most three; `KIT_ECO_FROM_ROUND` resumes them), each routing its nets with every other net held; its own targets (no banned cell, at most 5% of cells changed beyond the swaps, macros and grid unchanged), and those targets on spoiled copies |
| `make views`, `make views-eco`, `make views-compare` | the hand-off views of the frozen and the ECO database under `build/views/`, and the timing models' port arcs against the block's own paths |
| `make lane-proof`, `make lane-proof-selftest` | for every lane, a SAT proof that the frozen correlator lane's (`flow/proofs/aoa_corr_lane_frozen.sv`) sum bits 31:25 are always 1 and its outer carry bits always 0, and an induction proof that the lane in `rtl/`, which has constants for those bits, equals the frozen lane from the first lane clock on; and the proof failing on a false constant claim and on a lane with a wrong constant |
| `make pin-order`, `make pin-order-check`, `make pin-order-selftest` | the pin order for the top from a database, its comparison with `constraints/dursley_aoa_pins.csv`, and that comparison on a spoiled copy |
| `python3 model/make_cases.py` | writes the bench's cases under `tests/cases/` from the reference model |

`.ci/run` installs what CI needs and calls `make ci`. Each flow stage is redone
when the content of its inputs changes. `build/` may be a link to a cache
folder; nothing in it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | the self-checking testbench and the behavioural SRAM models |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | the cases that the model writes for the bench (generated, with their generator) |
| `constraints/` | the SDC, by mode |
| `flow/` | the OpenROAD-flow-scripts configuration and the project's own Tcl hooks and checks |
| `eco/` | the kit-update ECO on the frozen routed database |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and a record of each run that decided something |
