# Gimlet-VD placement

source [file join [file dirname [info script]] config.tcl]
set_thread_count $THREADS

proc save_stage {stage} {
  write_db $::RESULTS_DIR/$stage.odb
  write_def $::RESULTS_DIR/$stage.def
  puts "place: wrote $stage"
}

# Read the floorplan
define_corners {*}$CORNERS
foreach corner $CORNERS {
  foreach lib $LIB_FILES($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $RESULTS_DIR/floorplan.odb

# Read the constraints, keeping what they print for the checks at the end
tee -variable sdc_messages [list read_sdc $SDC_FILE]
source $RC_FILE
set_dont_use $DONT_USE_CELLS

# Keep the largest inverters and buffers out of placement's buffering. It
# put inv_8 and inv_12 chains on long nets with 8 ns of slack, where a
# smaller cell meets the slew limit, and the later setup repair may still
# choose them where a path needs them.
set PLACE_DONT_USE {
  sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_16
  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__bufinv_16
  sky130_fd_sc_hd__bufbuf_16
}
set_dont_use $PLACE_DONT_USE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Keep the npc.2 offenders off their neighbours
set_placement_padding -masters $NPC_PADDED_MASTERS -left 1 -right 1

# Global placement
global_placement -timing_driven -density $PLACE_DENSITY
save_stage global_place

# Give each tie load its own tie cell where the level asks for it
# The timer takes a tied net as a constant, so repair and the flow's own
# slew checks never see its wire, while sign-off times it. Merged ties left
# a buffered constant net of 0.848 ns at u_reset_det.stage1/D on gimlet_vd_c
# (limit 0.75). A separation above 0 also stops repair from merging them.
if {[info exists SPLIT_TIES] && $SPLIT_TIES} {
  repair_tie_fanout -separation 1
}

# Stitch the scan chains by location
set SCAN_STEP stitch
source $FLOW_ROOT/flow/scan.tcl
source $FLOW_ROOT/flow/reset_tree.tcl

# Add the spare groups among the placed logic
source $FLOW_ROOT/flow/spares.tcl
global_connect
save_stage scan

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
save_stage repair

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Fix the spares where they were legalized, so that no later stage moves one
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "place: $fixed spare cells fixed in place"
save_stage place
write_verilog $RESULTS_DIR/place.v

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner $SLOW_CORNER -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $REPORTS_DIR/place_setup.rpt
report_checks -path_delay min -corner $SLOW_CORNER -group_path_count 5 -sort_by_slack \
  -digits 3 > $REPORTS_DIR/place_hold.rpt
report_checks -path_delay max -corner $SLOW_CORNER -group_path_count 1 -format end
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# Estimate routing congestion on the placed cells
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $REPORTS_DIR/place_congestion.rpt

# Stop on a constraint that matched nothing, an unconstrained endpoint, an
# illegal placement or a supply pin off the grid
set failures {}
foreach line [split $sdc_messages \n] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "constraints: $line"
  }
}
tee -variable unconstrained {check_setup -unconstrained_endpoints -verbose}
if {[regexp {There (are|is) ([0-9]+) unconstrained endpoint} $unconstrained -> - count]} {
  lappend failures "$count unconstrained endpoints, listed in place_unconstrained.rpt"
  set report [open $REPORTS_DIR/place_unconstrained.rpt w]
  puts $report $unconstrained
  close $report
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "supply $net_name: $message"
  }
}
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}
foreach failure $failures {
  puts "place: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "place: [llength $failures] checks failed"
}
puts "place: constraints, endpoints, supplies and placement checked"
