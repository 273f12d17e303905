# Checks of the final database that sign-off does not make

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(AOA_ODB)
set block [ord::get_db_block]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# SLVT share
# The 25% SLVT limit is taken over the standard cells that carry logic or
# clock. Fill and decap (LEF class CORE SPACER), taps (CORE WELLTAP), end caps,
# antenna diodes and any cell without a signal pin are left out, and so are
# the macros. Tie cells drive nets, so they count.
set counted {CORE CORE_TIEHIGH CORE_TIELOW}
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni $counted} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set all [llength [$block getInsts]]
puts "SLVT share counted over $total logic and clock cells of $all instances"
if {$total == 0} {
  result 0 "no logic or clock cell found in $::env(AOA_ODB)"
} else {
  set share [expr {100.0 * $slvt / $total}]
  result [expr {$share <= 25.0}] [format "SLVT %d of %d logic and clock cells, %.1f%% (at most 25%%)" $slvt $total $share]
}

# SLVT sequential cells
# Flip-flops, scan flops, latches and clock gates stay LVT (specification,
# section Clocks, resets and modes), whatever the SLVT share.
set sequential 0
set slvt_sequential [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
    continue
  }
  incr sequential
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr slvt_sequential $name
  }
}
set found [tcl::mathop::+ 0 {*}[dict values $slvt_sequential]]
if {$found == 0} {
  result 1 "no SLVT sequential cell among $sequential flip-flops, scan flops, latches and clock gates"
} else {
  set masters {}
  foreach name [lsort [dict keys $slvt_sequential]] {
    lappend masters "$name [dict get $slvt_sequential $name]"
  }
  result 0 "$found SLVT sequential cells of $sequential flip-flops, scan flops, latches and clock gates, none allowed ([join $masters {, }])"
}

puts "Final check: $failures failures"
if {$failures} {
  utl::error FLW 932 "Final check failed"
}
