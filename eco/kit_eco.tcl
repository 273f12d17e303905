# Kit-update ECO on the frozen routed database

# The late kit release bans the SLVT flops and latches, and the AOI and OAI
# gates with a leg of three or more inputs below x1 drive, and raises the wire
# capacitance of M1 to M7 by 8%. Every banned instance is replaced one for
# one, then the block is timed on the updated RC in both modes and repaired.
# Beyond the one-for-one replacements, at most 5% of the standard cells may be
# added, resized or moved. It reads AOA_ODB and the kit in AOA_KIT, and writes
# AOA_OUT (AOA_ECO_STOP = global_route as in the timing ECO).

source $::env(SCRIPTS_DIR)/util.tcl
source flow/eco_round.tcl

# Kit
set kit $::env(AOA_KIT)
set rules [glob -nocomplain $kit/rcx/*.rules]
if {[llength $rules] != 1 || ![file exists $kit/dont_use.txt] || ![file exists $kit/setRC.tcl]} {
  utl::error FLW 1060 "Kit ECO: $kit needs dont_use.txt, setRC.tcl and one rcx/*.rules file"
}
set file [open $kit/dont_use.txt]
set banned [dict create]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    dict set banned [string trim $line] 1
  }
}
close $file
utl::info FLW 1061 "Kit ECO: [dict size $banned] cells banned by the kit"

aoa_eco::open_design $::env(AOA_ODB) $kit/setRC.tcl
set_dont_use [concat $::env(DONT_USE_CELLS) [dict keys $banned]]
aoa_eco::extract $::env(AOA_ODB) $rules $::env(OBJECTS_DIR)/kit_eco_start.spef
# Nets that the repairs change are estimated from their Steiner trees.
est::set_parasitics_src placement
aoa_eco::read_modes $::env(AOA_SDC_FILE)
aoa_eco::report "updated kit"

# What must stay as it is
set db [ord::get_db]
set block [ord::get_db_block]
proc fixed_parts {} {
  set block [ord::get_db_block]
  set parts {}
  foreach box [list [$block getDieArea] [$block getCoreArea]] {
    lappend parts [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend parts [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend parts [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        lappend parts [$net getName] [llength [$swire getWires]]
      }
    }
  }
  return $parts
}
set frozen_parts [fixed_parts]

remove_fillers
aoa_eco::snapshot

# Legal cells
proc legal {name} {
  global banned
  if {[dict exists $banned $name] || [[ord::get_db] findMaster $name] eq "NULL"} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# The smallest legal master whose name starts with the family and ends in the
# same threshold voltage
proc smallest {family vt} {
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^${family}x\[0-9p\]+_ASAP7_75t_${vt}\$" $name] && [legal $name]
          && ($best eq "" || [$master getWidth] < [$best getWidth])} {
        set best $master
      }
    }
  }
  return [expr {$best eq "" ? "" : [$best getName]}]
}

# The AOI and OAI gates with a leg of three inputs come below x1 only, so
# their replacement is the AO or OA gate of the same legs with an inverter.
proc replace_with_pair {inst gate_name inverter_name} {
  set block [ord::get_db_block]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_name] $name]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_name] "${name}_inverter"]
  set inner [odb::dbNet_create $block "${name}_inverted"]
  foreach {pin net} $connections {
    if {$pin eq "Y"} {
      [$inverter findITerm Y] connect $net
    } else {
      [$gate findITerm $pin] connect $net
    }
  }
  [$gate findITerm Y] connect $inner
  [$inverter findITerm A] connect $inner
  foreach cell [list $gate $inverter] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# Banned instances
set found [dict create]
set replaced [dict create]
set twins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} {
    continue
  }
  dict incr found $master
  if {![regexp {^(.+?)(x[0-9p]+[A-Z]*)_ASAP7_75t_([A-Z]+)$} $master -> family drive vt]} {
    utl::error FLW 1062 "Kit ECO: no replacement rule for $master"
  }

  # Twin: the same cell in another threshold voltage, LVT first
  set twin ""
  foreach other {L R SL} {
    if {$other ne $vt && [legal "${family}${drive}_ASAP7_75t_$other"]} {
      set twin "${family}${drive}_ASAP7_75t_$other"
      break
    }
  }
  if {$twin ne ""} {
    if {![$inst swapMaster [$db findMaster $twin]]} {
      utl::error FLW 1062 "Kit ECO: [$inst getName] does not take $twin"
    }
    dict set twins [$inst getName] $twin
    dict incr replaced "$master -> $twin"
    continue
  }

  # The same function at the next legal drive
  set larger [smallest $family $vt]
  if {$larger ne ""} {
    if {![$inst swapMaster [$db findMaster $larger]]} {
      utl::error FLW 1062 "Kit ECO: [$inst getName] does not take $larger"
    }
    dict incr replaced "$master -> $larger"
    continue
  }

  set gate [smallest [regsub {^(AO|OA)I} $family {\1}] $vt]
  set inverter [smallest INV $vt]
  if {![regexp {^(AOI|OAI)} $family] || $gate eq "" || $inverter eq ""} {
    utl::error FLW 1062 "Kit ECO: no legal replacement for $master"
  }
  replace_with_pair $inst $gate $inverter
  dict incr replaced "$master -> $gate + $inverter"
}
dict for {master count} $found {
  puts "Kit ECO: banned $master, $count instances"
}
dict for {change count} $replaced {
  puts "Kit ECO: replaced $change, $count instances"
}
utl::info FLW 1063 "Kit ECO: [tcl::mathop::+ 0 {*}[dict values $found]] banned instances, [dict size $twins] of them replaced by a twin"
aoa_eco::report "banned cells replaced"

# Where only twins replaced banned cells and no electrical limit fails,
# threshold-voltage twins mend setup and hold first: they keep every wire, so
# the block needs no new routing. Otherwise, or where they leave a miss,
# every repair runs with its margin and the block is routed again.
set others [expr {[tcl::mathop::+ 0 {*}[dict values $found]] - [dict size $twins]}]
set setup_fails [aoa_eco::failing max]
set hold_fails [aoa_eco::failing min]
set electrical_fails [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 1099 "ECO: $setup_fails setup and recovery, $hold_fails hold and removal, $electrical_fails electrical misses"
# The twins are tried only with AOA_ECO_TWINS = 1 (the final stage's
# script, flow/eco_timing.tcl, gives the reason).
set swapped {}
if {[env_var_equals AOA_ECO_TWINS 1] && $others == 0 && $electrical_fails == 0 && $setup_fails + $hold_fails > 0} {
  set_thread_count 1
  set swapped [aoa_eco::repair_by_twins $aoa_eco::twin_margin $aoa_eco::twin_margin]
  aoa_eco::report twins
  set setup_fails [aoa_eco::failing max]
  set hold_fails [aoa_eco::failing min]
  set_thread_count $::env(NUM_CORES)
}
set repair [expr {$others + $setup_fails + $hold_fails + $electrical_fails > 0}]

if {$repair} {
  # Clock feeds over the slew limit, 320 ps (the libraries' default_max_transition);
  # clock nets are outside repair_design
  aoa_eco::repair_clock_feeds BUFx4_ASAP7_75t_L 320.0
  aoa_eco::report "clock feeds"

  # Electrical
  repair_design -slew_margin $aoa_eco::slew_margin -verbose
  aoa_eco::report repair_design

  # Setup
  # Buffers are kept, so that no cell of the frozen database is removed.
  # Pin swaps are left out, as in the final stage's rounds (flow/eco_timing.tcl).
  aoa_eco::repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -skip_buffer_removal -skip_pin_swap -verbose
  aoa_eco::report setup

  # Electrical, where setup repair left slow edges
  repair_design -slew_margin $aoa_eco::slew_margin -verbose
  aoa_eco::report "repair_design again"

  # Hold and removal, both modes at once
  aoa_eco::repair_timing -hold -hold_margin $aoa_eco::hold_margin -verbose
  aoa_eco::repair_removal $aoa_eco::hold_margin BUFx2_ASAP7_75t_R
  aoa_eco::report hold
}

# A twin that a repair resized again counts as a change.
set kept {}
dict for {name twin} $twins {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $twin} {
    lappend kept $name
  }
}
if {!$repair} {
  set kept [lsort -unique [concat $kept $swapped]]
}
aoa_eco::place_and_route $::env(AOA_OUT) [env_var_equals AOA_ECO_STOP global_route] $kept

# Checks
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    incr left
  }
}
set changes [aoa_eco::report_changes "kit ECO, beyond the twins" $kept]
set cells [dict size $aoa_eco::start_cells]
set share [expr {100.0 * ([llength [dict get $changes changed]] + [llength [dict get $changes removed]]) / $cells}]
if {![env_var_equals AOA_ECO_STOP global_route]} {
  aoa_eco::extract $::env(AOA_OUT) $rules $::env(OBJECTS_DIR)/kit_eco_final.spef
  aoa_eco::report routed
}
set failures {}
if {$left > 0} {
  lappend failures "$left banned instances left"
}
if {$share > 5.0} {
  lappend failures [format "%.2f%% of %d standard cells changed beyond the twins (at most 5%%)" $share $cells]
}
if {[fixed_parts] ne $frozen_parts} {
  lappend failures "outline, macros, pins or power grid changed"
}
utl::info FLW 1064 [format "Kit ECO: %d banned left, %.2f%% of %d standard cells changed beyond the twins" $left $share $cells]
if {[llength $failures] > 0} {
  utl::error FLW 1065 "Kit ECO failed: [join $failures {; }]"
}
