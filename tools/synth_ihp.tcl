# IHP reference synthesis

# Take the RTL files from the command line
set sources $argv
if {![llength $sources]} {
  error "synth_ihp.tcl: no RTL files given"
}
set out build/synth_ihp
if {[info exists env(SYNTH_IHP_OUT)]} {
  set out $env(SYNTH_IHP_OUT)
}
file mkdir $out
puts "synth_ihp: [llength $sources] RTL files, results in $out"

set_thread_count 4
source tools/unit_cells.tcl

# Read the slow cells, then the SRAMs at the same corner
set cells $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_1024x16_c2_bm_bist
}
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $masters {
  read_liberty $srams/lib/${master}_slow_1p08V_125C.lib
}

# Read the layout views and wire values
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach master $masters {
  read_lef $srams/lef/$master.lef
}
flow_source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Keep the platform's barred cells out
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Keep test cells out of general mapping
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}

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

# Keep registers as the RTL names them, as in the sky130 netlist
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
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
puts "synth_ihp: [llength $gates] clock gates kept"
set_dont_touch $gates

# Constrain at the functional clocks, with the kit's own port driver
set port_driver sg13g2_buf_4
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build
synthesize
report_results
write_netlist -flat -paths $out/gimlet_vd.v
report_cell_usage -flat > $out/cells.txt
puts "synth_ihp: netlist written"

# Report slack by clock and the worst endpoints
report_worst_slack > $out/timing.txt
foreach clock {clk_det clk_sys} {
  puts "synth_ihp: worst path to $clock"
  report_checks -to [get_clocks $clock] >> $out/timing.txt
}
report_checks -group_count 20 -format end >> $out/timing.txt

# Count cells by unit
lassign [write_unit_cells $out/cells_by_unit.txt] total area
puts "synth_ihp: $total cells, [format %.0f $area] um2, by unit in $out/cells_by_unit.txt"
