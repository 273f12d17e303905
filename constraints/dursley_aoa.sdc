# Dursley-AOA timing constraints (ps, fF)

# Mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times and repairs the functional mode only, because at 1 GHz a free scan
# enable would be timed as a 22,000-load functional input. Shift mode is
# timed by sign-off alone.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "dursley_aoa.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000.0
  set ring_period 10000.0
} else {
  set core_period 1000.0
  set ring_period 8000.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

# Case analysis
if {$mode eq "func"} {
  # Functional mode holds the scan enable and the test bypass of the reset synchronizers off
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode holds every scan flop on its scan input and every reset synchronizer bypassed
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Port budgets
# Shift mode gives every port 30% of its clock. The resets are timed as
# ordinary test inputs there, since test_mode bypasses their synchronizers.
if {$mode eq "shift"} {
  set est_budget  [expr {0.3 * $core_period}]
  set rpt_budget  [expr {0.3 * $core_period}]
  set ring_budget [expr {0.3 * $ring_period}]
} else {
  set est_budget  400.0
  set rpt_budget  500.0
  set ring_budget 3600.0
}
set test_budget [expr {0.3 * $core_period}]

# Estimate stream
set est_inputs [get_ports {est_valid est_first est_last est_data[*]}]
set_input_delay {*}$core_outside -max $est_budget $est_inputs
set_input_delay {*}$core_outside -min 0.0 $est_inputs
set_output_delay {*}$core_outside -max $est_budget [get_ports est_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports est_ready]

# Path reports
set_input_delay {*}$core_outside -max $rpt_budget [get_ports rpt_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_tready]
set rpt_outputs [get_ports {rpt_tvalid rpt_tdata[*] rpt_tuser[*] rpt_tlast}]
set_output_delay {*}$core_outside -max $rpt_budget $rpt_outputs
set_output_delay {*}$core_outside -min 0.0 $rpt_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Test and scan
# The flow stitches chains 0 to 14 on clk and chain 15 on ring_clk, so each
# chain's ports are timed against its own clock.
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat test_mode scan_en [lsearch -all -inline $core_chains scan_in*]]]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set core_scan_outputs [get_ports [lsearch -all -inline $core_chains scan_out*]]
set_output_delay {*}$core_outside -max $test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set ring_test_budget [expr {0.3 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_test_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max $ring_test_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]

# Resets
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max $test_budget [get_ports rst_n]
  set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
  set_input_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] [get_ports ring_rst_n]
  set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]
} else {
  # Both resets assert asynchronously, so they are bounded like a crossing and have no hold check
  set_max_delay -ignore_clock_latency 1000.0 -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# Clock domain crossings
# Every path between clk and ring_clk ends at a two-flop synchronizer, or
# starts at a FIFO entry that is read only after its Gray pointer has been
# synchronized. Each is bounded to one core period and has no hold check, so
# that a pointer's bits arrive within one cycle of each other.
foreach fifo {u_req_fifo u_rsp_fifo} {
  # Gray pointers into the other side's synchronizers
  set_max_delay -ignore_clock_latency 1000.0 -from [get_cells ${fifo}.wr_gray*] -to [get_pins ${fifo}.u_wr_gray_sync.meta*/D]
  set_false_path -hold -from [get_cells ${fifo}.wr_gray*] -to [get_pins ${fifo}.u_wr_gray_sync.meta*/D]
  set_max_delay -ignore_clock_latency 1000.0 -from [get_cells ${fifo}.rd_gray*] -to [get_pins ${fifo}.u_rd_gray_sync.meta*/D]
  set_false_path -hold -from [get_cells ${fifo}.rd_gray*] -to [get_pins ${fifo}.u_rd_gray_sync.meta*/D]
}

# FIFO entries read through the read side's mux
set_max_delay -ignore_clock_latency 1000.0 -from [get_cells u_req_fifo.g_entry*.entry_value*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_req_fifo.g_entry*.entry_value*] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000.0 -from [get_cells u_rsp_fifo.g_entry*.entry_value*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells u_rsp_fifo.g_entry*.entry_value*] -to [get_clocks ring_clk]

# Reset and status synchronizers
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks ring_clk] -to [get_pins u_ring_rst_seen.meta*/D]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_ring_rst_seen.meta*/D]
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks clk] -to [get_pins {u_core_rst_seen.meta*/D u_solve_active_sync.meta*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_core_rst_seen.meta*/D u_solve_active_sync.meta*/D}]
