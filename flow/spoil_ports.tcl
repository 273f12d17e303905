# Self-test of the port buffer pass: on a copy of the placed database, the
# buffers of one input port (scan_in[2]) and one output port (scan_out[2]) are
# bypassed, so that each port meets a flop directly, as two scan_in ports did
# in run m3. The pass must find exactly these two ports and buffer them again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(AOA_ODB)
set block [ord::get_db_block]
source flow/port_buffers.tcl
# Any port that lacks its buffer on the copy is buffered first.
aoa_ports::run

# Input: the buffer's loads go back onto the port's net.
set net [[$block findBTerm {scan_in[2]}] getNet]
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    [$inst findITerm A] disconnect
  }
}
# Output: the port moves onto the net that feeds its buffer.
set port [$block findBTerm {scan_out[2]}]
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set feed [[[$iterm getInst] findITerm A] getNet]
    $port disconnect
    $port connect $feed
    break
  }
}

set count [aoa_ports::run]
puts "Port buffer self-test: $count ports buffered again"
