# Gimlet-VD routing

source [file join [file dirname [info script]] config.tcl]
source $FLOW_ROOT/flow/stages.tcl
set_thread_count $THREADS

proc save_stage {stage} {
  write_db $::RESULTS_DIR/$stage.odb
  write_def $::RESULTS_DIR/$stage.def
  puts "route: wrote $stage"
}

# Read the clocked design in both modes
define_scenes
read_db $RESULTS_DIR/cts.odb
set ::clock_tree_built 1
read_modes
source $RC_FILE
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_placement_padding -masters $NPC_PADDED_MASTERS -left 1 -right 1

# Global route
# The lower layers lose most capacity, because the SRAMs block met1 to met4
# and their pin edges crowd met1 and met2 at the channel mouths.
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $RESULTS_DIR/route.guide -verbose \
  -congestion_report_file $REPORTS_DIR/global_route_congestion.rpt
estimate_parasitics -global_routing
report_scenes global_route

# Repair what the routed wires changed, and route the moved cells again
global_route -start_incremental
repair_stage
join_fences
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes global_route_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage global_route

# Repair antennas on the global routes
# The ratio margin leaves room for the detailed router's own wiring, which
# can lengthen a net's lower-layer segments.
set DIODE_CELL sky130_fd_sc_hd__diode_2
set ANTENNA_MARGIN 30
repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_MARGIN
check_placement
check_antennas -report_file $REPORTS_DIR/global_route_antennas.rpt

# Detailed route
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $REPORTS_DIR/route_drc.rpt -verbose 1
check_antennas -report_file $REPORTS_DIR/route_antennas.rpt
save_stage detailed_route

# Judge slew on the routed metal at maximum RC, repair what misses and
# route again every net whose cells were added, resized or moved. The
# estimates read some long nets that timing repair gave small inverters as
# faster than they are, and a net routed again can take a longer way than
# before, so the check runs again after each round, up to three.
set SLEW_ROUNDS 3
set block [ord::get_db_block]
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $RCX_RULES(ss_100C_1v60)
  write_spef $RESULTS_DIR/detailed_route.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $RESULTS_DIR/detailed_route.spef
  }
  tee -variable violators {report_check_types -max_slew -max_capacitance -violators}
  set misses [regexp -all {VIOLATED} $violators]
  puts "route: slew round $round, $misses pins over their limits"
  if {$misses == 0 && $round > 1} {
    break
  }
  if {$round > $SLEW_ROUNDS} {
    error "route: $misses pins still over their slew or load limits after $SLEW_ROUNDS rounds"
  }

  # Release the reset nets that the clock tree stage held, so that this
  # repair fixes their slew on the extracted wires
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin $ROUTED_SLEW_MARGIN -cap_margin $ROUTED_SLEW_MARGIN
  join_fences
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: [dict size $touched] nets routed again after slew repair"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $REPORTS_DIR/route_drc.rpt -verbose 1
}
set antenna_violations [check_antennas -report_file $REPORTS_DIR/route_antennas.rpt]

# Fill the rows
set FILL_CELLS {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $FILL_CELLS
global_connect
check_placement
save_stage route
report_wire_length -summary

# Stop on what the router or the antenna check left
if {[file size $REPORTS_DIR/route_drc.rpt] > 0} {
  error "route: the router left violations, listed in route_drc.rpt"
}
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations, listed in route_antennas.rpt"
}
puts "route: no router or antenna violations"
