# Detailed routing in parts, each a session of its own that writes a database
#
# The router's schedule (iterations 0 to DETAILED_ROUTE_END_ITERATION) is cut
# into parts at the iterations that DRT_PARTS lists (Makefile). The part that
# starts at iteration 0 reads the global route's database and runs the
# router as the flow's own step does, ending after iteration AOA_DRT_TO. A
# later part reads the database of the part before, whose wires the router
# takes as its starting routing, makes one incremental pass over them (see
# below), and steps through iterations AOA_DRT_FROM to AOA_DRT_TO one by one
# with the arguments that the router's own schedule gives those iterations
# (the table below); it stops early once no violation is left. The last
# part (AOA_DRT_LAST 1) then repairs antennas and checks the result as the
# flow's own step (detail_route.tcl) does, and writes 5_2_route.odb.
#
# Two differences from one session remain: the incremental pass, which
# routes no net here but recounts the violations, and the width of the
# repair regions from iteration 3 on, which one session widens when its
# workers report congestion and a stepped iteration takes from the schedule.
# On ORFS's asap7 gcd (4 threads), iteration 0 in one part and iterations 1
# to 3 in another gave the one session's violations after each iteration
# (63, 9, 8, 0) and its final wire (758 um, 2,982 vias).

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source flow/wire_check.tcl

set from $::env(AOA_DRT_FROM)
set to   $::env(AOA_DRT_TO)
set last $::env(AOA_DRT_LAST)
if {![string is integer -strict $from] || ![string is integer -strict $to] || $from < 0 || $to < $from || $last ni {0 1}} {
  utl::error FLW 1120 "detailed routing: part from '$from' to '$to', last '$last' is not a part"
}
load_design $::env(AOA_DRT_IN) 5_1_grt.sdc
if {![grt::have_routes]} {
  utl::error FLW 1121 "detailed routing: $::env(AOA_DRT_IN) has no global routes"
}

erase_non_stage_variables route
set_propagated_clock [all_clocks]

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend additional_args -verbose 1 -drc_report_iter_step 5

set all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $additional_args]

# The router's schedule for iterations 0 to 16 (OpenROAD's detailed router,
# FlexDR.cpp, function strategy): clip size, offset, maze end iteration, DRC
# cost, marker cost and fixed-shape cost in units of the route shape cost (8)
# and marker cost (32), marker decay, rip-up mode (1 all, 0 DRC) and whether
# routes follow their guides.
set shape 8
set marker 32
set schedule {
  {7  0 3 1 0 1 0.950 1 1}
  {7 -2 3 1 1 1 0.950 1 1}
  {7 -5 3 1 1 1 0.950 1 1}
  {7  0 8 1 m 2 0.950 0 0}
  {7 -1 8 1 m 2 0.950 0 0}
  {7 -2 8 1 m 2 0.950 0 0}
  {7 -3 8 1 m 2 0.950 0 0}
  {7 -4 8 1 m 2 0.950 0 0}
  {7 -5 8 1 m 2 0.950 0 0}
  {7 -6 8 1 m 2 0.950 0 0}
  {7  0 8 2 m 3 0.950 0 0}
  {7 -1 8 2 m 3 0.950 0 0}
  {7 -2 8 2 m 3 0.950 0 0}
  {7 -3 8 2 m 3 0.950 0 0}
  {7 -4 8 2 m 3 0.950 0 0}
  {7 -5 8 2 m 4 0.950 0 0}
  {7 -6 8 2 m 4 0.950 0 0}
}
if {$last && $to != $::env(DETAILED_ROUTE_END_ITERATION)} {
  utl::error FLW 1128 "detailed routing: the last part ends at iteration $to, the flow's routing at $::env(DETAILED_ROUTE_END_ITERATION)"
}
if {$to >= [llength $schedule]} {
  utl::error FLW 1125 "detailed routing: iteration $to is beyond the stepped schedule (0 to [expr {[llength $schedule] - 1}])"
}

if {$from == 0} {
  log_cmd detailed_route {*}$all_args -droute_end_iter $to
} else {
  log_cmd detailed_route {*}$all_args -single_step_dr
  # A new session's router counts from iteration 0, where every worker
  # starts as in the first routing and no offset may be negative. One pass in
  # incremental mode (rip-up mode 3), which routes only nets without a wire,
  # takes the count past 0 before the stepped iterations.
  utl::info FLW 1129 "detailed routing: one incremental pass over the wires read"
  drt::step_dr 7 0 3 $shape 0 $shape 0.950 3 1
  for {set iteration $from} {$iteration <= $to} {incr iteration} {
    lassign [lindex $schedule $iteration] size offset maze drc mark fixed decay ripup guide
    set mark [expr {$mark eq "m" ? $marker : $mark * $shape}]
    utl::info FLW 1126 "detailed routing: iteration $iteration stepped (size $size, offset $offset, rip-up [expr {$ripup ? "all" : "DRC"}])"
    drt::step_dr $size $offset $maze [expr {$drc * $shape}] $mark [expr {$fixed * $shape}] $decay $ripup $guide
    set violations [detailed_route_num_drvs]
    utl::info FLW 1127 "detailed routing: $violations violations after iteration $iteration"
    if {$violations == 0} {
      break
    }
  }
  drt::step_end
}

aoa_wire_check "detailed routing, iterations $from to $to"

if {!$last} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(AOA_DRT_OUT)
  exit
}

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set repair_antennas_iters 1
  if {[repair_antennas]} {
    detailed_route {*}$all_args
  }
  while {[check_antennas] && $repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$all_args
    incr repair_antennas_iters
  }
} else {
  utl::metric_int "antenna_diodes_count" -1
}

source_step_tcl POST DETAIL_ROUTE
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1123 "detailed routing: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
