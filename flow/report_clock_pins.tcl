# Clock-pin slew and port-register skew on a stage's database
#
# The figures of sign-off's clocks check, estimated before routing: the worst
# register clock-pin slew and the pins over 60 ps, and the spread of the port
# registers' clock arrivals around their mean (50 ps allowed). Timed at SS on
# placement estimates, or on AOA_SPEF where it is given, so the slew reads
# about 8% above sign-off's typical corner. A report, not a check: it fails
# only when it cannot measure.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(AOA_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(AOA_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty AOA_SPEF]} {
  read_spef -corner slow $::env(AOA_SPEF)
  set source "SS, $::env(AOA_SPEF)"
} else {
  estimate_parasitics -placement
  set source "SS, placement estimates"
}
set slew_limit 60.0
set skew_limit 50.0

# Register clock pins
set slews {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || ![string is double $slew]} {
    utl::error FLW 1071 "Clock pins: no slew at [get_full_name $pin]"
  }
  lappend slews [list $slew [get_full_name $pin]]
}
if {[llength $slews] == 0} {
  utl::error FLW 1072 "Clock pins: no register clock pin found"
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $slew_limit} {
    incr over
  }
}
lassign [lindex $slews 0] worst worst_pin
utl::info FLW 1073 [format "Clock pins: worst slew %.1f ps at %s, %d of %d pins over %.0f ps (%s)" \
  $worst $worst_pin $over [llength $slews] $slew_limit $source]
foreach entry [lrange $slews 0 9] {
  puts [format "  %6.1f ps  %s" {*}$entry]
}

# Port registers: the launching registers of paths to outputs and the
# capturing registers of paths from inputs, clock by clock
foreach clock {clk ring_clk} {
  set registers [dict create]
  foreach path [find_timing_paths -from [all_inputs] -to [get_clocks $clock] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set inst [get_cells -of_objects $pin]
    dict set registers [get_full_name $inst] 1
  }
  foreach path [find_timing_paths -from [get_clocks $clock] -to [all_outputs] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 100000] {
    set pin [get_property $path startpoint]
    set inst [get_cells -of_objects $pin]
    dict set registers [get_full_name $inst] 1
  }
  set arrivals {}
  foreach name [dict keys $registers] {
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {$clock_pin eq "" || [string match ICG* [get_property [get_cells $name] ref_name]]} {
      continue
    }
    lappend arrivals [list [get_property $clock_pin arrival_max_rise] $name]
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 1074 "Clock pins: no port register found on $clock"
  }
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set worst 0.0
  set worst_name ""
  set outside 0
  foreach entry $arrivals {
    set offset [expr {abs([lindex $entry 0] - $mean)}]
    if {$offset > $skew_limit} {
      incr outside
    }
    if {$offset > $worst} {
      set worst $offset
      set worst_name [lindex $entry 1]
    }
  }
  utl::info FLW 1075 [format "Clock pins: %s port registers %d, mean arrival %.1f ps, worst %.1f ps from it (%s), %d over %.0f ps" \
    $clock [llength $arrivals] $mean $worst $worst_name $outside $skew_limit]
}
