# Gimlet-VD functional mode

# Grade
# The 84 MHz grade sets DET_PERIOD in the environment, and the 76 MHz block
# is the default.
set det_period [expr {[info exists ::env(DET_PERIOD)] ? $::env(DET_PERIOD) : 13.157}]

# clk_det
create_clock -name clk_det -period $det_period [get_ports clk_det]
set_clock_uncertainty -setup 0.4 [get_clocks clk_det]
set_clock_uncertainty -hold 0.05 [get_clocks clk_det]

# clk_sys
create_clock -name clk_sys -period 16.0 [get_ports clk_sys]
set_clock_uncertainty -setup 0.5 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAM views
# The sky130 SRAMs have a typical view only, which every corner reuses, so
# their delays get twice the variation of the cells. Other kits give no match.
set typical_only [get_lib_cells -quiet */sky130_sram_*]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# Test inputs
# Hold the clock gates' test enable low, as in normal operation.
set_case_analysis 0 [get_ports scan_en]
# Select the reset synchronizers, which scan mode bypasses.
set_case_analysis 0 [get_ports scan_mode]

# Drive and load
# A synthesis for another kit names that kit's buffer in port_driver.
if {![info exists port_driver]} {
  set port_driver sky130_fd_sc_hd__buf_4
}
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets.
# The layout reads their views without it, and this limit holds there instead.
set_max_transition 0.75 [current_design]

# Sample interface
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_det]
set_input_delay {*}$outside -max 5.3 [get_ports sample_*]
set_input_delay {*}$outside -min 0.0 [get_ports sample_*]

# Decision interface
set_output_delay {*}$outside -max 6.6 [get_ports decision_*]
set_output_delay {*}$outside -min 0.0 [get_ports decision_*]

# Buffer stream
set outside [at_mean_arrival clk_sys]
set_input_delay {*}$outside -max 7.2 [get_ports {stream_valid stream_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {stream_valid stream_data*}]
set_output_delay {*}$outside -max 7.2 [get_ports stream_ready]
set_output_delay {*}$outside -min 0.0 [get_ports stream_ready]

# Pass-through bus
set_input_delay {*}$outside -max 8.8 [get_ports bus_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports bus_in_*]
set_output_delay {*}$outside -max 8.8 [get_ports bus_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports bus_out_*]

# Scan chains
# The chains shift only in shift mode, but their ports keep a budget here so
# that every port is constrained. Half the clk_det period, rounded up to
# 0.1 ns, lies outside.
set scan_budget [expr {ceil($det_period * 5.0) / 10.0}]
set outside [at_mean_arrival clk_det]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Crossing bound
# A word that a two-stage synchronizer qualifies must settle within one
# period of the faster clock, clk_det, to be stable before its flag is seen in
# either domain.
set crossing_bound $det_period

# Resets
# Each reset port asserts asynchronously into the registers of its own domain
# only and releases through that domain's synchronizer, so its paths are
# bounded as crossings. The other domain sees the assertion through the
# synchronizers of the link handshake.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_det_n rst_sys_n}]
# Reset release has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_det_n rst_sys_n}]

# Clock domain crossings
# Configuration words, bank handover and link flags enter clk_det here.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_sys] -to [get_clocks clk_det]
# Bank release, configuration acknowledge and link flags return to clk_sys here.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_det] -to [get_clocks clk_sys]
# The clocks are asynchronous and have no hold relation into clk_det.
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_det]
# Nor any hold relation into clk_sys.
set_false_path -hold -from [get_clocks clk_det] -to [get_clocks clk_sys]
