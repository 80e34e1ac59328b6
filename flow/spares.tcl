# Spare cell groups

source $FLOW_ROOT/flow/sram.tcl

# Group contents: role and master, the tie cell last
set SPARE_CELLS {
  inv0 inv_2 inv1 inv_2 buf buf_4 nand0 nand2_2 nand1 nand2_2 nor0 nor2_2 nor1 nor2_2
  and and2_2 or or2_2 a21oi a21oi_2 o21ai o21ai_2 mux mux2_2 xor xor2_2 flop dfrtp_2
  diode0 diode_2 diode1 diode_2 tie conb_1
}
set SPARE_PITCH 200
set SPARE_REACH 250
set SPARE_FENCE_GROUPS 4

# Aim short of the reach, since legalization moves the groups and the later
# stages add buffers beside the logic
set SPARE_AIM 220

set fence_box {}
set keepouts {}
proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

# Keep out of the macros and their halos
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $MACRO_PLACE_HALO}] [expr {$y0 - $MACRO_PLACE_HALO}] \
      [expr {$x1 + $MACRO_PLACE_HALO}] [expr {$y1 + $MACRO_PLACE_HALO}]]
  }
}

# Keep out of every exclusive region but the fence, which takes groups of its own
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$region getName] eq "fence_bm_acs"} {
      set fence_box [box_um $box]
    } else {
      lappend keepouts [box_um $box]
    }
  }
}
if {$fence_box eq ""} {
  error "spares: no region fence_bm_acs"
}

# Keep the grid, but not the groups added for distant cells, out of the
# placement blockages: the channels between macros and the corridor's.
# The SRAM capture registers sit in those channels.
set band_keepouts $keepouts
foreach blockage [$block getBlockages] {
  lappend keepouts [box_um [$blockage getBBox]]
}

# Keep out of the bus corridor: along the east edge in the released and
# memory floorplans, between the survivor columns up to the upper banks in
# the compact one
set stage_two [lindex [[$block findRegion bus_stage_two] getBoundaries] 0]
lassign [box_um $stage_two] corridor_x0 - corridor_x1 -
if {$FLOORPLAN in {released memory}} {
  lappend keepouts [list $corridor_x0 $core_y0 $core_x1 $core_y1]
} else {
  lappend keepouts [list $corridor_x0 $core_y0 $corridor_x1 [lindex [sram_box u_survivor_ram2] 3]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc kept_out {x y {list keepouts}} {
  foreach box [set ::$list] {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  return 0
}

# Take grid points over the open rows, and the fence's own
set points {}
set fence_points {}
for {set y [expr {$core_y0 + $SPARE_PITCH / 2.0}]} {$y < $core_y1} {set y [expr {$y + $SPARE_PITCH}]} {
  for {set x [expr {$core_x0 + $SPARE_PITCH / 2.0}]} {$x < $core_x1} {set x [expr {$x + $SPARE_PITCH}]} {
    if {[inside $x $y $fence_box]} {
      lappend fence_points [list $x $y]
    } elseif {![kept_out $x $y]} {
      lappend points [list $x $y]
    }
  }
}

# Use the fence's quadrant centers where the grid gives it fewer groups
if {[llength $fence_points] < $SPARE_FENCE_GROUPS} {
  lassign $fence_box x0 y0 x1 y1
  set fence_points {}
  foreach fx {0.25 0.75} {
    foreach fy {0.25 0.75} {
      lappend fence_points [list [expr {$x0 + $fx * ($x1 - $x0)}] [expr {$y0 + $fy * ($y1 - $y0)}]]
    }
  }
}
puts "spares: [llength $points] grid points in the open rows, [llength $fence_points] in the fence"

# Collect the logic cells at their global places
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {__(tapvpwrvgnd|decap|fill|diode)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Cover the open rows as well as the placed logic, on a grid finer than the
# margin under the reach. Later stages put buffers wherever there is room,
# the narrow strips between a macro and the core edge included.
set SAMPLE_PITCH 25
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [box_um [$inst getBBox]]
  }
}
set samples 0
for {set y [expr {$core_y0 + $SAMPLE_PITCH / 2.0}]} {$y < $core_y1} {set y [expr {$y + $SAMPLE_PITCH}]} {
  for {set x [expr {$core_x0 + $SAMPLE_PITCH / 2.0}]} {$x < $core_x1} {set x [expr {$x + $SAMPLE_PITCH}]} {
    set open 1
    foreach box $macros {
      if {[inside $x $y $box]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend logic [list $x $y]
      incr samples
    }
  }
}
puts "spares: [expr {[llength $logic] - $samples}] logic cells and $samples points of the open rows to cover"

# Add a group wherever a logic cell or open point is still beyond the aim
set reach [lrepeat [llength $logic] 1e9]
proc cover {x y} {
  set ::reach [lmap cell $::logic distance $::reach {
    lassign $cell cx cy
    expr {min($distance, abs($cx - $x) + abs($cy - $y))}
  }]
}
foreach point [concat $points $fence_points] {
  cover {*}$point
}
set band_points {}
while {1} {
  set worst 0
  set farthest -1
  set index 0
  foreach distance $reach {
    if {$distance > $worst} {
      set worst $distance
      set farthest $index
    }
    incr index
  }
  if {$worst <= $SPARE_AIM} {
    break
  }

  # Take the nearest open place to the farthest cell, on a 5 um grid
  lassign [lindex $logic $farthest] x y
  set found 0
  set best 1e9
  for {set dx -$SPARE_AIM} {$dx <= $SPARE_AIM} {incr dx 5} {
    for {set dy -$SPARE_AIM} {$dy <= $SPARE_AIM} {incr dy 5} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance >= $best || $distance > $SPARE_AIM} {
        continue
      }
      set cx [expr {$x + $dx}]
      set cy [expr {$y + $dy}]
      if {$cx > $core_x0 + 2 && $cx < $core_x1 - 2 && $cy > $core_y0 + 2 && $cy < $core_y1 - 2 &&
          ![kept_out $cx $cy band_keepouts] && ![inside $cx $cy $fence_box]} {
        set best $distance
        set px $cx
        set py $cy
        set found 1
      }
    }
  }
  if {!$found} {
    error [format "spares: no open place within %d um of the cell at %.1f %.1f" $SPARE_AIM $x $y]
  }
  lappend band_points [list $px $py]
  cover $px $py
  puts [format "spares: band group at %.1f %.1f for a cell %.1f um from the nearest group" $px $py $worst]
}

# Make each group: its cells in three rows centered on the point, every input on
# the tie cell's low output
set fence_group [$block findGroup fence_bm_acs]
set tie_lo {}
set count 0
set spare_area 0.0
proc make_group {number x y in_fence} {
  global block dbu SPARE_CELLS fence_group spare_area
  set prefix [format spare_%03d $number]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set offset [expr {-round(15 * $dbu)}]
  set cells {}
  foreach {role master_name} $SPARE_CELLS {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    set width [$master getWidth]
    set row [expr {[llength $cells] % 3}]
    $inst setLocation [expr {round($x * $dbu) + $offset}] [expr {round($y * $dbu) + ($row - 1) * [$master getHeight]}]
    $inst setPlacementStatus PLACED
    if {$row == 2} {
      incr offset $width
    }
    if {$in_fence} {
      $fence_group addInst $inst
    }
    set spare_area [expr {$spare_area + double($width) * [$master getHeight] / $dbu / $dbu}]
    lappend cells $inst
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  [[lindex $cells end] findITerm LO] connect $tie_net
  return $cells
}

set spare_insts {}
set record [open $RESULTS_DIR/spares.csv w]
puts $record "# Spare groups placed by flow/spares.tcl: group, kind, x and y in um of the point"
foreach {kind list in_fence} [list grid $points 0 fence $fence_points 1 band $band_points 0] {
  foreach point $list {
    lassign $point x y
    lappend spare_insts {*}[make_group $count $x $y $in_fence]
    puts $record [format "%03d,%s,%.1f,%.1f" $count $kind $x $y]
    incr count
  }
}
close $record

# Hold the combinational spares and the tie cells, and leave the flops free
# for the tree builder, which stops on a flop that cannot be touched
foreach inst $spare_insts {
  if {![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "spares: %d groups (%d grid, %d fence, %d band), %d cells, %.0f um2" \
  $count [llength $points] [llength $fence_points] [llength $band_points] [llength $spare_insts] $spare_area]
