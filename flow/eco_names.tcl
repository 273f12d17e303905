# ECO on the routed database: no internal net may carry a port's name

# OpenROAD writes a net's name into the Verilog netlist without escaping its
# brackets, so an internal net named like a port bit (scan_out[0]) becomes
# that port bit in the netlist: its functional driver and loads join the port,
# which has a driver of its own. The scan reordering leaves such nets behind
# when it moves a scan_out port onto a buffer of its own; on run m4, 12 of them
# made every gate-level run fail and 192 registers differ from the synthesized
# netlist. This step renames each such net (connectivity and wiring stay as
# they are) and fails if any is left. It reads AOA_ODB and writes AOA_OUT.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(AOA_ODB)
set block [ord::get_db_block]

set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getNet]
}

set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  # Nets are named with escaped brackets in the database (scan_out\[0\]).
  set plain [string map {\\[ [ \\] ]} $name]
  if {![dict exists $ports $plain] || [dict get $ports $plain] eq $net} {
    continue
  }
  set base "[regsub -all {[][]} $plain _]internal"
  set new $base
  set suffix 0
  while {[$block findNet $new] ne "NULL"} {
    set new "${base}_[incr suffix]"
  }
  $net rename $new
  lappend renamed "$plain -> $new"
}
foreach entry $renamed {
  puts "ECO names: $entry"
}
utl::info FLW 970 "ECO names: [llength $renamed] internal nets renamed away from port names"

# Check: every net that carries a port's name is that port's net.
set left 0
foreach net [$block getNets] {
  set plain [string map {\\[ [ \\] ]} [$net getName]]
  if {[dict exists $ports $plain] && [dict get $ports $plain] ne $net} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 971 "ECO names: $left internal nets still carry a port's name"
}
write_db $::env(AOA_OUT)
utl::info FLW 972 "ECO names: written $::env(AOA_OUT)"
