# ECO routing: the nets without a wire (the whole block, or the changed nets
# beside kept wires), globally and in detail, then fill

source $::env(SCRIPTS_DIR)/util.tcl
source flow/eco_round.tcl

read_db $::env(AOA_ODB)
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
aoa_eco::route_detail
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  utl::error FLW 1054 "ECO: nets left unrouted after detailed routing"
}
write_db $::env(AOA_OUT)
