# A copy of a database with 30% of its logic cells and one more scan flop
# moved to SLVT, for the final check's own test

read_db $::env(AOA_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend logic $inst
  }
}
set wanted [expr {int(0.3 * [llength $logic])}]
set swapped 0
foreach inst $logic {
  if {$swapped >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "Spoiled: $swapped of [llength $logic] logic cells moved to SLVT"

# One scan flop in SLVT
foreach inst $logic {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF.*_ASAP7_75t_)L$} $name -> stem]} {
    $inst swapMaster [$db findMaster ${stem}SL]
    puts "Spoiled: scan flop [$inst getName] moved from $name to ${stem}SL"
    break
  }
}
write_db $::env(AOA_BAD_ODB)
