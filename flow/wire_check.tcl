# Every signal net with two pins or more must have a wire: the check after
# each part of detailed routing (flow/detail_route_part.tcl)
proc aoa_wire_check {label} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 1122 "$label: [llength $open] nets have no wire, the first [lindex $open 0]"
  }
  utl::info FLW 1124 "$label: every signal net with two pins or more has a wire"
}
