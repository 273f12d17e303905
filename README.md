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

![Final layout of run m15](runs/m15_layout.png)

The picture shows run m15's final database, the frozen block of release
1.1 (`make picture`), by unit: macros dark grey along the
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

Release 1.1's frozen block is run m15: `make final` of commit `08eb965`,
built from an empty build folder by `make signoff` started at `3ea9b18`
(8 threads, 14 for detailed routing and the final stage's rounds). The
stages up to detailed routing ran once; the final stage was started again
after changes to its scripts only, each time from the routed database, and
the last start was `make final` at `08eb965` (record: Run m15). Sign-off of
its final database (`signoff run --record` at `7e98bc3`, run m15):
**SIGNOFF PASS** (28 checks passed; `frozen`, `antenna`, `rebuilt`,
`levels`, `faults` and `record` not applicable): setup +5.4 ps and hold
+4.8 ps at worst over every mode and corner, 105.8 mW, 23,646 um2 of cells,
135,650 cells after synthesis. The project's own checks of the final
database (`check-final`, `check-floorplan-final`) and the pin-order check
pass. `signoff run --release` has not been run on it.

Against release 1.0 (run m14), the flow of release 1.1:

- registers only the correlator lanes' information bits (`make lane-proof`
  proves the change), so `rtl` passes;
- applies the don't-use list before every repair: no SLVT sequential cell
  (run m14: 332);
- corrects each macro's clock lead at the tree stage by measurement, with
  the lead read as the hold check reads it: no hold buffer at the macro
  inputs (run m14: 1,128);
- repairs before routing with margins from run m14's global-route to
  routed correlation (setup 20 ps, slew 25%), and repairs `shift` removal
  at the tree stage: the final stage changed 16 cells (run m14: 155 and 29);
- repairs in an ECO round only when a check fails, and a round that changes
  cells routes the whole block again, globally and in detail, up to
  iteration 30, in place of the held routing: no routing or DRC violation
  (run m14: 273 and 73 corner-spacing markers). Threshold-voltage twins,
  which keep every wire, can be tried first (`AOA_ECO_TWINS=1`); they are
  off, since the repair after them crashed on run m15.

Open:

- The kit-update ECO of release 1.1 has not run to its end: its first round
  on run m15's final database (before its last routing) was stopped, and it
  needs about two hours, then its sign-off about 45 minutes. The
  `dursley_aoa_eco` rows in `signoff/pending` still give release 1.0's
  figures (run k6). Release 1.1 is therefore not tagged.
- `make signoff` has not run in one piece: its steps ran as listed in the
  record of run m15 (about 12 hours in all over three sessions).
- Detailed routing peaks at 46.5 GB (run m15), above the 36 GB aimed at.
- The integration notes give run m15's figures for the frozen block and
  still run k6's for the ECO database.

Release 1.0 (tag `v1.0`, commit `d7507e3`) is not signed off: both its
databases (runs m14 and k6) miss `routing` and `drc` on corner-spacing
markers from the held ECO routing. Earlier steps and runs are in
[Runs](runs/index.rst), section History.

## Targets and measured results

Release 1.1's frozen database (run m15) signs off with the figures in
section Status; the table below still gives release 1.0's figures.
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, in `build/`; `make final` ends with the scripted ECO on the routed database: rounds that time both modes on extracted parasitics and, when a check fails, repair slew, setup, hold and removal with their margins and route the whole block again (`flow/eco_route.tcl`), until a round leaves nothing to route or three have run; a finished round is kept when make runs again |
| `make signoff` | the release's sign-off: the flow to the final database, then the kit-update ECO beside the frozen views, then `make signoff-frozen` (`signoff run --record` beside the project's own checks of the final database), `make signoff-eco` and the ECO's views side by side, and the pin-order check; start and end times go to `build/signoff_times.txt` |
| `make scan-shift`, `make four-state`, `make check-final`, `make check-floorplan-final` | the project's own checks of the final database, each also run by `make signoff` |
| `make scan-shift-selftest`, `make four-state-selftest`, `make check-final-selftest`, `make scan-restitch-selftest`, `make port-buffers-selftest`, `make eco-names-selftest`, `make eco-held-selftest` | each own check, or guard, on a spoiled input, where it must fail or act |
| `make macro-clock` | each macro's clock arrival against its channel registers, and the hold buffers at its pins (a report) |
| `make clock-pins` | the worst register clock-pin slew and the port registers' clock arrivals around their mean, on placement estimates or on a given SPEF (a report) |
| `make kit-update`, `make kit-check`, `make kit-check-selftest` | the late kit update's run-time copy under `build/kit/`, its comparison with the installed kit, and that comparison on a spoiled copy |
| `make eco`, `make eco-check`, `make eco-budget-selftest` | the kit-update ECO on the frozen routed database (`build/eco/`): banned cells swapped for their twins and a first repair on the kit's parasitics, then timing rounds until one leaves nothing to route (at most three), each routing the whole block again when it changes cells; its own targets (no banned cell, at most 5% of cells changed beyond the swaps, macros and grid unchanged), and those targets on spoiled copies |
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
