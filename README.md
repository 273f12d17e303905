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

![Final layout of run m16](runs/m16_final_layout.png)

The picture shows run m16's final database, the frozen block of the current
RTL (`make picture`), by unit: macros dark grey along
the south edge (the measurement buffer, purple channels) and the north edge
(the dictionaries, teal), the lower solver west (Gram-Schmidt red, correlator
green), the upper solver east (Gram-Schmidt orange, correlator yellow-green),
the squint stage magenta, the ingress blue, the report unit yellow, the
register ring's node navy, the FIFOs mint, the registers cyan, and buffers
and other cells light grey.

The design is described in the [Dursley-AOA specification](doc/specification.rst),
the ports, registers and procedures in the [Dursley-AOA interface](doc/interface.rst),
and the review of the plan in the [Design review](doc/design_review.rst). Runs and
their records are listed in [Runs](runs/index.rst).

## Status

The current RTL (commit `aeb75ce` and later) sends each pair packet's eight
records on consecutive cycles, so a pair packet no longer holds the report
stream while the squint stage works; the bench's short_solves run fails on the
RTL before it.

Closed:

- RTL and bench: `signoff run --only bench,coverage,mutants` on the current
  RTL passes (15 of 15 bench items, 99.4% of lines, 97.7% of branches,
  mutants 30 of 30 and 19 of 20, the survivor being the recorded equivalent
  mutant 99). A second draw (`--seed 2`) catches 26 of 30 and 19 of 20.
  CI runs the default draw.
- The last finished frozen database is run m16's, of the current RTL and
  constraints (`make signoff` of `aeb75ce`, final stage at `a2fa596`): it
  gives **SIGNOFF PASS** (`signoff run --record` at `ae893d3`, 28 checks
  passed), and the project's own checks of it pass (record: Run m16). That
  database was lost with its machine, and it was made with ECO rounds that
  routed the whole block again, which is no longer the default.

Open:

- The kit-update ECO of the current RTL and constraints: no ECO database of
  them exists, so nothing of it is signed off. The last finished ECO
  database is release 1.0's, run k6 (commit `0cbee1d`, on run m14's final
  database). It holds neither the report-stream repair nor the 30%
  shift-mode budget of the ring ports (its SDC gives them 3.6 ns), and it
  fails `routing` (1,004 markers) and `drc` (343), rows in `signoff/pending`.
- The frozen database that `make signoff` now makes: its final stage's ECO
  rounds route only the changed nets and those beside changed cells, with
  every other wire kept (`ECO_ROUTE=whole`, `KIT_ECO_ROUTE=whole`, the
  defaults). Run m19 (`make signoff` of `949fe5a`) repeated run m16 through
  detailed routing and is the first to run this mode at full size: its
  first round changed the same 200 cells as run m16's and routed 1,015 nets
  beside 149,175 kept wires, but the router still took the whole die
  through every iteration (28 min each), and a kept net's pin without an
  access point (DRT-1231) in the third iteration restarted the routing from
  its beginning, so the round had not ended when the work was landed
  (record: Run m19). Such a database has no sign-off yet, since run m16's
  does not stand for a database made another way.
- The flow does not fit in one session on this machine: run m19 reached the
  routed database in 4 h, and a final-stage round that routes took more
  than 1 h 30 min without ending, before the frozen sign-off, the kit ECO
  and its sign-off. The build folders of runs m16, m17 and m18 were lost
  with their machines between sessions.
- The second draw's five survivors (4 of 30, 1 of 20) are judged, by reading
  the RTL and not by proof, to change no port or only READ_DATA before the
  newest answer, which the interface leaves undefined (record: Run m16).
- Detailed routing peaks at 46.1 GB (run m19), above the 36 GB aimed at.
- Release 1.1 is not made. Release 1.0 (tag `v1.0`, commit `d7507e3`) is
  not signed off.

The integration notes give run m16's figures for the frozen block and run
k6's for the ECO database.

## Targets and measured results

Figures of the frozen database are run m16's (current RTL, `make signoff` of
`aeb75ce`, final stage at `a2fa596`, `signoff run --record` at `ae893d3`);
those of the ECO database are run k6's (release 1.0, RTL before the report
repair, `make eco` of `4ec9b3c` with the timing rounds of `0cbee1d` on run
m14's database, `make signoff-eco`). Bench figures are the current RTL's.

| target | specification | frozen database (run m16) | ECO database on the updated kit (run k6) |
|---|---|---|---|
| core clock, setup | 1.0 ns, 3% uncertainty, 5% derates, at SS, TT and FF | +5.3 ps at worst; `slack` passes | +10.1 ps at worst; `slack` passes |
| hold and removal | 8 ps uncertainty, every corner, both modes | hold +3.3 ps, removal +15.9 ps at worst | +7.4 ps at worst |
| port budgets | estimate stream 400 ps, reports 500 ps, ring 3.6 ns; 30% of the period in `shift` | `sdc` and `slack` pass; port registers' clock arrivals within 13.3 ps (sign-off's port skew) | the SDC before `d378327` (ring ports at 3.6 ns in `shift` too); within 15.5 ps on `clk` and 11.8 ps on `ring_clk` at SS |
| clock slew | 60 ps at TT | 32.8 ps; `clocks` passes | 41.7 ps; `clocks` passes |
| slew and capacitance | the Liberty limits (320 ps slew) | `electrical` passes | `electrical` passes |
| outline | die 73,200 to 73,350 um2, 1.5:1 | 332.59 x 220.32 um (73,275 um2) | kept (`frozen` passes) |
| routing and DRC | no class beyond a stock block's | `routing`, `drc` and `lvs` pass | `lvs` passes; `routing` 1,004 and `drc` 343 markers (open) |
| static IR drop | 2.5% per rail | 1.107% on VSS, 0.961% on VDD at 105.9 mW | 1.108% on VSS, 0.961% on VDD at 106.1 mW |
| SLVT share | at most 25% of instances | 6.1% of logic and clock cells, no SLVT sequential cell | 5.3% |
| kit update | no banned cell, at most 5% of cells changed, macros and grid kept | | no banned cell; 0.35% changed; macros and grid kept |
| size | ceiling 270,000 cells | 126,296 cells counted by `size`; 23,783 um2 of cells | 23,615 um2 of cells |
| occasion | at most 625,000 cycles | 387,183 cycles (bench workload) | |
| cycles beyond the sweeps | at most 57,856 | 37,658 (bench workload) | |
| pair interval | at most 6,308 cycles (bench check) | 6,045 cycles (bench workload) | |

## Building and testing

The project needs these tools, as installed on the build machine:
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, Python 3 with NumPy, jemalloc (Debian package `libjemalloc2`,
for detailed routing and the ECO stages), and the `signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` verdict signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check, and that check's own test on a spoiled database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, in `build/`; `make route` runs detailed routing in parts, each a session that writes a database and leaves a mark (`DRT_PARTS`, default `0 6`: iteration 0, then iterations 1 to 6 stepped with the router's own schedule, `flow/detail_route_part.tcl`), so that make resumes after the last part that ended; `make final` ends with the scripted ECO on the routed database: rounds that time both modes on extracted parasitics and, when a check fails, repair slew, setup, hold and removal with their margins and route the changed nets and those beside changed cells with every other wire kept (`flow/eco_route.tcl`; with `ECO_ROUTE=reroute` the whole block again), until a round leaves nothing to route or three have run; a finished round is kept when make runs again |
| `make signoff` | the release's sign-off: the flow to the final database, then `make signoff-frozen` (`signoff run --record` beside the project's own checks of the final database) beside the frozen views, then the kit-update ECO, then `make signoff-eco` beside the ECO's views, and the pin-order check; with `KIT_ECO_BESIDE=1` the kit ECO starts beside the frozen sign-off instead (about 40 minutes sooner, with more than the machine's 47 GB in use, so swap space is needed); start and end times go to `build/signoff_times.txt` |
| `make scan-shift`, `make four-state`, `make check-final`, `make check-floorplan-final` | the project's own checks of the final database, each also run by `make signoff` |
| `make scan-shift-selftest`, `make four-state-selftest`, `make check-final-selftest`, `make scan-restitch-selftest`, `make port-buffers-selftest`, `make eco-names-selftest`, `make wire-check-selftest` | each own check, or guard, on a spoiled input, where it must fail or act |
| `make macro-clock` | each macro's clock arrival against its channel registers, and the hold buffers at its pins (a report) |
| `make clock-pins` | the worst register clock-pin slew and the port registers' clock arrivals around their mean, on placement estimates or on a given SPEF (a report) |
| `make kit-update`, `make kit-check`, `make kit-check-selftest` | the late kit update's run-time copy under `build/kit/`, its comparison with the installed kit, and that comparison on a spoiled copy |
| `make eco`, `make eco-check`, `make eco-budget-selftest` | the kit-update ECO on the frozen routed database (`build/eco/`): banned cells swapped for their twins and a first repair on the kit's parasitics, then timing rounds until one leaves nothing to route (at most three), each routing the changed nets and those beside changed cells when it changes cells (with `KIT_ECO_ROUTE=reroute` the whole block again); its own targets (no banned cell, at most 5% of cells changed beyond the swaps, macros and grid unchanged), and those targets on spoiled copies |
| `make views`, `make views-eco`, `make views-compare` | the hand-off views of the frozen and the ECO database under `build/views/`, and the timing models' port arcs against the block's own paths |
| `make lane-proof`, `make lane-proof-selftest` | for every lane, a SAT proof that the frozen correlator lane's (`flow/proofs/aoa_corr_lane_frozen.sv`) sum bits 31:25 are always 1 and its outer carry bits always 0, and an induction proof that the lane in `rtl/`, which has constants for those bits, equals the frozen lane from the first lane clock on; and the proof failing on a false constant claim and on a lane with a wrong constant |
| `make pin-order`, `make pin-order-check`, `make pin-order-selftest` | the pin order for the top from a database, its comparison with `constraints/dursley_aoa_pins.csv`, and that comparison on a spoiled copy |
| `python3 model/make_cases.py` | writes the bench's cases under `tests/cases/` from the reference model |

Two ECO methods that the layout no longer uses stay in the tree, outside the
build and CI: the held routing of the changed nets (`flow/eco_held/`, chosen
with `AOA_ECO_ROUTE=held`, with `make eco-held-selftest`), last run on the
block for release 1.0 at commit `d7507e3` (runs m14 and k6), and the replay of
one ECO edit on the flow's small `gcd` block (`flow/eco_replay/`, run e1,
commit `df02cd4`).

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
