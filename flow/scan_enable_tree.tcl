# Buffer tree for the scan enable, by location

# scan_en reaches every scan flop, over 24,000 pins. The resizer builds a
# Steiner tree over all of a net's pins each time it changes the net, which
# took it close to an hour on this one, so the net is split here first. Its
# pins are bisected by location into groups of at most 32, each driven by a
# buffer at the group's centre, and the buffers are grouped again until the
# port drives at most 8 of them. Above the first level the groups hold at most
# 8 buffers, driven by a BUFx12f: in run m3, whose upper levels grouped 32
# first-level buffers on a BUFx4f, the routed nets between the levels reached
# an input slew of 0.85 ns at SS against the 0.32 ns limit.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set upper_master [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_group_size 32
set upper_group_size 8

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc bisect {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $size] [bisect [lrange $sorted $half end] $size]]
}

set root [[$block findBTerm scan_en] getNet]
set level 0
set buffers 0
while {1} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [pin_location $iterm] [list $iterm]]
    }
  }
  if {$level == 0} {
    set group_size $leaf_group_size
    set buffer_master $leaf_master
  } else {
    set group_size $upper_group_size
    set buffer_master $upper_master
  }
  if {[llength $loads] <= $group_size} {
    break
  }
  incr level
  set index 0
  foreach group [bisect $loads $group_size] {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]]] / [llength $group])}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    incr index
    incr buffers
  }
}
global_connect
puts "Scan: scan_en drives [llength [$root getITerms]] pins through a tree of $buffers buffers in $level levels"
