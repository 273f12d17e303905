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

![Routed layout of run m5](runs/m5_layout.png)

The picture shows run m5's final database by unit: macros dark grey along the
south edge (the measurement buffer, purple channels) and the north edge (the
dictionaries, teal), the lower solver west (Gram-Schmidt red, correlator
green), the upper solver east (Gram-Schmidt orange, correlator yellow-green),
the squint stage magenta, the ingress blue, the report unit yellow, and
buffers light grey.

The design is described in the [Dursley-AOA specification](doc/specification.rst),
the ports, registers and procedures in the [Dursley-AOA interface](doc/interface.rst),
and the review of the plan in the [Design review](doc/design_review.rst). Runs and
their records are listed in [Runs](runs/index.rst).

## Status

The block is not signed off. Figures below name their run and commit; runs
and their records are in `runs/` ([Runs](runs/index.rst)).

The last sign-off in full is run m5: the frozen RTL through the flow of
commit `157b432`, which builds the clock tree for the wires it gets and
repairs timing again at global route (record: Run m5: clock gates with their
registers, repair at global route). Detailed routing converged to no
violation, and `make signoff` in the run's clone gave SIGNOFF FAIL only
because six rows of run m4 in `signoff/pending` had nothing left under
them. Those rows were removed; every remaining miss stands in
`signoff/pending`. Setup at SS reads -11.4 ps (run m4: -308 ps), hold is met
at every corner, and routing, DRC and LVS are clean.

Since run m5 (all taken to global route, none routed in detail):

- Synthesis keeps register names and the correlators' selects are copied in
  the RTL (run m6). Sign-off's `rtl` check on run m7's netlist at global
  route leaves only the 84 constant correlator bits (the row is marked as a
  check limitation, with `make lane-proof` standing in), and `equiv` passes.
- Clock slew and port skew traced on run m5: leaf nets run across a macro
  pair, and macro feeds loading balancing-chain buffers. Clock gate groups
  are now split at macros, the feeds stay off the chains (run m8), and each
  feed hangs on a tap of its own (run m9). At global route run m9 has `clk`
  skew of 47 ps (run m7: 79 ps), a worst estimated clock-pin slew of 42 ps
  with none over 60 ps, and 1,099 hold buffers at the 1,842 macro inputs
  (run m5: 2,224). Setup is 12 ps short there on one Gram-Schmidt path.
- The timing ECO ran on run m5's routed database (run m5e): setup +0.3 ps,
  removal +31.7 ps and 11 slew misses (465 before) ahead of its detailed
  routing. That routing stopped three times on pins without access points
  (DRT-1231) on nets the ECO had not changed, each stop restarting the
  router from its first iteration, and the round gave up after 4 h 15 min
  with no database. One pass costs as much as the block's own detailed
  routing, so the final stage as it stands fails on this block, and `make
  signoff` from a clean checkout does not fit a working day.
- The kit-update ECO ran on run m5 up to global route (run k1): 377 banned
  SLVT flops swapped for their LVT twins, 0.42% of cells changed beyond
  them, the ECO checks pass, and setup stays 24.8 ps short at SS.

The RTL was frozen at commit `1fd1ab6`, with the outline of its synthesis:
332.59 x 220.32 um die (1.510:1), sized for 52% utilization from 19,390.5 um2
of cells and 17,576.1 um2 of macros (specification, section RTL freeze).
Commit `0a17df3` changed it after freeze, with the select-register report of
run m4 as its reason (record of run m6); the outline stays, since the flow
now sizes it from the frozen cell area.

Closed:

- The whole RTL at full size (6 lanes, both solvers, 18 macros), pipelined for
  1.0 GHz, and the self-checking bench of ten runs, which passes on the RTL,
  on the synthesized netlist and on run m4's final netlist after the ECO, from
  three random starts and from all ones (sign-off's `gatesim`).
- Mutation testing passes its bars, and coverage is 99.4% of lines and 97.2% of
  branches (sign-off of commit `a015b4d`; `mutants` and `coverage` pass again in
  run m4's sign-off). CI runs both; CI passed on the landing of commit
  `d02141d` (1,208 s) with coverage in it.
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
- Hand-off views of run m4's database (`make views`): GDS, LEF abstract,
  Liberty models at SS and FF (one session each), netlist, SPEF by corner and
  SDC by mode; the pin order for the top (`constraints/dursley_aoa_pins.csv`,
  with its generator and `make pin-order-check`); the models' port arcs against
  the block's own paths (`make views-compare`); and the
  [integration notes](doc/integration.rst).

Open (each sign-off miss with its row in `signoff/pending`; sign-off figures
of run m5):

- Setup at SS: -11.4 ps, 14 endpoints, on the ingress's read-modify-write
  path. Removal of `rst_n` in `shift`: -64 ps at SS. Electrical: 465 pins
  over the 320 ps slew limit at SS. The timing ECO (run m5e) repairs all
  three before its routing; its routed result is not signed off.
- Clocks: clock-pin slew at TT up to 85.8 ps (44 pins over 60 ps) and four
  port registers up to 55.4 ps from the mean (50 allowed). Both causes are
  fixed in the flow and read within the limits at global route (runs m8 and
  m9, placement estimates); not yet routed.
- `rtl`: 84 registers, the correlator lanes' constant bits, which the check
  starts at 0 and so cannot pair (a check limitation; `make lane-proof`
  proves them constant). Not yet on a routed run.
- The timing ECO of the final stage failed on run m5 (run m5e): its
  detailed routing takes the whole block through every iteration and
  restarts on each pin-access stop (DRT-1231), and after three stops it
  gives up. Routing only the changed nets with every other net held as
  special wiring (`flow/eco_held/`, a trial outside the flow) took their
  violations from 585 to 11 in 13 minutes and 29.6 GB, then the router
  crashed while writing its access points back; that is the next step.
- Detailed routing needs about 47 GB on this block (48.9 GB for the process
  in run m5, 46.9 GB in the ECO's): the installed router keeps each worker's
  rule-check data until its batch of 1,024 workers ends, and no setting
  changes that, so it runs with swap.
- The kit-update ECO has run only to global route (run k1, setup 24.8 ps
  short). The ECO database has not been routed or signed off and its views
  are not built. Release 1.0 has not been made.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.0 ns, 3% uncertainty, 5% derates | routed: WNS -11.4 ps, TNS -0.054 ns (14 endpoints); global route after its repair: -4.7 ps; after the tree: -4.7 ps (run m4 routed: -308 ps) | m5, `157b432` |
| hold | 8 ps uncertainty, at every corner | routed: met at SS, TT and FF in both modes; removal of `rst_n` in `shift` -64 ps at SS | m5, `157b432` |
| ring clock | 8.0 ns, asynchronous to the core clock | crossings bounded to 1.0 ns by `set_max_delay`; `constrained` and `sdc` pass on the routed database | m5, `157b432` |
| port budgets | estimate stream 400 ps, reports 500 ps, ring 3.6 ns | in the SDC; `sdc` passes; port-register skew on `clk` 55.4 ps at SS, 4 registers over 50 ps | m5, `157b432` |
| modes | functional, and scan shift at 100 MHz | `func` and `shift` timed at SS, TT and FF; scan shift simulated through all 16 chains | m5, `157b432` |
| clock slew | 60 ps at TT | 85.8 ps worst, 44 pins over (run m4: 227 ps, 249 pins) | m5, `157b432` |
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
Icarus Verilog, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` verdict signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check, and that check's own test on a spoiled database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, in `build/`; `make final` ends with the scripted ECO on the routed database |
| `make signoff` | the release's sign-off: `make signoff-frozen` (the flow to GDS with its ECO stage, then `signoff run --record` in full beside the project's own checks of the final database), `make signoff-eco` (the kit-update ECO, `signoff run` on its configuration and its own targets), the views of both databases and the pin-order check |
| `make scan-shift`, `make four-state`, `make check-final`, `make check-floorplan-final` | the project's own checks of the final database, each also run by `make signoff` |
| `make scan-shift-selftest`, `make four-state-selftest`, `make check-final-selftest`, `make scan-restitch-selftest`, `make port-buffers-selftest`, `make eco-names-selftest` | each own check, or guard, on a spoiled input, where it must fail or act |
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
