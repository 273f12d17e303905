# The wire check of detailed routing (flow/wire_check.tcl) on a database
# that has no wire: it must stop with FLW-1122
source flow/wire_check.tcl
read_db $::env(AOA_ODB)
if {![catch {aoa_wire_check "global route database"} message]} {
  puts "WIRE-CHECK-SELFTEST: the check passed a database without wires"
  exit 1
}
puts "WIRE-CHECK-SELFTEST: the check failed as it must ($message)"
