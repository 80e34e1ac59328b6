# SRAM placement of the compact derivative

source $FLOW_ROOT/flow/sram.tcl

# Whole sites from the core's west edge, rounded down or up, so that no
# edge distance or channel comes out under its setting
proc site_floor {x} {
  expr {$::core_x0 + $::site_width * floor(($x - $::core_x0) / $::site_width)}
}
proc site_ceil {x} {
  expr {$::core_x0 + $::site_width * ceil(($x - $::core_x0) / $::site_width)}
}

# Neighbor RAMs under the clk_sys strip
set neighbor_y [expr {$core_y1 - $NORTH_STRIP - [sram_height u_neighbor_ram0]}]
place_sram u_neighbor_ram0 [site_ceil [expr {$core_x0 + $MACRO_EDGE_SPACING}]] $neighbor_y MX top
place_sram u_neighbor_ram1 [site_ceil [expr {[lindex [sram_box u_neighbor_ram0] 2] + $MACRO_CHANNEL}]] $neighbor_y MX top

# Delay line b flush east, level with the neighbor RAMs: write pins facing
# the clk_sys strip, read pins facing the band over the survivor banks
set delay_b_x [site_floor [expr {$core_x1 - $MACRO_EDGE_SPACING - [sram_width u_delay_ram_b]}]]
place_sram u_delay_ram_b $delay_b_x [expr {$core_y1 - $NORTH_STRIP - [sram_height u_delay_ram_b]}] MX top

# Delay line a in the south-west corner, write pins facing north
place_sram u_delay_ram_a [site_ceil [expr {$core_x0 + $MACRO_EDGE_SPACING}]] [expr {$core_y0 + $SOUTH_EDGE_SPACING}] MX bottom

# Survivor banks: the east column flush east, the west column a corridor's
# width from it, lower row upright and upper row flipped
set survivor_width [sram_width u_survivor_ram0]
set right_x [site_floor [expr {$core_x1 - $MACRO_EDGE_SPACING - $survivor_width}]]
set left_x [site_floor [expr {$right_x - $BUS_CORRIDOR_WIDTH - $survivor_width}]]
set lower_y [expr {$core_y0 + $SOUTH_EDGE_SPACING}]
place_sram u_survivor_ram0 $left_x $lower_y R0 bottom
place_sram u_survivor_ram1 $right_x $lower_y R0 bottom
set upper_y [expr {[lindex [sram_box u_survivor_ram0] 3] + $SURVIVOR_CHANNEL}]
place_sram u_survivor_ram2 $left_x $upper_y MX bottom
place_sram u_survivor_ram3 $right_x $upper_y MX bottom

# Bus stage regions: stage 1 in the gap under the bus_in pins, stage 2 in
# the corridor over the bus_out pins, each clear of the macros' halos
proc stage_box {stage} {
  global BUS_STAGE_DEPTH BUS_STAGE_ONE_DEPTH MACRO_PLACE_HALO core_x0 core_y0 core_x1 core_y1 site_width row_height
  set depth [expr {$row_height * floor($BUS_STAGE_DEPTH / $row_height)}]
  if {$stage eq "one"} {
    set depth [expr {$row_height * floor($BUS_STAGE_ONE_DEPTH / $row_height)}]
    set west [lindex [sram_box u_neighbor_ram1] 2]
    set east [lindex [sram_box u_delay_ram_b] 0]
    set y0 [expr {$core_y1 - $depth}]
    set y1 $core_y1
  } else {
    set west [lindex [sram_box u_survivor_ram0] 2]
    set east [lindex [sram_box u_survivor_ram1] 0]
    set y0 $core_y0
    set y1 [expr {$core_y0 + $depth}]
  }
  set x0 [expr {$core_x0 + $site_width * ceil(($west + $MACRO_PLACE_HALO - $core_x0) / $site_width)}]
  set x1 [expr {$core_x0 + $site_width * floor(($east - $MACRO_PLACE_HALO - $core_x0) / $site_width)}]
  return [list $x0 $y0 $x1 $y1]
}

# Branch-metric and ACS fence of a side of SIDE um: square, in the area
# above delay line a and under the neighbor RAMs, a channel west of the
# survivor banks, so that the expected table, target_adapt and the input
# stage have the area west of it
proc fence_position {side} {
  global FENCE_CHANNEL
  lassign [sram_box u_delay_ram_a] - - - delay_a_top
  lassign [sram_box u_survivor_ram0] east - - -
  lassign [sram_box u_neighbor_ram0] - neighbor_bottom - -
  set y0 [expr {$delay_a_top + $FENCE_CHANNEL}]
  set y1 [expr {$neighbor_bottom - $FENCE_CHANNEL}]
  if {$y1 - $y0 < $side} {
    error [format "macros: the fence of %.0f um does not fit in %.0f um above delay line a" $side [expr {$y1 - $y0}]]
  }
  set center_y [expr {($y0 + $y1) / 2}]
  set x1 [expr {$east - $FENCE_CHANNEL}]
  return [list [expr {$x1 - $side}] [expr {$center_y - $side / 2}] $x1 [expr {$center_y + $side / 2}]]
}

# Pin groups on the compact floorplan
# Each entry is side, patterns, mode, first and last: a group keeps its
# spacing around the center of first and last (center), fills the span
# from first to last (span), or stands one track apart from first (pitch,
# centered).
proc pin_groups {fence_center} {
  lassign [sram_box u_survivor_ram1] - - - read_y0
  lassign [sram_box u_survivor_ram3] - read_y1 - -
  lassign [sram_box u_neighbor_ram0] - - neighbor_gap_x0 -
  lassign [sram_box u_neighbor_ram1] neighbor_gap_x1 - neighbor1_east -
  lassign [sram_box u_delay_ram_b] bus_gap_x1 - - -
  lassign [sram_box u_delay_ram_a] - - scan_x0 -
  lassign [sram_box u_survivor_ram0] scan_x1 - corridor_x0 -
  lassign [sram_box u_survivor_ram1] corridor_x1 - - -
  set read_y [expr {($read_y0 + $read_y1) / 2}]
  set stream_x [expr {($neighbor_gap_x0 + $neighbor_gap_x1) / 2}]
  set bus_in_x [expr {($neighbor1_east + $bus_gap_x1) / 2}]
  set bus_out_x [expr {($corridor_x0 + $corridor_x1) / 2}]
  return [list \
    left  {clk_det rst_det_n sample_*} center $fence_center $fence_center \
    right {decision_*} center $read_y $read_y \
    top   {stream_* rst_sys_n} center $stream_x $stream_x \
    top   {clk_sys} center $neighbor1_east $neighbor1_east \
    top   {bus_in_*} pitch $bus_in_x $bus_in_x \
    bottom {scan_*} span [expr {$scan_x0 + 10}] [expr {$scan_x1 - 10}] \
    bottom {bus_out_*} pitch $bus_out_x $bus_out_x]
}

# Keep global placement out of the channel between the neighbor RAMs and
# out of the corridor beside the survivor banks, which the bus needs. The
# read-data channel crosses the corridor open, and stage 2's region stays
# free of blockage.
soft_channel_blockages $SOFT_CHANNEL_LIMIT
lassign [sram_box u_survivor_ram0] - lower_y0 corridor_x0 lower_y1
lassign [sram_box u_survivor_ram1] corridor_x1 - - -
lassign [sram_box u_survivor_ram2] - upper_y0 - upper_y1
set stage_two_top [lindex [stage_box two] 3]
soft_blockage [list $corridor_x0 [expr {max($lower_y0, $stage_two_top)}] $corridor_x1 $lower_y1] \
  "in the bus corridor beside the lower survivor banks"
soft_blockage [list $corridor_x0 $upper_y0 $corridor_x1 $upper_y1] \
  "in the bus corridor beside the upper survivor banks"

# Make an exclusive region for MEMBERS at DENSITY %, centered on X, which
# reaches from Y toward the core edge (up) or into the band below (down),
# HEIGHT um deep
proc unit_region {name members x y direction height density} {
  global block dbu core_x0 site_width
  if {![llength $members]} {
    error "fence: no cells for region $name"
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set width [expr {$area / ($density / 100.0) / $height}]
  set x0 [expr {$core_x0 + $site_width * floor(($x - $width / 2 - $core_x0) / $site_width)}]
  set x1 [expr {$core_x0 + $site_width * ceil(($x + $width / 2 - $core_x0) / $site_width)}]
  set y0 [expr {$direction eq "up" ? $y : $y - $height}]
  set y1 [expr {$direction eq "up" ? $y + $height : $y}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fence: %s holds %d cells of %.0f um2 in %.1f %.1f %.1f %.1f" \
    $name [llength $members] $area $x0 $y0 $x1 $y1]
}

# Hold the clk_sys logic in the strip under the stream pins, and the
# detector side of the domain crossing in the band under the channel
# The first layout left the configuration shadow registers, which take
# stream_data straight from the pins, 700 um west beside the expected table.
# The clk_sys tree then branched there, and its port registers spread 0.565
# ns from their mean at ss (0.5 allowed). Held in the strip alone, the
# receiver drew the whole domain crossing after it, and the clk_det tree
# reached over the neighbor RAMs to it 1.5 ns later than before.
proc level_regions {} {
  global block MACRO_PLACE_HALO core_y1 STREAM_REGION_DENSITY CROSSING_REGION_DEPTH
  set receiver {}
  set crossing {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_stream_receiver* $name]} {
      lappend receiver $inst
    } elseif {[string match u_domain_crossing* $name] && [is_register $inst]} {
      if {[clock_domain $inst] eq "clk_sys"} {
        lappend receiver $inst
      } else {
        lappend crossing $inst
      }
    }
  }
  lassign [sram_box u_neighbor_ram0] - neighbor_bottom channel_x0 neighbor_top
  lassign [sram_box u_neighbor_ram1] channel_x1 - - -
  set center [expr {($channel_x0 + $channel_x1) / 2}]
  set strip_y [expr {$neighbor_top + $MACRO_PLACE_HALO}]
  unit_region stream_receiver $receiver $center $strip_y up [expr {$core_y1 - $strip_y}] $STREAM_REGION_DENSITY
  unit_region crossing_det $crossing $center [expr {$neighbor_bottom - $MACRO_PLACE_HALO}] down \
    $CROSSING_REGION_DEPTH $STREAM_REGION_DENSITY
}
