# Macro clock pins on the tree, then timing repair with the tree built

# Before the macros join the tree, the scan chains are reordered by clock
# leaf, the clock gates sized and the register trees balanced. Timing is
# repaired once the macros hang on the tree.

# The port that a clock net comes from, through buffers only
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          return gated
        }
        foreach name {A} {
          set input [[$iterm getInst] findITerm $name]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Scan chains ordered by clock leaf, now that the leaves exist
source flow/scan_restitch.tcl
aoa_restitch::run 16

# Latency balancing of the register trees, before the macros join them
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_gates.tcl
aoa_gates::size 30.0
detailed_placement
estimate_parasitics -placement
source flow/clock_balance.tcl
aoa_balance::run {clk ring_clk}
detailed_placement
estimate_parasitics -placement
aoa_balance::run {clk ring_clk}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [clock_port [[$inst findITerm A] getNet]] ne "clk"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set sinks 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $inst]
  }
}

# The net that drives a buffer's input, one level up from a net: the input
# net of the cell that drives it, or the net itself at the port.
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

# Each macro gets a strong buffer of its own beside its clock pin, fed from
# the tree above the nearest leaf, so the macro's 25 fF pin and its wire
# load no leaf net. Every macro input comes from a register in the
# macro's channel, and the macro is clocked early by a lead over those
# registers: the fakeram inputs need 50 ps of hold, and each picosecond of
# lead is one less of hold repair at the pins and one more for the read
# path behind the macro. The lead is taken from the macro's own input
# paths: their setup slack with no lead, less a margin for routing, held
# between 40 and 100 ps. The feed is the highest tree net that is still
# late enough, and a chain of small buffers takes up the rest.
namespace eval aoa_macro {
  variable margin     40.0
  variable lead_min   40.0
  variable lead_max  100.0
  variable first_lead 60.0
  variable trim_cell  BUFx2_ASAP7_75t_L
  variable tap_cell   BUFx4_ASAP7_75t_L
  variable tap_delay  25.0
  # Longest clock wire, in um, from the tap or a repeater towards the macro.
  # On run m11 two taps near the die's middle drove 250 um to their macro
  # buffers, and those buffers' inputs read 402 and 346 ps of slew at SS
  # once routed (the limit is 320 ps).
  variable span      100.0
  variable created    0
}

# A point on the way from (x0, y0) to (x1, y1), first along x and then
# along y, at a fraction of the way, moved along the way where it would fall
# on a macro or within 2 um of one.
proc aoa_macro::on_the_way {x0 y0 x1 y1 fraction} {
  variable macro_boxes
  if {![info exists macro_boxes]} {
    set macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set first {}
  foreach step {0.0 -0.05 0.05 -0.1 0.1 -0.15 0.15 -0.2 0.2} {
    set f [expr {min(0.95, max(0.05, $fraction + $step))}]
    set s [expr {$f * $total}]
    if {$s <= abs($x1 - $x0)} {
      set x [expr {int($x0 + ($x1 >= $x0 ? 1 : -1) * $s)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {int($y0 + ($y1 >= $y0 ? 1 : -1) * ($s - abs($x1 - $x0)))}]
    }
    if {$first eq ""} {
      set first [list $x $y]
    }
    set inside 0
    foreach box $macro_boxes {
      lassign $box x0m y0m x1m y1m
      if {$x >= $x0m - 2000 && $x <= $x1m + 2000 && $y >= $y0m - 2000 && $y <= $y1m + 2000} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return [list $x $y]
    }
  }
  return $first
}

proc pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 926 "Clock: no pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

# The arrival at a net's driver, or 0 at the clock port.
proc net_arrival {net} {
  set nets [get_nets -quiet [$net getName]]
  if {$nets eq ""} {
    return 0.0
  }
  set pins [get_pins -quiet -of_objects $nets -filter "direction == output"]
  if {$pins eq ""} {
    return 0.0
  }
  return [get_property [lindex $pins 0] arrival_max_rise]
}

# Clock pins of the registers that launch a macro's inputs, back through
# buffers
proc aoa_macro::input_registers {macro} {
  set clocks [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set clk [$cell findITerm CLK]
      if {$clk ne "NULL"} {
        dict set clocks "[$cell getName]/CLK" 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
  }
  return [dict keys $clocks]
}

proc aoa_macro::mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [pin_arrival $name]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Worst setup slack at a macro's data inputs
proc aoa_macro::input_slack {macro} {
  set worst 1e9
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack ne "" && [string is double $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Feeds the macro's buffer from the highest net whose arrival, plus the
# buffer's delay, lies the lead below the registers' mean, then trims the
# rest with small buffers. Earlier trim buffers are removed first.
proc aoa_macro::feed {entry lead buffer_delay} {
  variable trim_cell
  variable tap_cell
  variable tap_delay
  variable created
  lassign $entry macro buffer leaf registers
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set old [$input getNet]
  while {$old ne "NULL" && [string match clock_macro_trim_net* [$old getName]]} {
    set driver NULL
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set upstream [[$driver findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    $input connect $upstream
    set old $upstream
  }
  $input disconnect

  set target [expr {[mean_arrival $registers] - $lead}]
  set feed [[$leaf findITerm A] getNet]
  set feed_arrival [net_arrival $feed]
  # A balancing chain's BUFx2 is sized for the one load beside it. On run m5,
  # trims hung on three chain nets of 55 to 102 um made those buffers 20 to
  # 40 ps slower at SS, and the 690 registers below two of them were the
  # latest on clk. The feed climbs past chain nets to the tree net above.
  for {set level 0} {$level < 16} {incr level} {
    if {$feed_arrival + $tap_delay + $buffer_delay <= $target && ![string match clock_balance_net_* [$feed getName]]} {
      break
    }
    set up [parent_net $feed]
    if {$up eq $feed} {
      break
    }
    set feed $up
    set feed_arrival [net_arrival $feed]
  }

  # Trim buffers of about 25 ps each at SS. The first one is the tap: it
  # stands beside the feed net's driver, so the wire to the macro loads the
  # tap and not the register branches on the feed net. Hung on the tree
  # directly, the feeds delayed those branches by up to 50 ps on run m8, and
  # the balancing after them delayed every other branch to match.
  # Where the tap stands more than a span from the macro's buffer, repeaters
  # of the tap's size stand on the way, one a span, and count as trims; the
  # other trims stand beside the macro's buffer.
  variable span
  set spare [expr {$target - $feed_arrival - $buffer_delay}]
  set trims [expr {max(1, int(round($spare / 25.0)))}]
  lassign [$buffer getLocation] bx by
  lassign [list $bx $by] tx ty
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] tx ty
    }
  }
  set length [expr {(abs($bx - $tx) + abs($by - $ty)) / double([$block getDbUnitsPerMicron])}]
  set hops [expr {max(1, int(ceil($length / $span)))}]
  set trims [expr {max($trims, $hops)}]
  for {set i 0} {$i < $trims} {incr i} {
    incr created
    set master [expr {$i < $hops ? $tap_cell : $trim_cell}]
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_macro_trim_$created"]
    set net [odb::dbNet_create $block "clock_macro_trim_net_$created"]
    $net setSigType CLOCK
    [$trim findITerm A] connect $feed
    [$trim findITerm Y] connect $net
    if {$i == 0} {
      $trim setLocation $tx $ty
    } elseif {$i < $hops} {
      $trim setLocation {*}[on_the_way $tx $ty $bx $by [expr {double($i) / $hops}]]
    } else {
      $trim setLocation [expr {$bx - 1000 * ($i - $hops + 1)}] $by
    }
    $trim setPlacementStatus PLACED
    set feed $net
  }
  $input connect $feed
  if {$hops > 1} {
    utl::info FLW 929 [format "Clock: %s fed over %.0f um through %d repeaters" [$macro getName] $length [expr {$hops - 1}]]
  }
  return [list [$feed getName] $trims]
}

set block [ord::get_db_block]
set macro_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::aoa_macro_entries {}
set index 0
foreach entry $::aoa_macro_clocks {
  lassign $entry macro
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set distance 1e18
  foreach leaf $leaves {
    lassign $leaf x y inst
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  if {$best eq ""} {
    utl::error FLW 925 "Clock: no leaf buffer found for [$macro getName]"
  }
  set registers [aoa_macro::input_registers $macro]
  if {[llength $registers] == 0} {
    utl::error FLW 927 "Clock: no input register found for [$macro getName]"
  }
  incr index
  set buffer [odb::dbInst_create $block $macro_master "clock_macro_buffer_$index"]
  set net [odb::dbNet_create $block "clock_macro_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Beside the pin, on the core side of the macro's west edge
  $buffer setLocation [expr {int($px) - 2000}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  lappend ::aoa_macro_entries [list $macro $buffer $best $registers]
}

# First feed at a common lead, then each macro's own lead from its slack
estimate_parasitics -placement
foreach entry $::aoa_macro_entries {
  aoa_macro::feed $entry $aoa_macro::first_lead 20.0
}
detailed_placement
estimate_parasitics -placement

# Each macro's target from its input slack, then up to three rounds of
# feeds, since each new feed loads the tree net above it
set ::aoa_macro_targets [dict create]
foreach entry $::aoa_macro_entries {
  lassign $entry macro buffer leaf registers
  set lead [expr {[aoa_macro::mean_arrival $registers] - [pin_arrival "[$macro getName]/clk"]}]
  set slack [aoa_macro::input_slack $macro]
  set target [expr {min($aoa_macro::lead_max, max($aoa_macro::lead_min, $slack + $lead - $aoa_macro::margin))}]
  dict set ::aoa_macro_targets [$macro getName] [list $slack $target]
}
proc aoa_macro::settle {rounds} {
  foreach round [lrange {1 2 3 4 5} 0 [expr {$rounds - 1}]] {
    set changed 0
    foreach entry $::aoa_macro_entries {
      lassign $entry macro buffer leaf registers
      lassign [dict get $::aoa_macro_targets [$macro getName]] slack target
      set clock_arrival [pin_arrival "[$macro getName]/clk"]
      set lead [expr {[mean_arrival $registers] - $clock_arrival}]
      if {abs($lead - $target) <= 10.0} {
        continue
      }
      # Back along the trims to the feed net. The wire from the tap to the
      # macro is not in the 25 ps a trim, so the next feed takes what the
      # last one measured beyond its trims as the buffer's delay.
      set net [[$buffer findITerm A] getNet]
      set trims 0
      while {[string match clock_macro_trim_net* [$net getName]]} {
        incr trims
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [[[$iterm getInst] findITerm A] getNet]
          }
        }
      }
      set buffer_delay [expr {$clock_arrival - [net_arrival $net] - 25.0 * $trims}]
      feed $entry $target $buffer_delay
      incr changed
    }
    utl::info FLW 928 "Clock: macro feed round $round, $changed macros fed again"
    if {$changed == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# The feeds' own estimate misses where the wire is long: on run m13 the
# tap and one repeater that fed u_meas_4 over 104 um took 41 and 56 ps
# where the feed counts 25 each, so that macro led its registers by 47.9 ps
# against its 100 ps target and took 390 hold buffers at its pins. Each
# round here measures every macro and corrects it without moving the feed's
# wires: a macro clocked too early gets small trim buffers beside its
# buffer; one clocked too late loses them, or, with none left, its tap takes
# its input one tree level higher and moves beside that level's driver.
#
# The lead above is late against late, but a hold check launches on the
# registers' early arrival, and the derates on clock paths that part at the
# port took about 70 ps of u_meas_2's 110 ps lead in run c1 (102 hold
# buffers there). So the worst hold slack at the macro's inputs, over both
# corners on placement estimates, is read as well, and a macro below
# hold_goal gets the lead that brings it there, scaled from the fast to the
# slow corner, within lead_cap and its input setup slack.
proc aoa_macro::trim_before {buffer count} {
  variable trim_cell
  variable created
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set net [$input getNet]
  $input disconnect
  lassign [$buffer getLocation] bx by
  for {set i 0} {$i < $count} {incr i} {
    incr created
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster $trim_cell] "clock_macro_trim_$created"]
    set out [odb::dbNet_create $block "clock_macro_trim_net_$created"]
    $out setSigType CLOCK
    [$trim findITerm A] connect $net
    [$trim findITerm Y] connect $out
    $trim setLocation [expr {$bx - 1000 * ($i + 1)}] [expr {$by + 1000}]
    $trim setPlacementStatus PLACED
    set net $out
  }
  $input connect $net
}

proc aoa_macro::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Removes up to COUNT small trims right before the macro's buffer; returns
# how many it removed.
proc aoa_macro::untrim_before {buffer count} {
  variable trim_cell
  set input [$buffer findITerm A]
  set removed 0
  while {$removed < $count} {
    set net [$input getNet]
    if {![string match clock_macro_trim_net* [$net getName]]} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne $trim_cell} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $input connect $upstream
    incr removed
  }
  return $removed
}

# The chain's tap takes its input one tree level higher (past balancing
# chains) and stands beside that level's driver. Returns 0 at the root.
proc aoa_macro::climb {buffer} {
  set net [[$buffer findITerm A] getNet]
  set tap NULL
  while {[string match clock_macro_trim_net* [$net getName]]} {
    set tap [net_driver $net]
    set net [[$tap findITerm A] getNet]
  }
  if {$tap eq "NULL"} {
    return 0
  }
  set up [parent_net $net]
  while {$up ne $net && [string match clock_balance_net_* [$up getName]]} {
    set net $up
    set up [parent_net $net]
  }
  if {$up eq $net} {
    return 0
  }
  set input [$tap findITerm A]
  $input disconnect
  $input connect $up
  set driver [net_driver $up]
  if {$driver ne "NULL"} {
    lassign [$driver getLocation] x y
    $tap setLocation $x $y
  }
  return 1
}

# Worst hold slack at a macro's data inputs
proc aoa_macro::input_hold_slack {macro} {
  set worst 1e9
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] slack_min]
    if {$slack ne "" && [string is double $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Lead that a macro should have: its setup target, raised where its inputs
# lack hold slack
proc aoa_macro::hold_target {macro lead} {
  variable hold_goal
  variable hold_scale
  variable lead_cap
  variable margin
  lassign [dict get $::aoa_macro_targets [$macro getName]] slack target
  set hold [input_hold_slack $macro]
  if {$hold >= $hold_goal} {
    return [list $target $hold]
  }
  set room [expr {[input_slack $macro] + $lead - $margin}]
  set wanted [expr {$lead + ($hold_goal - $hold) * $hold_scale}]
  return [list [expr {max($target, min($lead_cap, $room, $wanted))}] $hold]
}

proc aoa_macro::tune {rounds} {
  variable trim_step
  foreach round [lrange {1 2 3 4 5 6} 0 [expr {$rounds - 1}]] {
    set changed 0
    foreach entry $::aoa_macro_entries {
      lassign $entry macro buffer leaf registers
      set lead [expr {[mean_arrival $registers] - [pin_arrival "[$macro getName]/clk"]}]
      lassign [hold_target $macro $lead] target hold
      set error [expr {$lead - $target}]
      if {abs($error) <= 10.0} {
        continue
      }
      set count [expr {max(1, int(round(abs($error) / $trim_step)))}]
      if {$error > 0} {
        trim_before $buffer $count
      } elseif {[untrim_before $buffer $count] == 0 && ![climb $buffer]} {
        continue
      }
      incr changed
    }
    utl::info FLW 930 "Clock: macro lead round $round, $changed macros corrected"
    if {$changed == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
namespace eval aoa_macro {
  # A small trim beside the macro's buffer, at SS on placement estimates
  variable trim_step 20.0
  # Hold slack wanted at the macro inputs before hold repair, 15 ps of the
  # repair's margin and 15 for global routing; a picosecond of it at FF
  # takes about 1.6 of lead at SS (u_meas_2's clock: 442 and 273 ps)
  variable hold_goal  30.0
  variable hold_scale 1.6
  variable lead_cap  160.0
}

# The register trees are balanced once more after the feeds, and the feeds
# settled again, then each macro's lead is corrected by measurement.
aoa_macro::settle 3
aoa_balance::run {clk ring_clk}
detailed_placement
estimate_parasitics -placement
aoa_macro::settle 2
aoa_macro::tune 5
puts [format "%-52s %8s %8s %8s %8s  %s" macro "slack ps" "target" "lead ps" "hold ps" feed]
foreach entry $::aoa_macro_entries {
  lassign $entry macro buffer leaf registers
  set lead [expr {[aoa_macro::mean_arrival $registers] - [pin_arrival "[$macro getName]/clk"]}]
  lassign [aoa_macro::hold_target $macro $lead] target hold
  puts [format "%-52s %8.1f %8.1f %8.1f %8.1f  %s" [$macro getName] [aoa_macro::input_slack $macro] $target $lead $hold \
    [[[$buffer findITerm A] getNet] getName]]
}

# The port budgets are measured against the tree's mean arrival, so the SDC
# is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(AOA_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_design_helper
repair_timing_helper
source flow/port_buffers.tcl
aoa_ports::run
detailed_placement
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# Register clock arrivals on the tree stage's estimates, for the report
# after global routing
source flow/clock_report.tcl
aoa_clock::dump $::env(RESULTS_DIR)/clock_arrivals_tree.txt
