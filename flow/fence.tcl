# Placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] netlist.tcl]

# Branch-metric and ACS fence: the units' cells by name
set members {}
set queue {}
foreach inst [$block getInsts] {
  regexp {^[^./]+} [$inst getName] owner
  if {$owner in $FENCE_UNITS} {
    dict set members [$inst getName] $inst
    lappend queue $inst
  }
}
set named [dict size $members]

# Add the logic whose every load lies in the fence, walking back from the
# named cells, for netlists that give combinational cells flat names
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getBTermCount] > 0} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set candidate [$driver getInst]
      if {[dict exists $members [$candidate getName]] || [is_register $candidate] || [[$candidate getMaster] isBlock]} {
        continue
      }
      set inside 1
      foreach output [$candidate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[[$output getNet] getBTermCount] > 0} {
          set inside 0
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        dict set members [$candidate getName] $candidate
        lappend queue $candidate
      }
    }
  }
}

set fence_cell_area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set fence_cell_area [expr {$fence_cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "fence: %d cells (%d by name), %.0f um2" [dict size $members] $named $fence_cell_area]

# Size the region so that cells and taps start at the target density
set side [expr {sqrt($fence_cell_area / ($FENCE_UTILIZATION / 100.0 - $TAP_ROW_SHARE))}]

# Place it as the level's floorplan wants
lassign [fence_position $side] fence_x0 fence_y0 fence_x1 fence_y1

# Snap it to whole rows and sites
set fence_x0 [expr {$core_x0 + $site_width * floor(($fence_x0 - $core_x0) / $site_width)}]
set fence_x1 [expr {$core_x0 + $site_width * ceil(($fence_x1 - $core_x0) / $site_width)}]
set fence_y0 [expr {$core_y0 + $row_height * floor(($fence_y0 - $core_y0) / $row_height)}]
set fence_y1 [expr {$core_y0 + $row_height * ceil(($fence_y1 - $core_y0) / $row_height)}]
set fence_box [lmap value [list $fence_x0 $fence_y0 $fence_x1 $fence_y1] {expr {round($value * $dbu)}}]

# Make the region and its group
set region [odb::dbRegion_create $block fence_bm_acs]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$fence_box
set group [odb::dbGroup_create $block fence_bm_acs]
$region addGroup $group
dict for {name inst} $members {
  $group addInst $inst
}

# Count the taps that fall inside
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $TAP_CELL_NAME} {
    continue
  }
  set box [$inst getBBox]
  lassign $fence_box x0 y0 x1 y1
  if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
    set tap_area [expr {$tap_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set fence_area [expr {($fence_x1 - $fence_x0) * ($fence_y1 - $fence_y0)}]
puts [format "fence: %.1f %.1f %.1f %.1f (%.0f x %.0f um), cells and taps at %.1f %%" \
  $fence_x0 $fence_y0 $fence_x1 $fence_y1 [expr {$fence_x1 - $fence_x0}] [expr {$fence_y1 - $fence_y0}] \
  [expr {100 * ($fence_cell_area + $tap_area) / $fence_area}]]

# Hold the pass-through stages at the two ends of the bus corridor: stage 1
# beside the bus_in pins, stage 2 beside the bus_out pins
set stage_one {}
set stage_two {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match bus_in_* $name]} {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_flop $inst]} {
        dict set stage_one [$inst getName] $inst
      }
    }
  }
  if {[string match bus_out_* $name]} {
    set source [source_of [$bterm getNet]]
    if {[lindex $source 0] eq "inst" && [is_flop [lindex $source 1]]} {
      dict set stage_two [[lindex $source 1] getName] [lindex $source 1]
    }
  }
}
foreach {name stage box} [list bus_stage_one $stage_one [stage_box one] bus_stage_two $stage_two [stage_box two]] {
  if {[dict size $stage] == 0} {
    error "fence: no registers found for $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  dict for {inst_name inst} $stage {
    $group addInst $inst
  }
  puts [format "fence: %s holds %d registers in %.1f %.1f %.1f %.1f" $name [dict size $stage] {*}$box]
}

# Add the regions of the level's own floorplan
if {[info procs level_regions] ne ""} {
  level_regions
}
