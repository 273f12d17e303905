# Dursley-AOA: synthesis, floorplan and placement through OpenROAD-flow-scripts, and CI

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD     := build
ORFS_WORK := $(BUILD)/orfs
RESULTS   := $(ORFS_WORK)/results/asap7/dursley_aoa/base
LOGS      := $(ORFS_WORK)/logs/asap7/dursley_aoa/base
OUT       := $(BUILD)/dursley_aoa
STAMPS    := $(BUILD)/stamps

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. It keeps the platform's bans on small cells, frees the scan flops and
# clock gates, and adds DFFHQx4, which has no scan twin. Sequential cells
# and clock gates stay LVT (specification, section Clocks, resets and
# modes): without the SLVT ones on the list, the timing repair swapped 207
# scan flops to SLVT in run m4.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# The frozen outline's cell area (specification, section RTL freeze), held
# since the RTL changed after freeze.
AOA_CELL_AREA ?= 19390.5

ORFS_ARGS := DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base NUM_CORES=8 \
  DONT_USE_CELLS='$(DONT_USE)' AOA_CELL_AREA='$(AOA_CELL_AREA)'
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)

# Stage inputs
# Each stage's stamp is named by a hash of its inputs' content and of the
# previous stage's stamp, so a stage is redone when an input changes, whatever
# the files' dates.
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SYNTH_INPUTS     := $(RTL_FILES) constraints/dursley_aoa.sdc flow/config.mk flow/synth.mk flow/synth_registers.tcl
FLOORPLAN_INPUTS := flow/floorplan.mk flow/outline.tcl flow/floorplan.tcl flow/pdn.tcl flow/m7_reserve.tcl
PLACE_INPUTS     := flow/place.mk flow/scan_swap.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/resize_pre.tcl flow/resize_post.tcl flow/detail_place_post.tcl
CTS_INPUTS       := flow/cts.mk flow/cts_pre.tcl flow/clock_gates.tcl flow/clock_report.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/scan_restitch.tcl flow/port_buffers.tcl \
                    flow/cts_removal.tcl flow/timing_modes.tcl
ROUTE_INPUTS     := flow/route.mk flow/route_pre.tcl flow/route_post.tcl flow/final_pre.tcl
ECO_INPUTS       := flow/eco_timing.tcl flow/timing_modes.tcl flow/eco_round.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/eco_names.tcl

content_hash = $(firstword $(shell (echo '$(subst ',,$(1))'; cat $(2)) | sha1sum))
SYNTH_HASH     := $(call content_hash,$(filter-out WORK_HOME=%,$(ORFS_ARGS)) $(SYNTH_INPUTS),$(SYNTH_INPUTS))
FLOORPLAN_HASH := $(call content_hash,$(SYNTH_HASH),$(FLOORPLAN_INPUTS))
GLOBAL_HASH    := $(call content_hash,$(FLOORPLAN_HASH),$(PLACE_INPUTS))
DETAIL_HASH    := $(call content_hash,$(GLOBAL_HASH),/dev/null)
CTS_HASH       := $(call content_hash,$(DETAIL_HASH),$(CTS_INPUTS))
ROUTE_HASH     := $(call content_hash,$(CTS_HASH),$(ROUTE_INPUTS))
# Detailed routing and the final stage's ECO rounds run on ROUTE_THREADS
# threads (the stages before them on 8). Their stamps carry the count, so a
# run on another count is a new run rather than a resumed one.
ROUTE_THREADS  ?= 14
# Detailed routing runs in parts, each a session of its own that writes a
# database (flow/detail_route_part.tcl): DRT_PARTS lists the iteration at
# which each part ends, the last being the flow's last iteration
# (DETAILED_ROUTE_END_ITERATION, flow/route.mk). A part that has ended leaves
# a mark, so a make after a session's end starts at the next part.
DRT_PARTS      ?= 0 6
DRT_INPUTS     := flow/detail_route_part.tcl flow/wire_check.tcl
DRT_HASH       := $(call content_hash,$(ROUTE_HASH) ROUTE_THREADS=$(ROUTE_THREADS) DRT_PARTS=$(DRT_PARTS),$(DRT_INPUTS))
# ECO_ROUTE is the rounds' routing mode (flow/eco_round.tcl): whole routes
# the changed nets beside the kept wires, reroute the whole block again.
# Mode reroute (run m16's final database) took 127 to 177 minutes a round on
# run m16's machine, and would take about 5 to 7 hours at the pace of run
# m17's first routing iteration, more than a session holds; its
# new wires on unchanged nets cost run m16's first round 45 slew misses and
# setup -24.2 ps. So whole is the default. On ORFS's small gcd block it
# routed to no violation; at full size (run m19) its first round took the
# whole die through each iteration (28 min each) and had not ended in its
# session.
ECO_ROUTE      ?= whole
ECO_HASH       := $(call content_hash,$(DRT_HASH) ECO_ROUTE=$(ECO_ROUTE),$(ECO_INPUTS))

SYNTH_STAMP     := $(STAMPS)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
GLOBAL_STAMP    := $(STAMPS)/global_place.$(GLOBAL_HASH)
DETAIL_STAMP    := $(STAMPS)/detail_place.$(DETAIL_HASH)
CTS_STAMP       := $(STAMPS)/cts.$(CTS_HASH)
GRT_STAMP       := $(STAMPS)/global_route.$(ROUTE_HASH)
ROUTE_STAMP     := $(STAMPS)/route.$(DRT_HASH)
FINAL_STAMP     := $(STAMPS)/final.$(DRT_HASH)
ECO_STAMP       := $(STAMPS)/eco.$(ECO_HASH)

.PHONY: signoff-frozen signoff-eco lane-proof lane-proof-selftest synth floorplan global_place place cts global_route route final ci-flow check-flow check-floorplan check-floorplan-selftest check-final check-final-selftest check-floorplan-final ci signoff clean macro-clock clock-pins picture scan-restitch-selftest port-buffers-selftest eco-names-selftest eco-held-selftest wire-check-selftest
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
global_place: $(GLOBAL_STAMP)
place: $(DETAIL_STAMP)
cts: $(CTS_STAMP)
global_route: $(GRT_STAMP)
route: $(ROUTE_STAMP)
final: $(ECO_STAMP)

# Stages
$(SYNTH_STAMP):
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -f $(STAMPS)/*
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(OUT) $(STAMPS)
	cp $(RESULTS)/1_2_yosys.v $(OUT)/synth.v
	touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/global_place.* $(STAMPS)/detail_place.*
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(OUT)/floorplan.odb
	touch $@

$(GLOBAL_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/global_place.* $(STAMPS)/detail_place.*
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(OUT)/placed.odb
	touch $@

$(DETAIL_STAMP): | $(GLOBAL_STAMP)
	rm -f $(STAMPS)/detail_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $(OUT)/placed.odb
	touch $@

$(CTS_STAMP): | $(DETAIL_STAMP)
	rm -f $(STAMPS)/cts.* $(STAMPS)/global_route.* $(STAMPS)/route.* $(STAMPS)/final.* $(STAMPS)/eco.*
	$(ORFS) clean_cts
	$(ORFS) do-4_1_cts do-4_cts
	$(ORFS) run RUN_SCRIPT=flow/cts_removal.tcl RUN_LOG_NAME_STEM=4_2_cts_removal \
	  AOA_ODB=$(RESULTS)/4_1_cts.odb AOA_OUT=$(RESULTS)/4_cts.odb
	cp $(RESULTS)/4_cts.odb $(OUT)/cts.odb
	touch $@

$(GRT_STAMP): | $(CTS_STAMP)
	rm -f $(STAMPS)/global_route.* $(STAMPS)/route.* $(STAMPS)/final.* $(STAMPS)/eco.*
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(OUT)/global_route.odb
	touch $@

# Detailed routing's memory grew with its progress to 49 GB on run m4 and
# 47.8 GB on run m5 (8 threads), and stayed there. The router frees each
# region's working data when the region is done, but the C library's
# allocator kept the freed memory of its threads' arenas. With jemalloc, which
# gives freed pages back after two seconds, the resident size follows what is
# in use, and falls to a few GB between the router's batches of workers: run
# m11 peaked at 42.6 GB (run m5: 47.8 GB) and held 2.9 GB after its first
# iteration. The peak itself, one batch's working data, stays: a batch has a
# fixed number of workers whatever the thread count (run m5's record), so
# the count sets the time rather than the peak. Run m14 is the first to
# route on 14 threads (ROUTE_THREADS), where runs m11 and m13 used 8.
# The routing and ECO stages run with it; a missing library stops them.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
WITH_JEMALLOC = test -f $(JEMALLOC) || { echo "$(JEMALLOC) is missing (Debian package libjemalloc2)"; exit 1; }; \
  LD_PRELOAD=$(JEMALLOC) MALLOC_CONF="background_thread:true,dirty_decay_ms:2000,muzzy_decay_ms:0"
$(ROUTE_STAMP): | $(GRT_STAMP)
	rm -f $(STAMPS)/route.* $(STAMPS)/final.* $(STAMPS)/eco.*
	from=0; in=5_1_grt.odb; k=0; \
	for to in $(DRT_PARTS); do \
	  k=$$((k + 1)); \
	  if [ $$k -lt $(words $(DRT_PARTS)) ]; then out=5_2_route_to$$to.odb; last=0; else out=5_2_route.odb; last=1; fi; \
	  if [ $$last = 0 ] && [ -f $(RESULTS)/5_2_route_to$$to.$(DRT_HASH) ] && [ -f $(RESULTS)/$$out ]; then \
	    echo "Detailed routing: iterations $$from to $$to kept from an earlier run of the same inputs"; \
	  else \
	    $(WITH_JEMALLOC) $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=flow/detail_route_part.tcl RUN_LOG_NAME_STEM=5_2_route_$$from-$$to \
	      AOA_DRT_IN=$$in AOA_DRT_OUT=$$out AOA_DRT_FROM=$$from AOA_DRT_TO=$$to AOA_DRT_LAST=$$last || exit 1; \
	    if [ $$last = 0 ]; then touch $(RESULTS)/5_2_route_to$$to.$(DRT_HASH); fi; \
	  fi; \
	  in=$$out; from=$$((to + 1)); \
	done
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(OUT)/route.odb
	touch $@

$(FINAL_STAMP): | $(ROUTE_STAMP)
	rm -f $(STAMPS)/final.* $(STAMPS)/eco.*
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.gds $(OUT)/final.gds
	touch $@

# Scripted ECO on the routed database. A timing round times both modes on
# extracted parasitics and repairs what fails there (slew, capacitance,
# setup, hold, removal); when it changes cells, the block is routed again
# globally and in detail (flow/eco_timing.tcl, flow/eco_route.tcl), or, with
# ECO_ROUTE=whole, only the changed nets and the nets beside changed cells,
# with every other wire kept. Then
# internal nets that carry a port's name are renamed (connectivity and
# wiring unchanged), since the netlist writer would join them to the port.
# It writes the level's final database and GDS.
# Rounds follow one another until one leaves no net to route (FLW-1058), at most
# ECO_ROUNDS. Each repairs setup with ECO_SETUP_MARGIN to spare, since the
# nets that it changes are estimated until they are routed (run k6's kit
# ECO lost 12 ps that way), and only the nets that it changed and those
# beside changed cells are routed again (ECO_ROUTE whole, the default).
# A round that has ended leaves a mark named by the stage's hash, and a
# later make keeps its database, so the stage resumes after a session's end.
# ECO_FROM_ROUND resumes the rounds by hand: with N above 1, round N starts
# from round N-1's database in the results folder; with N above ECO_ROUNDS
# no round runs, and round N-1's database is the stage's result.
ECO_ROUNDS       ?= 3
ECO_SETUP_MARGIN ?= 20
ECO_FROM_ROUND   ?= 1
TIMING_ECO := $(ORFS_WORK)/results/asap7/dursley_aoa/eco
ORFS_ECO   := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS_ARGS))
$(ECO_STAMP): | $(FINAL_STAMP)
	rm -f $(STAMPS)/eco.*
	round=$(ECO_FROM_ROUND); start=$(RESULTS)/6_final.odb; \
	if [ $$round -gt 1 ]; then start=$(RESULTS)/6_eco_timing_$$((round - 1)).odb; test -f $$start || exit 1; fi; \
	while [ $$round -le $(ECO_ROUNDS) ]; do \
	  if [ -f $(RESULTS)/6_eco_timing_$$round.$(ECO_HASH) ]; then \
	    echo "ECO: round $$round kept from an earlier run of the same inputs"; \
	  else \
	    $(WITH_JEMALLOC) $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$$round \
	      SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) AOA_ECO_ROUTE=$(ECO_ROUTE) AOA_ODB=$$start AOA_OUT=$(RESULTS)/6_eco_timing_$$round.odb || exit 1; \
	    touch $(RESULTS)/6_eco_timing_$$round.$(ECO_HASH); \
	  fi; \
	  start=$(RESULTS)/6_eco_timing_$$round.odb; \
	  if grep -q "FLW-1058" $(LOGS)/eco_timing_$$round.log; then break; fi; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then echo "ECO: $(ECO_ROUNDS) rounds, each changed cells"; fi; \
	  round=$$((round + 1)); \
	done; \
	cp $$start $(RESULTS)/6_eco_timing.odb
	$(ORFS) run RUN_SCRIPT=flow/eco_names.tcl RUN_LOG_NAME_STEM=eco_names \
	  AOA_ODB=$(RESULTS)/6_eco_timing.odb AOA_OUT=$(OUT)/final.odb
	mkdir -p $(TIMING_ECO)
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=eco_def \
	  ODB_FILE=$(OUT)/final.odb DEF_FILE=$(TIMING_ECO)/6_final.def
	$(ORFS_ECO) do-gds
	cp $(TIMING_ECO)/6_final.gds $(OUT)/final.gds
	touch $@

# Checks
# The flow check fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply. The floorplan check holds
# the database and the settings to the plan.
check-flow: $(GLOBAL_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow AOA_ODB=$(OUT)/placed.odb

check-floorplan: $(GLOBAL_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  AOA_ODB=$(OUT)/placed.odb AOA_FLOORPLAN_ODB=$(OUT)/floorplan.odb

# The floorplan check must fail on a spoiled copy of the placed database,
# with a failure for each spoiled item.
check-floorplan-selftest: $(GLOBAL_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/spoil_placement.tcl RUN_LOG_NAME_STEM=spoil_placement \
	  AOA_ODB=$(OUT)/placed.odb AOA_BAD_ODB=$(OUT)/spoiled.odb
	! $(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_spoiled \
	  AOA_ODB=$(OUT)/spoiled.odb AOA_FLOORPLAN_ODB=$(OUT)/floorplan.odb > $(OUT)/check_floorplan_spoiled.log 2>&1
	grep -q "FAIL: measurement row on the south edge" $(OUT)/check_floorplan_spoiled.log
	grep -q "FAIL: 16 scan chains" $(OUT)/check_floorplan_spoiled.log
	grep -q "FAIL: M7 tracks reserved" $(OUT)/check_floorplan_spoiled.log
	grep -q "Floorplan check failed" $(OUT)/check_floorplan_spoiled.log
	@echo "Floorplan check fails on the spoiled database, as it must"

ci-flow: global_place check-flow

ci:
	signoff run signoff/dursley_aoa.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
	$(MAKE) --no-print-directory ci-flow
	signoff run signoff/dursley_aoa.toml --early $(OUT)/placed.odb --out $(BUILD)/signoff_early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-selftest

AOA_FINAL_ODB ?= $(OUT)/final.odb
check-final: $(ECO_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/check_final.tcl RUN_LOG_NAME_STEM=check_final AOA_ODB=$(AOA_FINAL_ODB)

# The final check must fail on a copy with 30% of the instances in SLVT and
# an SLVT scan flop.
check-final-selftest: $(ECO_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/spoil_slvt.tcl RUN_LOG_NAME_STEM=spoil_slvt \
	  AOA_ODB=$(OUT)/final.odb AOA_BAD_ODB=$(OUT)/spoiled_slvt.odb
	! $(ORFS) run RUN_SCRIPT=flow/check_final.tcl RUN_LOG_NAME_STEM=check_final_spoiled \
	  AOA_ODB=$(OUT)/spoiled_slvt.odb > $(OUT)/check_final_spoiled.log 2>&1
	grep -q "FAIL: SLVT" $(OUT)/check_final_spoiled.log
	grep -q "FAIL: [0-9]* SLVT sequential cells" $(OUT)/check_final_spoiled.log
	@echo "Final check fails on the spoiled database, as it must"

check-floorplan-final: $(ECO_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  AOA_ODB=$(OUT)/final.odb AOA_FLOORPLAN_ODB=$(OUT)/floorplan.odb

include flow/gate_checks.mk
include flow/kit.mk
include eco/eco.mk
include flow/views.mk

# Sign-off
# The frozen level: signoff run and the project's own checks of the final
# database side by side (sign-off's output goes to build/signoff.log and is
# shown at the end; its figures are written to runs/signoff.csv). The
# kit-update ECO has its own sign-off configuration and checks (its figures
# go to runs/signoff.csv under dursley_aoa_eco).
signoff-frozen: final
	status=0; \
	signoff run signoff/dursley_aoa.toml --record --out $(BUILD)/signoff > $(BUILD)/signoff.log 2>&1 & pid=$$!; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	wait $$pid || status=1; \
	cat $(BUILD)/signoff.log; \
	exit $$status

signoff-eco: eco
	status=0; \
	signoff run signoff/dursley_aoa_eco.toml --record --out $(BUILD)/signoff_eco > $(BUILD)/signoff_eco.log 2>&1 & pid=$$!; \
	$(MAKE) --no-print-directory eco-check || status=1; \
	$(MAKE) --no-print-directory check-final AOA_FINAL_ODB=$(BUILD)/eco/final.odb || status=1; \
	wait $$pid || status=1; \
	cat $(BUILD)/signoff_eco.log; \
	exit $$status

# The release's sign-off, from an empty build folder or resumed through the
# stamps. The frozen block's sign-off (about 20 GB) and views run first, side
# by side, so that its figures do not wait for the kit ECO. The kit ECO, whose
# detailed routing peaks near 46 GB, then runs alone, and its sign-off and
# views follow side by side. With KIT_ECO_BESIDE=1 the kit ECO starts beside
# the frozen sign-off instead: its kit swap, timing repair and global routing
# come first (about 20 minutes), so its detailed routing meets only the end
# of the frozen sign-off, and the whole takes about 40 minutes less; the two
# together need more than the machine's 47 GB, so this wants swap space.
# Every step after the final stage runs even when another fails, and the
# target fails if any did. Start and end times go to
# build/signoff_times.txt.
KIT_ECO_BESIDE ?= 0
SIGNOFF_STEP = $(MAKE) --no-print-directory $(1) > $(BUILD)/make_$(1).log 2>&1
signoff:
	mkdir -p $(BUILD)
	echo "start $$(date -u +%FT%TZ) $$(git rev-parse --short HEAD 2>/dev/null) KIT_ECO_BESIDE=$(KIT_ECO_BESIDE)" >> $(BUILD)/signoff_times.txt
	status=0; \
	$(MAKE) --no-print-directory final || { echo "final failed $$(date -u +%FT%TZ)" >> $(BUILD)/signoff_times.txt; exit 1; }; \
	echo "final $$(date -u +%FT%TZ)" >> $(BUILD)/signoff_times.txt; \
	$(call SIGNOFF_STEP,signoff-frozen) & frozen=$$!; \
	if [ "$(KIT_ECO_BESIDE)" = 1 ]; then $(call SIGNOFF_STEP,eco) & eco=$$!; fi; \
	$(call SIGNOFF_STEP,views) || status=1; \
	wait $$frozen || status=1; \
	echo "signoff-frozen $$(date -u +%FT%TZ)" >> $(BUILD)/signoff_times.txt; \
	if [ "$(KIT_ECO_BESIDE)" = 1 ]; then wait $$eco || status=1; else $(call SIGNOFF_STEP,eco) || status=1; fi; \
	echo "eco $$(date -u +%FT%TZ)" >> $(BUILD)/signoff_times.txt; \
	$(call SIGNOFF_STEP,signoff-eco) & eco=$$!; \
	$(call SIGNOFF_STEP,views-eco) || status=1; \
	wait $$eco || status=1; \
	$(MAKE) --no-print-directory pin-order-check || status=1; \
	for step in signoff-frozen views eco signoff-eco views-eco; do echo "== $$step"; tail -n 40 $(BUILD)/make_$$step.log; done; \
	echo "end $$(date -u +%FT%TZ) status $$status" >> $(BUILD)/signoff_times.txt; \
	exit $$status

clean:
	rm -rf $(ORFS_WORK) $(OUT) $(STAMPS) $(BUILD)/eco $(BUILD)/kit

# Layout picture of a stage's database, for the run records
# (make picture PICTURE_ODB=build/dursley_aoa/placed.odb PICTURE=runs/NAME.png)
PICTURE_ODB ?= $(OUT)/final.odb
PICTURE     ?= runs/layout.png
picture:
	AOA_ODB=$(PICTURE_ODB) AOA_DUMP=$(BUILD)/picture.txt openroad -exit -no_splash flow/layout_picture.tcl
	$${PYTHON_EXE:-python3} flow/layout_picture.py $(BUILD)/picture.txt $(PICTURE)

# Macro clock arrival and hold buffers at the macro pins, on a stage's database
# (make macro-clock MACRO_CLOCK_ODB=build/dursley_aoa/cts.odb)
MACRO_CLOCK_ODB ?= $(OUT)/final.odb
macro-clock:
	$(ORFS) run RUN_SCRIPT=flow/report_macro_clock.tcl RUN_LOG_NAME_STEM=macro_clock AOA_ODB=$(MACRO_CLOCK_ODB)

# Clock-pin slew and port-register skew of a stage's database, on placement
# estimates (make clock-pins CLOCK_PINS_ODB=build/dursley_aoa/global_route.odb)
CLOCK_PINS_ODB ?= $(OUT)/global_route.odb
clock-pins:
	$(ORFS) run RUN_SCRIPT=flow/report_clock_pins.tcl RUN_LOG_NAME_STEM=clock_pins AOA_ODB=$(CLOCK_PINS_ODB)

# The port buffer pass must find and buffer again the two ports whose buffers
# are bypassed on a copy of the placed database.
port-buffers-selftest: $(DETAIL_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/spoil_ports.tcl RUN_LOG_NAME_STEM=spoil_ports \
	  AOA_ODB=$(OUT)/placed.odb > $(OUT)/spoil_ports.log 2>&1
	grep -q "FLW-0962.*2 ports buffered again: scan_in\[2\], scan_out\[2\]" $(OUT)/spoil_ports.log
	grep -q "FLW-0964" $(OUT)/spoil_ports.log
	@echo "Port buffer pass buffers the two bypassed ports again, as it must"

# The ECO's name repair must rename the one internal net that a spoiled copy
# of the final database names after a port.
eco-names-selftest: $(ECO_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/spoil_names.tcl RUN_LOG_NAME_STEM=spoil_names \
	  AOA_ODB=$(OUT)/final.odb AOA_BAD_ODB=$(OUT)/spoiled_names.odb
	$(ORFS) run RUN_SCRIPT=flow/eco_names.tcl RUN_LOG_NAME_STEM=eco_names_spoiled \
	  AOA_ODB=$(OUT)/spoiled_names.odb AOA_OUT=$(OUT)/spoiled_names_eco.odb > $(OUT)/eco_names_spoiled.log 2>&1
	grep -q "scan_out\[0\] -> scan_out_0_internal" $(OUT)/eco_names_spoiled.log
	grep -q "FLW-0970.* 1 internal nets renamed" $(OUT)/eco_names_spoiled.log
	@echo "The ECO renames the one net named after a port, as it must"

# The wire check after each part of detailed routing must fail on the global
# route's database, in which no net has a wire yet.
wire-check-selftest: $(GRT_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/wire_check_selftest.tcl RUN_LOG_NAME_STEM=wire_check_selftest AOA_ODB=$(OUT)/global_route.odb
	@echo "The wire check fails on a database without wires, as it must"

# The held routing's last step must refuse a database in which one net has
# no wire, and its marker filter a report with a marker that has no box.
eco-held-selftest: $(ECO_STAMP)
	$(ORFS) run RUN_SCRIPT=flow/spoil_held.tcl RUN_LOG_NAME_STEM=spoil_held \
	  AOA_ODB=$(OUT)/final.odb AOA_BAD_ODB=$(OUT)/spoiled_held.odb > $(OUT)/spoil_held.log 2>&1
	! $(ORFS) run RUN_SCRIPT=flow/eco_held/finish.tcl RUN_LOG_NAME_STEM=eco_held_spoiled \
	  AOA_ODB=$(OUT)/spoiled_held.odb AOA_OUT=$(OUT)/spoiled_held_out.odb > $(OUT)/eco_held_spoiled.log 2>&1
	grep -q "FLW-1076.* 1 nets without wire" $(OUT)/eco_held_spoiled.log
	@echo "The held routing refuses a net without wire, as it must"
	printf 'violation type: Corner Spacing\n\tsrcs: net:a net:b\n' > $(OUT)/spoiled_markers.rpt
	! openroad -python -no_splash -exit flow/eco_held/filter_markers.py $(RESULTS)/6_final.odb $(OUT)/final.odb \
	  $(OUT)/spoiled_markers.rpt $(OUT)/spoiled_markers_kept.rpt > $(OUT)/spoiled_markers.log 2>&1
	grep -q "marker without bbox or sources" $(OUT)/spoiled_markers.log
	@echo "The held routing's marker filter refuses a marker without its box, as it must"

# The scan reordering's guard must stop a reordering that moves functional
# loads (the chain end joined as in run m3).
scan-restitch-selftest: $(DETAIL_STAMP)
	! $(ORFS) run RUN_SCRIPT=flow/spoil_restitch.tcl RUN_LOG_NAME_STEM=spoil_restitch \
	  AOA_ODB=$(OUT)/placed.odb > $(OUT)/spoil_restitch.log 2>&1
	grep -q "FLW-0947" $(OUT)/spoil_restitch.log
	@echo "Scan reordering stops when functional loads move, as it must"

# The correlator lanes' constant sum and carry bits, proved on the RTL; the
# self-test claims one sum bit too many, which must fail.
lane-proof:
	flow/proofs/lane_proof.sh $(BUILD)/proofs/lane

# One sum bit too many claimed constant, and a lane with a wrong constant carry bit
lane-proof-selftest:
	mkdir -p $(BUILD)/proofs
	! LANE_SUM_BITS=31:24 flow/proofs/lane_proof.sh $(BUILD)/proofs/lane_spoiled > $(BUILD)/proofs/lane_spoiled.log 2>&1
	grep -q "FAIL: lane 0: a constant claim" $(BUILD)/proofs/lane_spoiled.log
	grep -q "model found: FAIL" $(BUILD)/proofs/lane_spoiled/constants_0.log
	sed "s/assign carry_q\[1:0\] *= '0;/assign carry_q[1:0]         = 2'b01;/" rtl/aoa_corr_lane.sv > $(BUILD)/proofs/aoa_corr_lane_spoiled.sv
	! cmp -s rtl/aoa_corr_lane.sv $(BUILD)/proofs/aoa_corr_lane_spoiled.sv
	! LANE_RTL=$(BUILD)/proofs/aoa_corr_lane_spoiled.sv flow/proofs/lane_proof.sh $(BUILD)/proofs/lane_spoiled_rtl > $(BUILD)/proofs/lane_spoiled_rtl.log 2>&1
	grep -q "FAIL: lane 0: the new lane is not shown equivalent" $(BUILD)/proofs/lane_spoiled_rtl.log
	grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(BUILD)/proofs/lane_spoiled_rtl/equivalence_0.log
	@echo "The lane proof fails on a false constant claim and on a lane with a wrong constant, as it must"
