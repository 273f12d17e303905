# Self-test of the ECO's name repair: on a copy of the final database, the net
# that feeds the scan_out[0] port buffer is given the port's own name, as the
# scan reordering left it on run m4. The ECO must then rename exactly one net.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(AOA_ODB)
set block [ord::get_db_block]
set port [$block findBTerm {scan_out[0]}]
set feed NULL
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set feed [[[$iterm getInst] findITerm A] getNet]
  }
}
if {$feed eq "NULL"} {
  utl::error FLW 975 "Names self-test: no buffer drives scan_out\[0\]"
}
$feed rename {scan_out[0]}
write_db $::env(AOA_BAD_ODB)
