# Gimlet-VD scan capture mode

# Grade
# The crossings keep the functional clk_det period of the grade as their
# bound, which the 84 MHz grade sets in the environment.
set det_period [expr {[info exists ::env(DET_PERIOD)] ? $::env(DET_PERIOD) : 13.157}]

# clk_det
# The tester pulses each clock port at most once a 40 ns vector, rising at
# 20 ns, which is the edge at 0 here.
create_clock -name clk_det -period 40.0 -waveform {0 20} [get_ports clk_det]
set_clock_uncertainty -setup 0.4 [get_clocks clk_det]
set_clock_uncertainty -hold 0.05 [get_clocks clk_det]

# clk_sys
create_clock -name clk_sys -period 40.0 -waveform {0 20} [get_ports clk_sys]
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
# Capture through the functional inputs of the scan cells, with the clock
# gates on their functional enables.
set_case_analysis 0 [get_ports scan_en]
# Scan mode connects the reset ports straight to the registers.
set_case_analysis 1 [get_ports scan_mode]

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

# Tester budgets
# The tester forces inputs 25 ns after a clock edge at the port and strobes
# outputs 35 ns after it. The budgets count from the registers' mean clock,
# which is later than the port's edge by the insertion delay, so the input
# minimum and the output maximum each leave 5 ns for that delay.
set force_max 25.0
set force_min 20.0
set strobe_max 10.0

# Sample interface
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_det]
set_input_delay {*}$outside -max $force_max [get_ports sample_*]
set_input_delay {*}$outside -min $force_min [get_ports sample_*]

# Decision interface
set_output_delay {*}$outside -max $strobe_max [get_ports decision_*]
set_output_delay {*}$outside -min 0.0 [get_ports decision_*]

# Scan chains
# No capture forces scan_in or strobes scan_out, but the ports keep tester
# budgets, with the hold side at 0 ns as in the other modes.
set_input_delay {*}$outside -max $force_max [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $strobe_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Detector reset
# The tester drives the resets like any other input, so their release is
# timed for recovery and removal against its edges.
set_input_delay {*}$outside -max $force_max [get_ports rst_det_n]
set_input_delay {*}$outside -min $force_min [get_ports rst_det_n]

# Buffer stream
set outside [at_mean_arrival clk_sys]
set_input_delay {*}$outside -max $force_max [get_ports {stream_valid stream_data*}]
set_input_delay {*}$outside -min $force_min [get_ports {stream_valid stream_data*}]
set_output_delay {*}$outside -max $strobe_max [get_ports stream_ready]
set_output_delay {*}$outside -min 0.0 [get_ports stream_ready]

# Pass-through bus
set_input_delay {*}$outside -max $force_max [get_ports bus_in_*]
set_input_delay {*}$outside -min $force_min [get_ports bus_in_*]
set_output_delay {*}$outside -max $strobe_max [get_ports bus_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports bus_out_*]

# System reset
set_input_delay {*}$outside -max $force_max [get_ports rst_sys_n]
set_input_delay {*}$outside -min $force_min [get_ports rst_sys_n]

# Clock domain crossings
# A capture pulses one clock only, so a path between the two domains is
# launched at the last shift edge and captured at least one vector later.
# The paths between the registers of the two domains keep the functional
# bound of one clk_det period. Each reset port reaches the registers of its
# own domain only, and the scan ports reach both domains. Like every port
# they are timed against the tester's edges, which both clocks share, so the
# bounds start at register clock pins. A two-port SRAM has a pin in each
# domain.
proc domain_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock in [lmap one [get_property $pin clocks] { get_name $one }]} {
      lappend pins $pin
    }
  }
  return $pins
}
set crossing_bound $det_period
set det_launch [domain_clock_pins clk_det]
set sys_launch [domain_clock_pins clk_sys]
set_max_delay -ignore_clock_latency $crossing_bound -from $sys_launch -to [get_clocks clk_det]
set_max_delay -ignore_clock_latency $crossing_bound -from $det_launch -to [get_clocks clk_sys]
# The domains have no hold relation to each other in a capture.
set_false_path -hold -from $sys_launch -to [get_clocks clk_det]
set_false_path -hold -from $det_launch -to [get_clocks clk_sys]
