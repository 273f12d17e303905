# Macro clock pins on the tree, then timing repair with the tree built

# Each macro's clock pin is driven by a buffer of its own, fed one level
# above the nearest leaf buffer, so the macro is clocked about one buffer
# delay (some 30 ps) before the channel registers that launch its address
# and capture its data (design review, DR-7). Before that, the scan chains
# are reordered by clock leaf (scan_restitch.tcl) and the register trees
# balanced (clock_balance.tcl); timing is repaired with the tree built.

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
# the tree above the nearest leaf: the macro's 25 fF pin and its wire then
# load no leaf net. The feed point is taken from the measured arrivals, so
# that the macro is clocked about 50 ps before the leaf's registers: the
# fakeram inputs need 50 ps of hold, and in run m3 a feed one level above
# the leaf left the macros between 37 ps late and 59 ps early, with about
# half of all hold buffers in front of their pins.
set ::aoa_macro_lead 50.0
set ::aoa_macro_buffer_delay 20.0
estimate_parasitics -placement

proc pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 926 "Clock: no pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

# The arrival at a net's driver, or "" at a port.
proc net_arrival {net} {
  set nets [get_nets -quiet [$net getName]]
  if {$nets eq ""} {
    return ""
  }
  set pins [get_pins -quiet -of_objects $nets -filter "direction == output"]
  if {$pins eq ""} {
    return ""
  }
  return [get_property [lindex $pins 0] arrival_max_rise]
}
set macro_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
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
  incr index
  # The feed point: walking up from the leaf's input, the first net whose
  # arrival, plus the macro buffer's delay, lies the lead below the leaf's
  # output (the arrival at its registers).
  set leaf_arrival [pin_arrival [$best getName]/Y]
  set feed [[$best findITerm A] getNet]
  set feed_arrival [net_arrival $feed]
  for {set level 0} {$level < 16} {incr level} {
    if {$feed_arrival ne "" && $feed_arrival + $::aoa_macro_buffer_delay <= $leaf_arrival - $::aoa_macro_lead} {
      break
    }
    set up [parent_net $feed]
    if {$up eq $feed} {
      break
    }
    set feed $up
    set feed_arrival [net_arrival $feed]
  }
  set buffer [odb::dbInst_create $block $macro_master "clock_macro_buffer_$index"]
  set net [odb::dbNet_create $block "clock_macro_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Beside the pin, on the core side of the macro's west edge
  $buffer setLocation [expr {int($px) - 2000}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s on clock_macro_buffer_%d, fed from %s at %s ps, leaf %s at %.1f ps, %.1f um away" \
    [$macro getName] $index [$feed getName] $feed_arrival [$best getName] $leaf_arrival [expr {$distance / 1000.0}]]
}
detailed_placement

# The port budgets are measured against the tree's mean arrival, so the SDC
# is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(AOA_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
source flow/port_buffers.tcl
aoa_ports::run
detailed_placement
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
