# Timing ECO on the routed database: electrical, setup, hold and removal in both modes

# The flow repairs the functional mode on estimated wires, so the routed block
# of run m4 missed setup by 308 ps, hold by 55 ps in both modes and removal of
# rst_n by 62 ps in shift mode, with slew and capacitance misses beside. This
# round times both modes at both corners on extracted parasitics and repairs
# them on the routed database. It reads AOA_ODB and writes AOA_OUT; with
# AOA_ECO_STOP = global_route it writes the database after global routing and
# leaves detailed routing and fill out.

source $::env(SCRIPTS_DIR)/util.tcl
source flow/eco_round.tcl

aoa_eco::open_design $::env(AOA_ODB) $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
aoa_eco::extract $::env(AOA_ODB) $::env(RCX_RULES) $::env(OBJECTS_DIR)/eco_timing_start.spef
# Nets that the repairs change are estimated from their Steiner trees.
est::set_parasitics_src placement
aoa_eco::read_modes $::env(AOA_SDC_FILE)
aoa_eco::report start

remove_fillers
aoa_eco::snapshot

# The repairs run only when a check fails. With their margins applied to a
# database that meets timing, a round would change cells, and each round that
# changes cells routes the block again. Once one check fails, every repair
# runs with its margin, since the new routing moves every path: on run m15's
# routed database one hold miss of 2.3 ps stood beside setup at +0.3 ps.
set setup_fails [aoa_eco::failing max]
set hold_fails [aoa_eco::failing min]
set electrical_fails [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 1099 "ECO: $setup_fails setup and recovery, $hold_fails hold and removal, $electrical_fails electrical misses"

# Where no electrical limit fails, threshold-voltage twins are tried first:
# they keep every wire, so the block needs no new routing. Run m15's routed
# database had setup +0.3 ps, no electrical miss and one hold miss of 2.3 ps,
# which the hold repair mended with three buffers, and those would have routed
# the whole block again. The twins' margins are small, since no wire changes.
# The twins are tried only with AOA_ECO_TWINS = 1. On run m15 the first
# timing update after the swaps crashed twice on 14 threads and passed on
# one, and the next repair then crashed on 14 (not traced).
set kept {}
if {[env_var_equals AOA_ECO_TWINS 1] && $electrical_fails == 0 && $setup_fails + $hold_fails > 0} {
  set_thread_count 1
  set kept [aoa_eco::repair_by_twins $aoa_eco::twin_margin $aoa_eco::twin_margin]
  aoa_eco::report twins
  set setup_fails [aoa_eco::failing max]
  set hold_fails [aoa_eco::failing min]
  set_thread_count $::env(NUM_CORES)
}
set repair [expr {$setup_fails + $hold_fails + $electrical_fails > 0}]

# Electrical
# Clock feeds over the slew limit, 320 ps (the libraries' default_max_transition),
# are buffered first, since clock nets are outside repair_design.
if {$repair} {
  aoa_eco::repair_clock_feeds BUFx4_ASAP7_75t_L 320.0
  aoa_eco::report "clock feeds"
  repair_design -slew_margin $aoa_eco::slew_margin -verbose
  aoa_eco::report repair_design
  aoa_eco::report_changes repair_design
}

# Setup
# Buffers are kept, so that every port keeps its own buffer. Where setup
# repair left slow edges, the electrical repair runs again. Pin swaps are
# left out: on run m16's routed database they took the repair from +8.5 ps
# to a kept state of -17.3 ps on its own estimates, and without them it ended
# at +5.7 ps.
if {$repair} {
  aoa_eco::repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -skip_buffer_removal -skip_pin_swap -verbose
  aoa_eco::report setup
  aoa_eco::report_changes setup
  repair_design -slew_margin $aoa_eco::slew_margin -verbose
  aoa_eco::report "repair_design again"
  aoa_eco::report_changes "repair_design again"
}

# Hold and removal, both modes at once
if {$repair} {
  aoa_eco::repair_timing -hold -hold_margin $aoa_eco::hold_margin -verbose
  aoa_eco::repair_removal $aoa_eco::hold_margin BUFx2_ASAP7_75t_R
  aoa_eco::report hold
  aoa_eco::report_changes hold
}

# After global routing, timing in this session was not reliable on run m4
# (one report moved setup by +60 ps and hold by -54 ps at once in every
# scene), so the next figures come from the routed database, extracted again.
aoa_eco::place_and_route $::env(AOA_OUT) [env_var_equals AOA_ECO_STOP global_route] $kept
if {![env_var_equals AOA_ECO_STOP global_route]} {
  aoa_eco::extract $::env(AOA_OUT) $::env(RCX_RULES) $::env(OBJECTS_DIR)/eco_timing_final.spef
  aoa_eco::report routed
}
