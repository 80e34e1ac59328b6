# sky130 synthesis

# Take the RTL files from the command line
set sources $argv
if {![llength $sources]} {
  error "synth_sky130.tcl: no RTL files given"
}
set out build/synth
if {[info exists env(SYNTH_OUT)]} {
  set out $env(SYNTH_OUT)
}
file mkdir $out
puts "synth_sky130: [llength $sources] RTL files, results in $out"

set_thread_count 4
source tools/unit_cells.tcl

# Read the slow cells, then the SRAMs
set cells $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set srams $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set masters {
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
}
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# The SRAMs have a typical view only, which the constraints derate.
foreach master $masters {
  read_liberty $srams/lib/${master}_TT_1p8V_25C.lib
}

# Read the layout views and wire values
set platform $env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $masters {
  read_lef $srams/lef/$master.lef
}
flow_source $platform/setRC.tcl

# Keep the platform's barred cells out
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Keep test cells out of general mapping
# Scan flops are swapped in after the floorplan, from plain flops only.
# Clock gates and latches come from the RTL and from lockup insertion.
set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__sdlclkp* sky130_fd_sc_hd__dlx*
}

# Read the RTL
# Take the defines of the design file, which select the memory
# derivative's survivor map
set defines {}
if {[info exists env(RTL_DEFINES)]} {
  foreach define $env(RTL_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top gimlet_vd {*}$defines {*}$sources

# Name the resets
set_reset_inputs {rst_det_n rst_sys_n}

# Keep registers as the RTL names them, for sign-off's register comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each unit as a module so that its cells carry its name
set units {
  input_stage neighbor_aligner expected_table branch_metric acs_array
  traceback output_reversal sample_delay target_adapt decision_output
  stream_receiver domain_crossing detector_config passthrough_bus reset_sync
}
set_keep_hierarchy $units

# Keep the instantiated clock gates, also one that is always enabled
link_design
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "synth_sky130: [llength $gates] clock gates kept"
set_dont_touch $gates

# Constrain at the functional clocks
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Leave room for layout
# Build with a late derate 5 % above the layout's, since placement and the
# clock tree take time that the estimate of the layout does not fully see.
set_timing_derate -late -cell_delay -net_delay 1.10

# Build
synthesize -stages $out/stages
puts "synth_sky130: built"

# Report against the layout's derate
set_timing_derate -late -cell_delay -net_delay 1.05
report_results
write_netlist -flat -paths $out/gimlet_vd.v
write_register_record -flat $out/registers.tsv
report_cell_usage -flat > $out/cells.txt
puts "synth_sky130: netlist written"

# Report slack by clock and the worst endpoints
report_worst_slack > $out/timing.txt
foreach clock {clk_det clk_sys} {
  puts "synth_sky130: worst path to $clock"
  report_checks -to [get_clocks $clock] >> $out/timing.txt
}
report_checks -group_count 20 -format end >> $out/timing.txt
report_checks -group_count 5 >> $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt

# Count cells by unit
lassign [write_unit_cells $out/cells_by_unit.txt] total area
puts "synth_sky130: $total cells, [format %.0f $area] um2, by unit in $out/cells_by_unit.txt"

# Report the worst register input of each kept unit
file delete $out/timing_by_unit.txt
foreach unit [lsort [unit_names]] {
  set pins [get_pins -quiet $unit/*/D]
  if {[llength $pins]} {
    report_checks -to $pins -format end -group_count 1 >> $out/timing_by_unit.txt
  }
}
