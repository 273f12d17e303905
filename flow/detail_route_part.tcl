# Detailed routing in two sessions, each of which writes a database
#
# AOA_DRT_PART 1 reads the global route's database and runs the router's
# iterations 0 and 1 (AOA_DRT_PART1_END), the first two of its schedule's
# three passes that rip up and route every net of each region, and writes the
# routed block, violations and all, as 5_2_route_part1.odb.
#
# AOA_DRT_PART 2 reads that database. The router takes wires that are already
# there as the starting routing: its iterations 0 to 2 then route only what
# has no wire (none, here), and iterations 3 to DETAILED_ROUTE_END_ITERATION
# repair the violations as in one session, with the same schedule. Only the
# third pass that rips up every net (iteration 2) is not run. Antenna repair
# and the checks then follow as in the flow's own step (detail_route.tcl),
# and the result is 5_2_route.odb.
#
# Both parts always run, so a build from an empty folder and one resumed
# after part 1 give the same database.

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source flow/wire_check.tcl

set part $::env(AOA_DRT_PART)
if {$part ni {1 2}} {
  utl::error FLW 1120 "detailed routing: AOA_DRT_PART is '$part', not 1 or 2"
}
load_design [expr {$part == 1 ? "5_1_grt.odb" : "5_2_route_part1.odb"}] 5_1_grt.sdc
if {![grt::have_routes]} {
  utl::error FLW 1121 "detailed routing: the database has no global routes"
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
if {$part == 1} {
  lappend additional_args -droute_end_iter $::env(AOA_DRT_PART1_END)
} else {
  append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
}
lappend additional_args -verbose 1 -drc_report_iter_step 5

set report [expr {$part == 1 ? "5_route_drc_part1.rpt" : "5_route_drc.rpt"}]
set all_args [concat [list -output_drc $::env(REPORTS_DIR)/$report \
  -output_maze $::env(RESULTS_DIR)/maze.log] $additional_args]

log_cmd detailed_route {*}$all_args

aoa_wire_check "detailed routing, part $part"

if {$part == 1} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_part1.odb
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
