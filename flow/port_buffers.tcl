# Port buffers kept after timing repair

# Every signal port meets the logic through a buffer of its own: an input
# port's net reaches only buffer inputs, and an output port's net is driven by
# a buffer that drives nothing else. The flow's port buffers are inserted at
# placement, but the scan chains are stitched and reordered later and timing
# repair may remove buffers: in run m3 two scan_in ports reached a scan flop
# directly and four scan_out ports shared a net with logic. This pass, run
# after the last timing repair, puts a buffer back wherever one is missing.
# The clock ports are left to the clock tree.

namespace eval aoa_ports {
  variable master_name BUFx4f_ASAP7_75t_R
}

proc aoa_ports::is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# 1 if the port already meets the logic through a buffer of its own
proc aoa_ports::buffered {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] != 1 || [llength $iterms] == 0} {
    return 0
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
        return 0
      }
    }
    return 1
  }
  return [expr {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]
                && [is_buffer [[lindex $iterms 0] getInst]]}]
}

proc aoa_ports::run {} {
  variable master_name
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "Port buffers: no master $master_name"
  }
  set inserted {}
  set index 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in {clk ring_clk}} {
      continue
    }
    if {[$bterm getIoType] ni {INPUT OUTPUT}} {
      utl::error FLW 961 "Port buffers: port $name is [$bterm getIoType]"
    }
    if {[buffered $bterm] || [llength [$net getITerms]] == 0} {
      continue
    }
    while {[$block findInst "port_buffer_$index"] ne "NULL" || [$block findNet "port_buffer_net_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
    set inner [odb::dbNet_create $block "port_buffer_net_$index"]
    $inner setSigType [$net getSigType]
    if {[$bterm getIoType] eq "INPUT"} {
      # The loads move behind the buffer; the port net keeps only its input.
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # The port moves to the buffer's output; the logic keeps the old net.
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    # Beside the port's pin, inside the core; detailed placement legalises it.
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inserted $name
    incr index
  }
  if {[llength $inserted] > 0} {
    utl::info FLW 962 "Port buffers: [llength $inserted] ports buffered again: [join [lrange $inserted 0 19] {, }]"
  }
  # Every signal port must now be buffered.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk ring_clk}} {
      continue
    }
    if {[llength [$net getITerms]] > 0 && ![buffered $bterm]} {
      utl::error FLW 963 "Port buffers: [$bterm getName] still meets logic without a buffer"
    }
  }
  utl::info FLW 964 "Port buffers: every signal port meets the logic through a buffer"
  return [llength $inserted]
}
