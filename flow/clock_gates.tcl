# Clock gates placed with their registers, one gate for each group of sinks
#
# Several gates feed registers in two or three macro channels at once (the
# ingress's ring and power gates, the measurement buffer's ingress gate).
# Run m4 built each such branch as one tree: its buffers stood in one
# channel, and leaf nets crossed a 33 um macro to registers in the next one.
# Routed, those leaves read up to four times their estimate, and the
# branches arrived up to 143 ps later than the tree stage had balanced them.
# Here the sinks of each gate are grouped by distance (a sink joins a group
# when it lies within the group distance of one of its members), every
# further group gets a copy of the gate with the same enable and test
# inputs, and each gate is moved to the middle of its own group. The tree
# builder then gives each group a compact tree of its own.

namespace eval aoa_gates {
  variable distance 20.0
}

proc aoa_gates::sink_groups {sinks limit} {
  set count [llength $sinks]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
    lassign [lindex $sinks $i] iterm x y
    lappend points [list $i $x $y]
  }

  # Union of every pair closer than the limit in x and in y
  set points [lsort -integer -index 1 $points]
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $points $a] i xi yi
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $points $b] j xj yj
      if {$xj - $xi > $limit} {
        break
      }
      if {abs($yj - $yi) <= $limit} {
        set ri [find parent $i]
        set rj [find parent $j]
        if {$ri != $rj} {
          set parent($ri) $rj
        }
      }
    }
  }

  set groups [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [find parent $i] [lindex $sinks $i]
  }
  return [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} [dict values $groups]]
}

proc aoa_gates::find {parent_name i} {
  upvar 1 $parent_name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

# Macro outlines, with abutting macros joined into one
proc aoa_gates::macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 1
  while {$joined} {
    set joined 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set kept {}
      foreach other $result {
        lassign $other u0 v0 u1 v1
        if {$u0 <= $x1 && $x0 <= $u1 && $v0 <= $y1 && $y0 <= $v1} {
          lassign [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]] x0 y0 x1 y1
          set joined 1
        } else {
          lappend kept $other
        }
      }
      set result [concat $kept [list [list $x0 $y0 $x1 $y1]]]
    }
    set boxes $result
  }
  return $boxes
}

# Splits every group that has sinks beside a macro on two opposite sides at
# the macro's middle line. Sinks in the row just past a macro's end chain
# the channels on either side into one group, and the tree builder then
# runs leaf nets across the macro (on run m5, 63 um leaves over a 33 um
# macro pair in the ingress's ring gates, with 86 ps of clock slew at TT).
proc aoa_gates::split_at_macros {groups boxes} {
  set result {}
  while {[llength $groups] > 0} {
    set groups [lassign $groups group]
    set split 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set sides {}
      foreach sink $group {
        lassign $sink iterm x y
        if {$y > $y0 && $y < $y1} {
          if {$x < $x0} {
            dict set sides west 1
          } elseif {$x > $x1} {
            dict set sides east 1
          }
        }
        if {$x > $x0 && $x < $x1} {
          if {$y < $y0} {
            dict set sides south 1
          } elseif {$y > $y1} {
            dict set sides north 1
          }
        }
      }
      if {[dict exists $sides west] && [dict exists $sides east]} {
        set axis 1
        set middle [expr {($x0 + $x1) / 2}]
      } elseif {[dict exists $sides south] && [dict exists $sides north]} {
        set axis 2
        set middle [expr {($y0 + $y1) / 2}]
      } else {
        continue
      }
      set low {}
      set high {}
      foreach sink $group {
        if {[lindex $sink $axis] < $middle} {
          lappend low $sink
        } else {
          lappend high $sink
        }
      }
      lappend groups $low $high
      set split 1
      break
    }
    if {!$split} {
      lappend result $group
    }
  }
  return [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $result]
}

proc aoa_gates::centre {group} {
  set sx 0
  set sy 0
  foreach sink $group {
    lassign $sink iterm x y
    incr sx $x
    incr sy $y
  }
  set n [llength $group]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc aoa_gates::run {} {
  variable distance
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  set moved 0
  set boxes [macro_boxes $block]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm [expr {int($x)}] [expr {int($y)}]]
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set groups [sink_groups $sinks [expr {round($distance * [$block getDbUnitsPerMicron])}]]
    set groups [split_at_macros $groups $boxes]

    # The largest group keeps the gate
    lassign [centre [lindex $groups 0]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved

    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name "[$inst getName]_group_$index"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        set source [[$inst findITerm $pin] getNet]
        if {$source ne "NULL"} {
          [$copy findITerm $pin] connect $source
        }
      }
      set output [odb::dbNet_create $block "[$net getName]_group_$index"]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      lassign [centre $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
      puts [format "Clock gate %s: %d of %d sinks moved to %s at (%.1f, %.1f) um" \
        [$inst getName] [llength $group] [llength $sinks] $name [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    }
  }
  utl::info FLW 1020 "Clock gates: $gates found, $moved placed at their sinks, $copies copies for further sink groups"
}

# Each gate sized up until the slew at its output is within the limit,
# with the tree built and parasitics estimated
proc aoa_gates::size {limit} {
  set sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  set db [ord::get_db]
  set resized 0
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0} {
      continue
    }
    set pin [get_pins "[$inst getName]/GCLK"]
    set slew [get_property $pin slew_max]
    while {$slew > $limit && $index < [llength $sizes] - 1} {
      incr index
      $inst swapMaster [$db findMaster [lindex $sizes $index]]
      set slew [get_property $pin slew_max]
    }
    if {[lindex $sizes $index] ne $master} {
      incr resized
      puts [format "Clock gate %s: %s to %s, output slew %.1f ps" [$inst getName] $master [lindex $sizes $index] $slew]
    }
    set worst [expr {max($worst, $slew)}]
  }
  utl::info FLW 1021 [format "Clock gates: %d resized, worst output slew %.1f ps" $resized $worst]
}
