# Held ECO routing, last step: fill and supply connections on the spliced
# database, which must have a wire on every net with two or more pins.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(AOA_ODB)
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 1076 "Held routing: [llength $unrouted] nets without wire after splicing, [lrange $unrouted 0 9]"
}
write_db $::env(AOA_OUT)
utl::info FLW 1077 "Held routing: filled and written $::env(AOA_OUT)"
