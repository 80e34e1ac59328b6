# Derivative pins

source $FLOW_ROOT/scripts/def_pins.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set template [pin_list_read $PIN_TEMPLATE]
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
lassign [dict get $template die] - - template_x1 template_y1
if {[$block getDefUnits] != [dict get $template units]} {
  error "pins: [$block getDefUnits] units per um, the template has [dict get $template units]"
}

# Track grids of the pin layers: met2 across the north and south edges,
# met3 along the west and east edges
proc track_of {layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set origins [expr {$layer_name eq "met2" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $origins origin count step
  return [list $origin $step]
}
proc dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Side of each template pin and its place along the edge
set edges {}
dict for {name pin} [dict get $template pins] {
  if {[dict get $pin use] ne "SIGNAL"} {
    continue
  }
  set shape [lindex [dict get $pin shapes] 0]
  lassign $shape layer - - - - x y
  if {$x <= 1000} {
    set side left; set along $y
  } elseif {$x >= $template_x1 - 1000} {
    set side right; set along $y
  } elseif {$y >= $template_y1 - 1000} {
    set side top; set along $x
  } else {
    set side bottom; set along $x
  }
  dict lappend edges $side [list $along $name]
}

# Find the group targets
# Every signal pin keeps its edge, layer, shape and order from release
# 1.0.1's list, and each interface moves as a group to its place on the
# derivative's floorplan, which the macro script's pin_groups gives. The bus
# pins stand one track apart in bit order. The others keep their spacing,
# spread or squeezed to their span, but never closer than two tracks.
set fence [$block findRegion fence_bm_acs]
set fence_box [lindex [$fence getBoundaries] 0]
set fence_center [expr {([$fence_box yMin] + [$fence_box yMax]) / 2.0 / $dbu}]
set groups [pin_groups $fence_center]

# Place each group's pins in template order, on the layer's tracks
set placed {}
foreach {side patterns mode first last} $groups {
  set members {}
  foreach entry [lsort -real -index 0 [dict get $edges $side]] {
    lassign $entry along name
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $entry
        break
      }
    }
  }
  if {![llength $members]} {
    error "pins: no template pin matches $patterns on the $side edge"
  }
  set layer [lindex [dict get $template pins [lindex $members 0 1] shapes] 0 0]
  lassign [track_of $layer] origin step
  set low [lindex $members 0 0]
  set high [lindex $members end 0]
  set count [llength $members]
  set targets {}
  foreach entry $members {
    lassign $entry along name
    switch $mode {
      center {
        lappend targets [expr {[dbu $first] + $along - ($low + $high) / 2.0}]
      }
      span {
        set share [expr {$high > $low ? double($along - $low) / ($high - $low) : 0.5}]
        lappend targets [expr {[dbu $first] + $share * ([dbu $last] - [dbu $first])}]
      }
      pitch {
        lappend targets [expr {[dbu $first] + ([llength $targets] - ($count - 1) / 2.0) * $step}]
      }
    }
  }
  # Snap to the tracks, keeping two tracks between neighbours (one for the bus)
  set gap [expr {$mode eq "pitch" ? $step : 2 * $step}]
  set previous ""
  set positions {}
  foreach target $targets {
    set position [expr {$origin + $step * round(($target - $origin) / double($step))}]
    if {$previous ne "" && $position < $previous + $gap} {
      set position [expr {$previous + $gap}]
    }
    lappend positions $position
    set previous $position
  }
  foreach entry $members position $positions {
    set name [lindex $entry 1]
    set shape [lindex [dict get $template pins $name shapes] 0]
    lassign $shape layer x0 y0 x1 y1 x y orientation status
    switch $side {
      left   { set x $x; set y $position }
      right  { set x [expr {$die_x1 - ($template_x1 - $x)}]; set y $position }
      top    { set x $position; set y [expr {$die_y1 - ($template_y1 - $y)}] }
      bottom { set x $position; set y $y }
    }
    dict set placed $name [list $side [list $layer $x0 $y0 $x1 $y1 $x $y $orientation $status]]
  }
}

# Every signal port placed once, pins apart on each edge, inside the edge
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
foreach name $ports {
  if {![dict exists $placed $name]} {
    error "pins: port $name is in no group"
  }
}
foreach side {left right top bottom} {
  set along {}
  dict for {name entry} $placed {
    lassign $entry pin_side shape
    if {$pin_side eq $side} {
      lappend along [list [lindex $shape [expr {$side in {left right} ? 6 : 5}]] $name]
    }
  }
  set along [lsort -integer -index 0 $along]
  set limit [expr {$side in {left right} ? $die_y1 : $die_x1}]
  if {[lindex $along 0 0] < 10000 || [lindex $along end 0] > $limit - 10000} {
    error "pins: a pin on the $side edge lies within 10 um of a corner"
  }
  for {set i 1} {$i < [llength $along]} {incr i} {
    if {[lindex $along $i 0] - [lindex $along [expr {$i - 1}] 0] < 460} {
      error "pins: [lindex $along $i 1] and [lindex $along [expr {$i - 1}] 1] stand closer than one track"
    }
  }
}

# Put each pin on its shape
dict for {name entry} $placed {
  lassign $entry side shape
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer [lindex $shape 0]] {*}[pin_shape_box $shape]
  $bpin setPlacementStatus [lindex $shape end]
}
puts "pins: [dict size $placed] signal pins placed in release 1.0.1's order on the $FLOORPLAN floorplan"
