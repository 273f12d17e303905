# Held ECO routing, check of the spliced database
#
# The router in the scratch session does not see every rule against held
# wiring: on run m11's final stage, new wires and the router's patch
# rectangles stood at corner distance (M2 and M3 corner spacing) from held
# wires 177 times, and sign-off's routing check found them. Here the router's
# own check (drt::check_drc) reads the spliced database, where every net is
# ordinary again, and writes the markers that the ECO made to AOA_MARKERS
# (all of them to AOA_MARKERS.raw).
#
# The check runs in square tiles of 40 um that overlap by 1 um: on run m11's
# final database one 40 um tile took 9 s and 4.7 GB on 8 threads, an 80 um
# tile 31 s and 15.9 GB, and the whole die at once went past 39 GB. Markers
# found twice at a tile's edge are counted once. filter_markers.py then
# keeps those that the ECO made, against the database before the ECO:
# AOA_ECO_REFERENCE, or else the flow's routed database (6_final.odb in
# RESULTS_DIR). Prints "Held routing markers: N".
source $::env(SCRIPTS_DIR)/util.tcl
set reference [expr {[env_var_exists_and_non_empty AOA_ECO_REFERENCE] ? $::env(AOA_ECO_REFERENCE)
                     : "$::env(RESULTS_DIR)/6_final.odb"}]
if {![file exists $reference]} {
  utl::error FLW 1092 "Held routing: no database before the ECO, $reference"
}
read_db $::env(AOA_ODB)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set step [expr {40 * $units}]
set overlap [expr {1 * $units}]
set die [$block getDieArea]

set tiles {}
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
    lappend tiles [list $x $y [expr {$x + $step}] [expr {$y + $step}]]
  }
}

set seen [dict create]
set scratch $::env(AOA_MARKERS).tile
foreach tile $tiles {
  lassign $tile x0 y0 x1 y1
  set box [list [expr {max([$die xMin], $x0 - $overlap)}] [expr {max([$die yMin], $y0 - $overlap)}] \
    [expr {min([$die xMax], $x1 + $overlap)}] [expr {min([$die yMax], $y1 + $overlap)}]]
  file delete $scratch
  drt::check_drc -box $box -output_file $scratch
  if {![file exists $scratch]} {
    utl::error FLW 1084 "Held routing: the router's check wrote no report for tile $box"
  }
  set file [open $scratch]
  set text [read $file]
  close $file
  set marker {}
  foreach line [split $text \n] {
    if {[string match "violation type:*" $line]} {
      if {$marker ne {}} {
        dict set seen [join $marker \n] 1
      }
      set marker [list $line]
    } elseif {[string trim $line] ne ""} {
      if {$marker eq {}} {
        utl::error FLW 1091 "Held routing: unparsed line '$line' in the check of tile $box"
      }
      lappend marker $line
    }
  }
  if {$marker ne {}} {
    dict set seen [join $marker \n] 1
  }
}
file delete $scratch
set file [open $::env(AOA_MARKERS).raw w]
foreach marker [dict keys $seen] {
  puts $file $marker
}
close $file
puts "Held routing: the router's check gives [dict size $seen] markers in [llength $tiles] tiles"
if {[catch {exec $::env(OPENROAD_EXE) -python -no_splash -exit flow/eco_held/filter_markers.py \
      $reference $::env(AOA_ODB) $::env(AOA_MARKERS).raw $::env(AOA_MARKERS) >@ stdout 2>@ stderr} message]} {
  utl::error FLW 1093 "Held routing: filter_markers.py failed: $message"
}
set file [open $::env(AOA_MARKERS)]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "Held routing markers: $markers"
