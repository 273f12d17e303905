# ECO replay on ORFS's asap7 gcd: one fixed edit, routed in the mode AOA_ECO_ROUTE names

source $::env(SCRIPTS_DIR)/util.tcl
source flow/eco_round.tcl

set odb [expr {[env_var_exists_and_non_empty AOA_ODB] ? $::env(AOA_ODB) : "$::env(RESULTS_DIR)/5_route.odb"}]
set out $::env(AOA_OUT)
# Held routing's check judges its markers against the database read
set ::env(AOA_ECO_REFERENCE) $odb

# Design
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

# gcd has a single scene
set aoa_eco::scenes [list [sta::cmd_scene] typical]

remove_fillers
aoa_eco::snapshot
set block [ord::get_db_block]

# Buffers on the 15 nets of highest fanout
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  lappend nets [list [$net getName] [llength [$net getITerms]]]
}
set nets [lsort -integer -decreasing -index 1 [lsort -index 0 $nets]]
foreach entry [lrange $nets 0 14] {
  insert_buffer -net [lindex $entry 0] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name replay_buffer -net_name replay_net
}

# Five x1 cells to x2
set resized 0
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![aoa_eco::logic_cell $inst] || ![regexp {^([A-Z0-9]+)x1_(ASAP7.*)$} $master -> stem corner]} {
    continue
  }
  if {[[ord::get_db] findMaster ${stem}x2_$corner] eq "NULL"} {
    continue
  }
  replace_cell $name ${stem}x2_$corner
  if {[incr resized] == 5} {
    break
  }
}
aoa_eco::report_changes edit

# Netlist before legalisation and routing
set before $::env(OBJECTS_DIR)/gcd_replay_edit.odb
write_db $before

aoa_eco::place_and_route $out

# Every net routed, netlist unchanged
if {[catch {exec $::env(OPENROAD_EXE) -python -no_splash -exit flow/eco_replay/gcd_check.py $before $out \
      >@ stdout 2>@ stderr} message]} {
  utl::error FLW 1098 "Replay: check of $out failed: $message"
}
