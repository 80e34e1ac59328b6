# SRAM placement helpers, shared by every floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find each SRAM by the wrapper instance that holds it
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {^[^./]+} [$inst getName] owner
    dict set srams $owner $inst
  }
}
foreach owner $SRAM_OWNERS {
  if {![dict exists $srams $owner]} {
    error "macros: no SRAM found under $owner"
  }
}

proc sram_width {owner} {
  set master [[dict get $::srams $owner] getMaster]
  return [expr {[$master getWidth] / double($::dbu)}]
}

proc sram_height {owner} {
  set master [[dict get $::srams $owner] getMaster]
  return [expr {[$master getHeight] / double($::dbu)}]
}

proc sram_box {owner} {
  set box [[dict get $::srams $owner] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
}

# Place one SRAM by its lower left corner. The top edge is moved onto a
# multiple of 6.9 um plus 0.8 um, where sky130 SRAM pins were seen to route,
# and the move goes away from the edge that the macro keeps its distance to.
proc place_sram {owner x y orient anchor} {
  set height [sram_height $owner]
  set steps [expr {($y + $height - $::SRAM_TOP_OFFSET) / $::SRAM_ROW_PITCH}]
  set steps [expr {$anchor eq "bottom" ? ceil($steps) : floor($steps)}]
  set y [expr {$steps * $::SRAM_ROW_PITCH + $::SRAM_TOP_OFFSET - $height}]
  set x [expr {$::core_x0 + $::site_width * round(($x - $::core_x0) / $::site_width)}]
  set inst [dict get $::srams $owner]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-16s %-34s %-2s at (%.3f, %.3f)" $owner [[$inst getMaster] getName] $orient $x $y]
}

# Keep global placement out of the narrow channels between macros, whose
# mouths overflow in global routing when logic fills them. Wider channels
# hold logic on purpose.
proc soft_channel_blockages {limit} {
  global block dbu srams
  set owners [dict keys $srams]
  set channels 0
  foreach first $owners {
    foreach second $owners {
      if {[string compare $first $second] >= 0} {
        continue
      }
      lassign [sram_box $first] ax0 ay0 ax1 ay1
      lassign [sram_box $second] bx0 by0 bx1 by1
      set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
      set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
      set box {}
      if {$overlap_x > 0 && $gap_y > 0 && $gap_y < $limit} {
        set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      }
      if {$overlap_y > 0 && $gap_x > 0 && $gap_x < $limit} {
        set box [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      }
      if {$box ne {}} {
        soft_blockage $box "between $first and $second"
        incr channels
      }
    }
  }
  return $channels
}

# A soft blockage over a box in microns
proc soft_blockage {box what} {
  global block dbu
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
  puts [format "macros: soft blockage %s: %.1f %.1f %.1f %.1f" $what {*}$box]
}
