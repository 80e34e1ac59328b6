# SRAM placement of the released floorplan

source $FLOW_ROOT/flow/sram.tcl

# Neighbor RAMs on the north edge, read data facing south to the aligner and
# write pins facing the clk_sys strip under the stream pins
set neighbor_y [expr {$core_y1 - $NORTH_STRIP - [sram_height u_neighbor_ram0]}]
set neighbor_x [expr {$core_x0 + $MACRO_EDGE_SPACING}]
place_sram u_neighbor_ram0 $neighbor_x $neighbor_y MX top
set neighbor_x [expr {[lindex [sram_box u_neighbor_ram0] 2] + $MACRO_CHANNEL}]
place_sram u_neighbor_ram1 $neighbor_x $neighbor_y MX top

# Delay lines on the west edge, write pins facing the input stage between them
set delay_x [expr {$core_x0 + $MACRO_EDGE_SPACING}]
place_sram u_delay_ram_a $delay_x [expr {$core_y0 + $MACRO_EDGE_SPACING}] MX bottom
set delay_top [expr {[lindex [sram_box u_neighbor_ram0] 1] - $MACRO_CHANNEL}]
place_sram u_delay_ram_b $delay_x [expr {$delay_top - [sram_height u_delay_ram_b]}] R0 top

# Survivor banks 2 x 2 in the south-east, read data facing the channel
# between the rows, clear of the bus corridor along the east edge. The
# memory floorplan has one column of two banks.
set survivor_width [sram_width u_survivor_ram0]
set right_x [expr {$core_x1 - $BUS_CORRIDOR_WIDTH - $survivor_width}]
set left_x [expr {$right_x - $MACRO_CHANNEL - $survivor_width}]
set lower_y [expr {$core_y0 + $MACRO_EDGE_SPACING}]
if {$FLOORPLAN eq "memory"} {
  place_sram u_survivor_ram0 $right_x $lower_y R0 bottom
  set upper_y [expr {[lindex [sram_box u_survivor_ram0] 3] + $SURVIVOR_CHANNEL}]
  place_sram u_survivor_ram1 $right_x $upper_y MX bottom
} else {
  place_sram u_survivor_ram0 $left_x $lower_y R0 bottom
  place_sram u_survivor_ram1 $right_x $lower_y R0 bottom
  set upper_y [expr {[lindex [sram_box u_survivor_ram0] 3] + $SURVIVOR_CHANNEL}]
  place_sram u_survivor_ram2 $left_x $upper_y MX bottom
  place_sram u_survivor_ram3 $right_x $upper_y MX bottom
}

# Keep global placement out of the narrow channels between macros
soft_channel_blockages $SOFT_CHANNEL_LIMIT

# Branch-metric and ACS fence of a side of SIDE um: centered in the column
# between the delay lines and the survivor banks, level with the input stage
# between the two delay lines
proc fence_position {side} {
  global MACRO_CHANNEL MACRO_EDGE_SPACING core_y0
  lassign [sram_box u_delay_ram_a] - - west delay_a_top
  lassign [sram_box u_delay_ram_b] - delay_b_bottom - -
  lassign [sram_box u_survivor_ram0] east - - -
  lassign [sram_box u_neighbor_ram0] - neighbor_bottom - -
  set width [expr {min($side, $east - $west - 2 * $MACRO_CHANNEL)}]
  set height [expr {$side * $side / $width}]
  set center_x [expr {($west + $east) / 2}]
  set center_y [expr {($delay_a_top + $delay_b_bottom) / 2}]
  set fence_y0 [expr {max($center_y - $height / 2, $core_y0 + $MACRO_EDGE_SPACING)}]
  set fence_y1 [expr {min($fence_y0 + $height, $neighbor_bottom - $MACRO_CHANNEL)}]
  set fence_y0 [expr {$fence_y1 - $height}]
  return [list [expr {$center_x - $width / 2}] $fence_y0 [expr {$center_x + $width / 2}] $fence_y1]
}

# Bus stage regions at the two ends of the corridor along the east edge:
# stage 1 under the bus_in pins, stage 2 over the bus_out pins. On the
# memory floorplan they keep clear of the survivor column's halo.
proc stage_box {stage} {
  global BUS_CORRIDOR_WIDTH BUS_STAGE_DEPTH core_x0 core_y0 core_x1 core_y1 site_width row_height
  global FLOORPLAN MACRO_PLACE_HALO
  set corridor_x0 [expr {$core_x0 + $site_width * floor(($core_x1 - $BUS_CORRIDOR_WIDTH - $core_x0) / $site_width)}]
  if {$FLOORPLAN eq "memory"} {
    set column_east [expr {[lindex [sram_box u_survivor_ram0] 2] + $MACRO_PLACE_HALO}]
    set corridor_x0 [expr {$core_x0 + $site_width * ceil(($column_east - $core_x0) / $site_width)}]
  }
  set stage_depth [expr {$row_height * floor($BUS_STAGE_DEPTH / $row_height)}]
  if {$stage eq "one"} {
    return [list $corridor_x0 [expr {$core_y1 - $stage_depth}] $core_x1 $core_y1]
  }
  return [list $corridor_x0 $core_y0 $core_x1 [expr {$core_y0 + $stage_depth}]]
}

# Pin groups on the memory floorplan, for flow/pins_compact.tcl until the
# derivative's pin list is frozen: the decision pins at the survivor
# channel, both buses over the corridor
proc pin_groups {fence_center} {
  global core_x1
  lassign [sram_box u_survivor_ram0] column_x0 - column_x1 read_y0
  lassign [sram_box u_survivor_ram1] - read_y1 - -
  lassign [sram_box u_neighbor_ram0] - - neighbor_gap_x0 -
  lassign [sram_box u_neighbor_ram1] neighbor_gap_x1 - neighbor1_east -
  lassign [sram_box u_delay_ram_a] - - scan_x0 -
  set read_y [expr {($read_y0 + $read_y1) / 2}]
  set stream_x [expr {($neighbor_gap_x0 + $neighbor_gap_x1) / 2}]
  set corridor_x [expr {($column_x1 + $core_x1) / 2}]
  return [list \
    left  {clk_det rst_det_n sample_*} center $fence_center $fence_center \
    right {decision_*} center $read_y $read_y \
    top   {stream_* rst_sys_n} center $stream_x $stream_x \
    top   {clk_sys} center $neighbor1_east $neighbor1_east \
    top   {bus_in_*} pitch $corridor_x $corridor_x \
    bottom {scan_*} span [expr {$scan_x0 + 10}] [expr {$column_x0 - 10}] \
    bottom {bus_out_*} pitch $corridor_x $corridor_x]
}
