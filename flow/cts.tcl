# Gimlet-VD clock trees

source [file join [file dirname [info script]] config.tcl]
source $FLOW_ROOT/flow/stages.tcl
set_thread_count $THREADS

proc save_stage {stage} {
  write_db $::RESULTS_DIR/$stage.odb
  write_def $::RESULTS_DIR/$stage.def
  puts "cts: wrote $stage"
}

# Read the placed design in both modes
define_scenes
read_db $RESULTS_DIR/place.odb
read_modes
source $RC_FILE
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_placement_padding -masters $NPC_PADDED_MASTERS -left 1 -right 1
set block [ord::get_db_block]

# Hold the reset trees as placement built them until the wires are
# extracted. Each repair_design cuts the nets ahead of the reset pins again
# against crosstalk, which no limit asks for, and the repairs of the tree and
# global route stacked 30 to 45 buffers in series into the reset recovery
# paths (10 ns at ss, and -1.37 ns of recovery slack once routed).
set held_nets [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $held_nets [$net getName]]} {
      dict set held_nets [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}
dict for {name net} $held_nets {
  $net setDoNotTouch 1
}
puts "cts: [dict size $held_nets] reset nets held"

# Buffer the data inputs that still drive logic directly, because sign-off
# wants a buffer at every port that switches
set PORT_BUFFER sky130_fd_sc_hd__buf_4
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  if {[$bterm getName] in {clk_det clk_sys}} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {__(clk)?buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    # A reset port that drives its synchronizer directly is held above: lift
    # the hold for the insertion, and hold both nets of the buffer after it
    set held [$net isDoNotTouch]
    if {$held} {
      $net setDoNotTouch 0
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell $PORT_BUFFER -buffer_name port_buffer]
    if {$held} {
      foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
          dict set held_nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    incr port_buffers
  }
}

# Buffer the outputs that a register or gate drives directly. Until now a
# placement or hold buffer happened to stand at each of them, and a layout
# of the 84 MHz grade left 21 bus_out ports without one.
set output_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {__(clk)?buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $PORT_BUFFER -buffer_name port_buffer
  incr output_buffers
}

# Keep the port buffers through repair, which would otherwise remove the one
# on a critical input such as stream_valid
foreach inst [get_cells port_buffer*] {
  set_dont_touch $inst
}
join_fences
detailed_placement
puts "cts: $port_buffers input ports and $output_buffers output ports buffered"

# Place each clock gate at the mean of its sinks, which puts an SRAM port
# gate at its macro clock pin. Placement leaves a gate near the logic of its
# enable, 300 to 450 um from the registers of the ACS and branch-metric
# gates, and the tree then spends a trunk and extra levels on every gated
# branch and pads the rest of the tree to match it.
set gates_placed 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] \
    [expr {$sum_y / $sinks - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr gates_placed
}
join_fences
detailed_placement
puts "cts: $gates_placed clock gates placed at their sinks"

# Build one tree per clock port, through the clock gates to every register
# and SRAM clock pin. The skew bound keeps the port registers near the mean
# arrival that the port budgets count from (flow/compact.tcl sets a wider
# one for gimlet_vd_c), and the sink slew is aimed at the slow corner so
# that the typical corner stays under 0.15 ns. A leaf
# takes up to 24 sinks within 100 um: within 60 um the leaves in the fence
# found 8 registers each, which took three times the leaf buffers and one
# more level. Without clkbuf_16 the trees were three levels deeper and 0.6
# ns later.
set CTS_BUFFERS {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set CTS_ROOT_BUFFER sky130_fd_sc_hd__clkbuf_16
if {![info exists CTS_MAX_SKEW]} {
  set CTS_MAX_SKEW 0.20
}
set CTS_MAX_SINK_SLEW 0.30
set CTS_CLUSTER_SIZE 24
set CTS_CLUSTER_DIAMETER 100
estimate_parasitics -placement

# Lift the fences while the tree is built, and set them again after it. The
# tree's cells belong to no group, and the builder keeps them out of an
# exclusive region even when it is made inclusive, so the 1,450 registers of
# the branch-metric and ACS fence were clocked from cells on its edge, over
# long leaf wires.
set fences {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  lappend fences [list [$region getName] [lindex [$region getGroups] 0] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbRegion_destroy $region
}
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -max_skew $CTS_MAX_SKEW -max_sink_slew $CTS_MAX_SINK_SLEW \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
report_cts -out_file $REPORTS_DIR/cts_tree.rpt
foreach fence $fences {
  lassign $fence name group x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region addGroup $group
}
join_fences
detailed_placement
save_stage cts_tree

# Read the constraints again, so that the port delays count from the mean
# clock arrival of the registers that the tree now gives
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew -digits 3
report_scenes cts_tree

# Repair the nets that the tree and the new port delays changed
repair_stage
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage cts

# Report timing in every scene
estimate_parasitics -placement
report_scenes cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
