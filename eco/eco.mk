# Kit-update ECO: the frozen routed database on the late kit release

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
DONT_USE  ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# The frozen database and the kit, with the targets that make them
ECO_START        ?= $(BUILD)/dursley_aoa/final.odb
ECO_START_TARGET ?= final
ECO_SYNTH        ?= $(BUILD)/dursley_aoa/synth.v
KIT              ?= $(BUILD)/kit
KIT_TARGET       ?= kit-update

# The kit ECO runs beside the frozen views (2 threads) in make signoff, and
# its rounds route in detail: 12 threads keep the machine's 15 cores busy
# without oversubscribing them. Runs repeat at a fixed count.
ECO_CORES   ?= 12
ECO_SETUP_MARGIN ?= 20
ECO_OUT     := $(BUILD)/eco
ECO_WORK    := $(ECO_OUT)/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/dursley_aoa/kit
ECO_ORFS    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=kit NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(DONT_USE)'

# With ECO_STOP=global_route the round ends after global routing, for trials.
ECO_STOP ?=

.PHONY: eco
eco: $(ECO_OUT)/final.gds $(ECO_OUT)/synth.v

# The frozen flow writes these without a rule of their own.
$(ECO_START) $(ECO_SYNTH): | $(ECO_START_TARGET)

# Setup is repaired with 20 ps to spare, because the changed nets are
# estimated until they are routed. On run
# m14's database the kit ECO read +0.1 ps placed and -0.9 ps routed without
# a margin (run k5), and +10.1 and -1.9 ps with 10 ps (run k6): 12 ps lost
# with only the changed nets routed again.
# The kit ECO is the first round. Timing rounds on the kit's parasitics then
# follow, as in the final stage, until one changes no cell (FLW-1058), at
# most KIT_ECO_ROUNDS in all: with the margin, run k6 still read +10.1 ps
# placed and -1.9 ps routed on one endpoint. KIT_ECO_FROM_ROUND resumes
# them: with N above 1, round N starts from round N-1's database. A round
# that has ended leaves a mark named by its inputs' content, and a later make
# keeps its database, so the ECO resumes after a session's end.
KIT_ECO_ROUNDS     ?= 3
KIT_ECO_FROM_ROUND ?= 1
# Routing mode of every round (flow/eco_round.tcl): whole routes the changed
# nets beside the kept wires, reroute the whole block again (the final
# stage's ECO_ROUTE gives the reasons for the default).
KIT_ECO_ROUTE      ?= whole
KIT_ECO_LOGS       := $(ECO_WORK)/logs/asap7/dursley_aoa/kit

# The kit's files are known once the kit update has run, so they count as
# inputs only from the second build on.
$(ECO_OUT)/final.odb: $(ECO_START) $(wildcard $(KIT)/dont_use.txt $(KIT)/setRC.tcl $(KIT)/rcx/*) \
  eco/eco.mk eco/kit_eco.tcl flow/eco_timing.tcl flow/eco_names.tcl flow/timing_modes.tcl flow/eco_round.tcl flow/eco_route.tcl flow/eco_extract.tcl \
  | $(KIT_TARGET)
	mkdir -p $(ECO_OUT)
	key=$$( (echo KIT_ECO_ROUTE=$(KIT_ECO_ROUTE); cat $(ECO_START) $(KIT)/dont_use.txt $(KIT)/setRC.tcl $(KIT)/rcx/* eco/eco.mk eco/kit_eco.tcl \
	  flow/eco_timing.tcl flow/timing_modes.tcl flow/eco_round.tcl flow/eco_route.tcl) | sha1sum | cut -c1-16); \
	if [ $(KIT_ECO_FROM_ROUND) -le 1 ] && [ -f $(ECO_OUT)/round_1.$$key ]; then \
	  echo "Kit ECO: round 1 kept from an earlier run of the same inputs"; \
	elif [ $(KIT_ECO_FROM_ROUND) -le 1 ]; then \
	  $(WITH_JEMALLOC) $(ECO_ORFS) run RUN_SCRIPT=eco/kit_eco.tcl RUN_LOG_NAME_STEM=kit_eco SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) \
	    AOA_ODB=$(ECO_START) AOA_KIT=$(KIT) AOA_OUT=$(ECO_OUT)/round_1.odb AOA_ECO_STOP=$(ECO_STOP) AOA_ECO_ROUTE=$(KIT_ECO_ROUTE) \
	    AOA_ECO_REFERENCE=$(abspath $(ECO_START)) || exit 1; \
	  touch $(ECO_OUT)/round_1.$$key; \
	fi; \
	round=$$(( $(KIT_ECO_FROM_ROUND) > 2 ? $(KIT_ECO_FROM_ROUND) : 2 )); start=$(ECO_OUT)/round_$$((round - 1)).odb; \
	test -f $$start || exit 1; \
	if grep -q "FLW-1058" $(KIT_ECO_LOGS)/kit_eco_round_$$((round - 1)).log 2>/dev/null || [ -n "$(ECO_STOP)" ]; then \
	  round=$$(( $(KIT_ECO_ROUNDS) + 1 )); \
	fi; \
	while [ $$round -le $(KIT_ECO_ROUNDS) ]; do \
	  if [ -f $(ECO_OUT)/round_$$round.$$key ]; then \
	    echo "Kit ECO: round $$round kept from an earlier run of the same inputs"; \
	  else \
	    $(WITH_JEMALLOC) $(ECO_ORFS) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=kit_eco_round_$$round \
	      SET_RC_TCL=$(abspath $(KIT)/setRC.tcl) RCX_RULES=$(abspath $(KIT)/rcx/rcx_patterns.rules) \
	      DONT_USE_CELLS='$(KIT_DONT_USE)' SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) AOA_ECO_ROUTE=$(KIT_ECO_ROUTE) \
	      AOA_ODB=$$start AOA_OUT=$(ECO_OUT)/round_$$round.odb AOA_ECO_REFERENCE=$(abspath $(ECO_START)) || exit 1; \
	    touch $(ECO_OUT)/round_$$round.$$key; \
	  fi; \
	  start=$(ECO_OUT)/round_$$round.odb; \
	  if grep -q "FLW-1058" $(KIT_ECO_LOGS)/kit_eco_round_$$round.log; then break; fi; \
	  if [ $$round -ge $(KIT_ECO_ROUNDS) ]; then echo "Kit ECO: $(KIT_ECO_ROUNDS) rounds, each changed cells"; fi; \
	  round=$$((round + 1)); \
	done; \
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_names.tcl RUN_LOG_NAME_STEM=kit_eco_names AOA_ODB=$$start AOA_OUT=$@.partial || exit 1
	mv $@.partial $@

# The GDS is merged from the ECO's DEF as the flow's final stage merges its own.
$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=kit_eco_def \
	  ODB_FILE=$< DEF_FILE=$(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

# Replacements keep every function, so the synthesized netlist stands for the ECO.
$(ECO_OUT)/synth.v: $(ECO_SYNTH)
	mkdir -p $(ECO_OUT)
	cp $< $@
