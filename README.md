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

![Routed layout of run m14](runs/m14_layout.png)

The picture shows run m14's routed database before its ECO (`make picture`)
by unit: macros dark grey along the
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

The best routed database is run m11's final one (record: Run m11: run m9
routed in detail, and its ECO; flow to global route of `e7750c2`, detailed
routing of `3f8c68a`, ECO stage of `66d840f`, signed with signoff 1.6d by
`make signoff-frozen` in the run's clone). It passes `slack` at SS, TT and FF
in both modes, `clocks`, `lvs`, `equiv`, `gatesim` and the project's own
checks, and fails `routing` and `drc` on corner-spacing markers that the held
ECO routing left, `electrical` on 19 slew misses, and `rtl` on the 84
registers of its `tool:` row. Every miss stands in `signoff/pending`. Run
m12, a fourth ECO round on it, is a trial (below). The sign-off of run m5 in
full (commit `157b432`) was the last with routing, DRC and LVS clean, at
-11.4 ps of setup.

Run m14 (record: Run m14: run m13's flow again, routed on 14 threads) is
`make final` of commit `a56d3d5` in the project's own checkout, from an
empty build folder on a build machine laid anew: run m13's build folder,
which had reached the last iteration of detailed routing, was lost with the
machine before its result. Run m14's stages up to global routing give run
m13's figures exactly (setup -14.1 ps at global route, no overflow, `clk`
registers from 522.0 to 571.9 ps). Detailed routing on 14 threads ends with
no violation after 2 h 45 min: the same count as run m13 after each
iteration, 32 to 40% faster, at a peak of 44.2 GB. Before its ECO the
routed database misses setup by 12.7 ps (13 endpoints), removal in `shift`
by 55.3 ps, and the slew limit on 54 pins (run m11: 258), by the ECO's own
report. The ECO's first round (155 cells) leaves setup +9.3 ps at SS, hold
+5.9 ps at FF, removal -3.7 ps at FF (2 endpoints) and 4 pins over the
slew limit, and 220 corner-spacing markers from its held routing; after
the second round (29 cells) the ECO's report reads setup +10.0 ps, hold
+5.9 ps and removal +7.2 ps at FF, and no pin over the slew limit, with 275
corner-spacing markers. The third round had begun at this commit; the
final database, its sign-off and the views were not reached in the
session, and the build folder is not expected to outlast it.

Run c1 (record: Run c1: macro clock leads set by measurement at the tree
stage) tries one change to the tree stage (commit `3d74c07`, since taken
out of the frozen flow, below): after the feed
rounds, each macro's lead is measured and corrected with small trims or a
tap one tree level higher. From run m14's placement to global routing it
brings the macro leads from 47.9 to 143.7 ps to 92.2 to 109.7 ps, and the
hold buffers at the 1,842 macro inputs from 1,128 to 104 (none at
`u_meas_4`, which had 390), with setup at global route 1.3 ps worse
(-15.4 ps). It has not been routed in detail.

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

- Clock slew and port-register skew: sign-off's `clocks` passes all 16
  items on run m11's routed database (worst clock-pin slew 45.1 ps at SS,
  port registers within 15.2 ps of their mean), after the clock gate split
  at macros (run m8) and the macro clock taps (run m9).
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
- The late kit update as a run-time copy (`make kit-update`): 93 banned cells
  (17 SLVT flip-flops, 6 SLVT latches, 10 SLVT clock gates, 60 AOI/OAI gates
  with a three-input leg below x1), the layer RC and the extraction rules with
  M1 to M7 capacitance scaled by 1.08. `make kit-check` compares the copy with
  the installed kit and `make kit-check-selftest` shows it failing on a
  spoiled copy.
- Hand-off views of the frozen database (`make views`): GDS, LEF abstract,
  Liberty models at SS and FF (one session each), netlist, SPEF by corner and
  SDC by mode, built last for run m11's final database; the pin order for the
  top (`constraints/dursley_aoa_pins.csv`, with its generator and `make
  pin-order-check`, which finds run m11's 309 pins as committed); the models'
  port arcs against the block's own paths (`make views-compare`); and the
  [integration notes](doc/integration.rst), with run m11's figures.

Open (each sign-off miss with its row in `signoff/pending`; figures of run
m11's final database, the best routed one, unless another run is named):

- Routing and DRC after the ECO: 194 corner-spacing markers (routing) and
  17 M2.S.6 and 38 M3.S.6 corner-to-corner markers (DRC) on run m11's final
  database, where the database before the ECO passed both. The held ECO
  routing causes them: in its scratch session the router holds corner
  spacing neither against held vias nor against held rectangles. Three
  attempts did not clear them (runs m5e and k3, run m12 twice); run m12's
  larger fourth round left 943 and 314.
- Electrical: 19 pins over the 320 ps slew limit at SS on run m11's final
  database (2 at TT, 1 at FF), led by two 250 um macro clock feeds. Run
  m12's fourth round, with repeaters on those feeds and a 10% slew margin,
  leaves 6 at SS (worst 330.7 ps, gate inputs) and none at TT or FF, on a
  database with more routing markers. The third attempt acts before
  routing (feed repeaters at the tree stage, a 10% slew margin at global
  route): on run m14 the routed database has 54 pins over the limit
  before the ECO (run m11: 258) and 4 after its first round (run m11: 33),
  by the ECO's own report. Sign-off's `electrical` and `slack` on that
  round's database agree: 4 pins at SS (worst 351.4 ps, gate inputs), none
  at TT or FF, setup +9.3 ps, removal 0.5 ps short at FF. After the second
  round the ECO's report has no pin over the limit; that database was not
  signed off, nor was a final database of run m14.
- `rtl`: 84 registers, the correlator lanes' constant bits, which the check
  starts at 0 and so cannot pair (a check limitation; `make lane-proof`
  proves them constant); tried again with signoff 1.6d on run m12's final
  netlist: the same 84.
- Macro hold buffers: 0.63 a macro input on run m11's final database, but
  380 at `u_meas_4` and 202 at the upper solver's basis SRAM, more than one
  a pin there; 1,128 at run m13's (and m14's) global route, 390 at
  `u_meas_4`. A tree stage that corrects each macro's lead by measurement
  (run c1, commit `3d74c07`, taken out of the frozen flow again) gave 104
  at global route, fewer than one a pin at every macro, with
  102 at `u_meas_2`, whose count does not follow its lead (about 100 in
  every run since m12; not traced). Not yet routed in detail.
- Detailed routing peaks at 42.6 GB on 8 threads with jemalloc (run m11),
  above the 36 GB aimed at; run m13 peaked at 44.6 GB on 8 threads and run
  m14 at 44.2 GB on 14. The peak comes with the router's batches of
  workers, whose size does not follow the thread count: the resident size
  falls to 2 to 9 GB between batches. The flow sets no control on it; the
  thread count moves the time, not the peak.
- `make signoff` from a clean checkout has not been run to its end. On run
  m14 the flow up to the end of the ECO's first round took 5 h 25 min (synthesis to global
  route 1 h 31 min, detailed routing 2 h 51 min with fill, final stage 11 min, first
  ECO round 52 min); with the remaining rounds, sign-off (about an hour on
  run m3), the kit-update ECO and the views, a clean `make signoff` is
  longer than one working session of the build machine, whose build folder
  has not outlasted a session in the last three. Run m11 ran in a clone
  with run m9's stages up to global routing and the ECO scripts of
  `66d840f`, and run m12 added its fourth round with those of `f1a8e9f`.
- The kit-update ECO on run m11's final database (run k4) was started
  with the scripts of `de2597a` and had not finished when the previous
  session closed; its build folder was lost with the machine, so it has
  no result beyond its figures before routing: 329 SLVT scan flops swapped
  for their twins, 3 clock feed repeaters, 1,372 of 147,830 cells changed
  in all (0.93%, the swaps included), setup +0.2 ps at SS and hold +5.2 ps
  at FF by its own report. No ECO database has been signed off, the ECO's
  views have not been built, and release 1.0 has not been made.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.0 ns, 3% uncertainty, 5% derates | final database: `slack` passes; +8.5 ps by the ECO's own report (routed before the ECO: -12.2 ps, 30 endpoints; run m5: -11.4 ps; run m4: -308 ps) | m11, `3f8c68a` (flow to global route of `e7750c2`) with the ECO stage of `66d840f` |
| hold | 8 ps uncertainty, at every corner | final database: hold and removal pass at SS, TT and FF in both modes; +4.3 ps hold at FF and +7.5 ps removal by the ECO's own report (before the ECO: -22.1 ps and -53.0 ps) | m11, `3f8c68a` with the ECO stage of `66d840f` |
| ring clock | 8.0 ns, asynchronous to the core clock | crossings bounded to 1.0 ns by `set_max_delay`; `constrained` and `sdc` pass on the routed database | m5, `157b432` |
| port budgets | estimate stream 400 ps, reports 500 ps, ring 3.6 ns | in the SDC; `sdc` passes; port registers within 15.2 ps of their mean on `clk` and 11.4 ps on `ring_clk` at SS (`clocks` passes; run m5: 55.4 ps) | m11, `3f8c68a` |
| modes | functional, and scan shift at 100 MHz | `func` and `shift` timed at SS, TT and FF; scan shift simulated through all 16 chains | m5, `157b432` |
| clock slew | 60 ps at TT | `clocks` passes at every corner; 45.1 ps worst at SS, none over 60 ps (run m5: 85.8 ps at TT, 44 pins over; run m4: 227 ps) | m11, `3f8c68a` |
| outline | 1.5:1, 52% utilization at the floorplan; die 73,200 to 73,350 um2 | 332.59 x 220.32 um die (73,275 um2), 1.510:1, 51.12% | m5, `157b432` |
| pins | estimate stream west, reports east, ring north | floorplan check passes on the final database | m5, `157b432` |
| routing layers | signals M1 to M7, one M7 track in three reserved, M8 and M9 power | signals on M2 to M7; 1,733 of 5,197 M7 tracks reserved; routing, DRC and LVS clean | m5, `157b432` |
| static IR drop | 2.5% per rail | 1.107% (7.7 mV) on VSS, 0.961% on VDD, at 105.6 mW | m5, `157b432` |
| SLVT share | at most 25% of instances | 5.9% of the cells that carry logic or clock (8,879 of 149,665) | m5, `157b432` |
| size | 134,841 cells (the first synthesis); ceiling 270,000 | 135,656 cells after synthesis, 23,539 um2 of cells routed | m5, `157b432` |
| lanes | 6 to 10 | 6 | lane trial, `b69c82d` |
| occasion | at most 625,000 cycles | 387,174 cycles | bench workload, `a015b4d` |
| cycles beyond the sweeps | at most 57,856 | 37,649 | bench workload, `a015b4d` |
| loop, last product to next first product | at most 192 cycles | 141 cycles at most | bench workload, `a015b4d` |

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
| `make eco`, `make eco-check`, `make eco-budget-selftest` | the kit-update ECO on the frozen routed database (`build/eco/`), its own targets (no banned cell, at most 5% of cells changed beyond the swaps, macros and grid unchanged), and those targets on spoiled copies |
| `make views`, `make views-eco`, `make views-compare` | the hand-off views of the frozen and the ECO database under `build/views/`, and the timing models' port arcs against the block's own paths |
| `make lane-proof`, `make lane-proof-selftest` | a SAT proof on the RTL that the correlator lanes' sum bits 31:25 are always 1 and the outer carry bits always 0 (the registers that synthesis removes as constants), and that proof failing on a claim that does not hold |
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
