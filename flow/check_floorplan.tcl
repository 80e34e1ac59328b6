# Floorplan and scan check

source [file join [file dirname [info script]] config.tcl]
source $FLOW_ROOT/flow/netlist.tcl

set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set failures 0

# Print a verdict and count the failures
proc judge {ok what} {
  if {$ok} {
    puts "check: ok    $what"
  } else {
    puts "check: FAIL  $what"
    incr ::failures
  }
}

# The level's floorplan targets: gimlet_vd and gimlet_vd_84 keep the
# released outline at 46 % with 40 um from the core edge and the corridor
# along the east edge; the compact derivative gimlet_vd_c has 62 %, 20 um
# from the core edge, the corridor between the survivor columns and its own
# pin list once frozen. The memory derivative gimlet_vd_m has six SRAMs at
# 46 %, 40 um from the core edge, the corridor along the east edge, and its
# own pin list once frozen.
set level_targets {
  gimlet_vd    {utilization 46 edge 40 floorplan released}
  gimlet_vd_84 {utilization 46 edge 40 floorplan released}
  gimlet_vd_c  {utilization 62 edge 20 floorplan compact}
  gimlet_vd_m  {utilization 46 edge 40 floorplan memory}
}
if {![dict exists $level_targets $LEVEL]} {
  judge 0 "level $LEVEL has floorplan targets"
  exit 1
}
set target_utilization [dict get $level_targets $LEVEL utilization]
set target_edge [dict get $level_targets $LEVEL edge]
set compact [expr {[dict get $level_targets $LEVEL floorplan] eq "compact"}]
set derivative [expr {[dict get $level_targets $LEVEL floorplan] in {compact memory}}]
judge [expr {$FLOORPLAN eq [dict get $level_targets $LEVEL floorplan]}] "$LEVEL uses the $FLOORPLAN floorplan"

# Hold the settings to the specification's targets
judge [expr {$MIN_ROUTING_LAYER eq "met1" && $MAX_ROUTING_LAYER eq "met4"}] \
  "signal layers $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER (met1 to met4)"
judge [expr {$POWER_LAYERS eq {met4 met5}}] "power straps on $POWER_LAYERS (met4 met5)"
judge [expr {$CORE_UTILIZATION == $target_utilization && $CORE_ASPECT_RATIO == 1.2}] \
  "outline settings $CORE_UTILIZATION % at $CORE_ASPECT_RATIO to 1 ($target_utilization % at 1.2 to 1)"
judge [expr {$MACRO_EDGE_SPACING >= $target_edge && $MACRO_CHANNEL >= 40}] \
  "macro spacing settings $MACRO_EDGE_SPACING and $MACRO_CHANNEL um (at least $target_edge and 40)"
judge [expr {$BUS_CORRIDOR_WIDTH >= 120}] "bus corridor setting $BUS_CORRIDOR_WIDTH um (at least 120)"
judge [expr {$FENCE_UTILIZATION <= 55}] "fence density setting $FENCE_UTILIZATION % (at most 55)"
judge [expr {$SCAN_CHAINS == 8 && $SCAN_BALANCE <= 0.10}] "scan settings $SCAN_CHAINS chains within $SCAN_BALANCE"

# Read the layout
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $def_file
puts "check: $def_file at stage $stage"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
# Convert database units to microns
proc um {value} {
  expr {$value / double($::dbu)}
}

# Outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
judge [expr {abs($core_width / $core_height / 1.2 - 1) <= 0.001}] \
  [format "core %.2f x %.2f um, %.5f to 1 (1.2 to 1 within 0.1 %%)" $core_width $core_height [expr {$core_width / $core_height}]]
judge [expr {abs($die_width / $die_height / 1.2 - 1) <= 0.001}] \
  [format "die %.2f x %.2f um, %.5f to 1 (1.2 to 1 within 0.1 %%)" $die_width $die_height [expr {$die_width / $die_height}]]

# Die margins in whole sites and rows
set site_width 0.46
set row_height 2.72
foreach {side margin unit pitch} [list \
    left [um [expr {[$core xMin] - [$die xMin]}]] sites $site_width \
    right [um [expr {[$die xMax] - [$core xMax]}]] sites $site_width \
    bottom [um [expr {[$core yMin] - [$die yMin]}]] rows $row_height \
    top [um [expr {[$die yMax] - [$core yMax]}]] rows $row_height] {
  set count [expr {$margin / $pitch}]
  judge [expr {$margin >= 10 && $margin <= 14 && abs($count - round($count)) < 1e-6}] \
    [format "%s die margin %.2f um, %.2f %s (10 to 14 um, whole %s)" $side $margin $count $unit $unit]
}
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match *__fill_* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
if {$stage eq "floorplan"} {
  judge [expr {abs($utilization - $target_utilization) <= 0.5}] \
    [format "utilization %.2f %% (%d %% within 0.5)" $utilization $target_utilization]
} else {
  judge [expr {$utilization >= $target_utilization - 0.5}] \
    [format "utilization %.2f %% (%d %% at the floorplan)" $utilization $target_utilization]
}

# Macro keep-outs, orientation and grid
judge [expr {[llength $macros] == [llength $SRAM_OWNERS]}] "[llength $macros] SRAMs ([llength $SRAM_OWNERS])"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  judge [expr {$orient in {R0 MX}}] "$name orientation $orient (R0 or MX)"
  judge [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] "$name on the 0.005 um grid"
  set edge [um [expr {min([$box xMin] - [$core xMin], [$box yMin] - [$core yMin], [$core xMax] - [$box xMax], [$core yMax] - [$box yMax])}]]
  judge [expr {$edge >= $target_edge}] [format "%s %.1f um from the core edge (at least %d)" $name $edge $target_edge]
  if {!$compact} {
    set east [um [expr {[$core xMax] - [$box xMax]}]]
    judge [expr {$east >= 120}] [format "%s leaves %.1f um of bus corridor (at least 120)" $name $east]
  }
  foreach other $macros {
    if {[string compare $name [$other getName]] >= 0} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$box xMin] - [$other_box xMax], [$other_box xMin] - [$box xMax])}]
    set gap_y [expr {max([$box yMin] - [$other_box yMax], [$other_box yMin] - [$box yMax])}]
    set gap [um [expr {max($gap_x, $gap_y)}]]
    judge [expr {$gap >= 40}] [format "%s %.1f um from %s (at least 40)" $name $gap [$other getName]]
  }
}

# The derivative's bus corridor runs between the survivor columns: at
# least 120 um wide, and no macro in it from the core's south edge to the
# top of the upper survivor row
if {$compact} {
  set banks {}
  foreach inst $macros {
    if {[regexp {^(u_survivor_ram[0-3])} [$inst getName] -> owner]} {
      dict set banks $owner [$inst getBBox]
    }
  }
  if {[dict size $banks] != 4} {
    judge 0 "four survivor banks found for the bus corridor"
  } else {
    set corridor_x0 [expr {max([[dict get $banks u_survivor_ram0] xMax], [[dict get $banks u_survivor_ram2] xMax])}]
    set corridor_x1 [expr {min([[dict get $banks u_survivor_ram1] xMin], [[dict get $banks u_survivor_ram3] xMin])}]
    set corridor_y1 [expr {max([[dict get $banks u_survivor_ram2] yMax], [[dict get $banks u_survivor_ram3] yMax])}]
    judge [expr {[um [expr {$corridor_x1 - $corridor_x0}]] >= 120}] \
      [format "bus corridor between the survivor columns %.1f um wide (at least 120)" [um [expr {$corridor_x1 - $corridor_x0}]]]
    foreach inst $macros {
      set box [$inst getBBox]
      set inside [expr {[$box xMax] > $corridor_x0 && [$box xMin] < $corridor_x1 && [$box yMin] < $corridor_y1}]
      judge [expr {!$inside}] "[$inst getName] clear of the bus corridor"
    }
  }
}

# Read-data edges: flipped neighbor RAMs and upper survivors, upright lower
# survivors, so that every survivor read edge faces the channel
foreach inst $macros {
  set name [$inst getName]
  if {[string match u_neighbor_ram* $name]} {
    judge [expr {[$inst getOrient] eq "MX"}] "$name read edge faces south (MX)"
  }
  if {[string match u_survivor_ram* $name]} {
    set lower [expr {[[$inst getBBox] yMin] < [$core yMin] + [$core dy] / 4}]
    set wanted [expr {$lower ? "R0" : "MX"}]
    judge [expr {[$inst getOrient] eq $wanted}] "$name read edge faces the survivor channel ($wanted)"
  }
}

# Pin sides by interface
set sides {
  clk_det left rst_det_n left sample_* left
  clk_sys top rst_sys_n top stream_* top bus_in_* top
  decision_* right
  bus_out_* bottom scan_* bottom
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    judge 0 "pin $name is placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" :
                  [$box yMax] >= [$die yMax] ? "top" : [$box yMin] <= [$die yMin] ? "bottom" : "inside"}]
  if {$side ne $wanted || [$layer getName] ni {met2 met3}} {
    judge 0 "pin $name on the $side edge in [$layer getName] ($wanted edge, met2 or met3)"
  } else {
    incr pins_on_side
  }
}
judge [expr {[info exists pins_on_side] && $pins_on_side > 0}] \
  "[expr {[info exists pins_on_side] ? $pins_on_side : 0}] signal pins on their interface's edge"

# Pins against the level's list: release 1.0.1's for gimlet_vd and
# gimlet_vd_84, the derivatives' own for gimlet_vd_c and gimlet_vd_m
# Compare the DEF's own text, so that the layer, the rectangle, the
# location and the orientation are held exactly as the release wrote them.
source $FLOW_ROOT/scripts/def_pins.tcl

# The derivatives' pins keep release 1.0.1's order along each edge
proc edge_order {pins die} {
  lassign $die - - die_x1 die_y1
  set edges {}
  dict for {name pin} $pins {
    if {[dict get $pin use] ne "SIGNAL"} {
      continue
    }
    lassign [lindex [dict get $pin shapes] 0] - - - - - x y
    set side [expr {$x <= [lindex $die 0] + 1000 ? "left" : $x >= $die_x1 - 1000 ? "right" :
                    $y >= $die_y1 - 1000 ? "top" : "bottom"}]
    dict lappend edges $side [list [expr {$side in {left right} ? $y : $x}] $name]
  }
  set order {}
  foreach side {left right top bottom} {
    if {[dict exists $edges $side]} {
      dict set order $side [lmap entry [lsort -integer -index 0 [dict get $edges $side]] {lindex $entry 1}]
    }
  }
  return $order
}
if {$derivative} {
  if {[catch {pin_list_read $PIN_TEMPLATE} template] || [catch {def_pins_read $def_file} layout]} {
    judge 0 "pins of release 1.0.1 and of the layout read for their order"
  } else {
    set want [edge_order [dict get $template pins] [dict get $template die]]
    set have [edge_order [dict get $layout pins] [dict get $layout die]]
    foreach side {left right top bottom} {
      set want_side [expr {[dict exists $want $side] ? [dict get $want $side] : {}}]
      set have_side [expr {[dict exists $have $side] ? [dict get $have $side] : {}}]
      judge [expr {$want_side eq $have_side}] \
        "[llength $have_side] pins on the $side edge in release 1.0.1's order ([llength $want_side] there)"
    }
  }
}

if {$PIN_LIST eq ""} {
  judge 0 "pin list of $LEVEL frozen (none yet, so the pins are compared with no list)"
} elseif {[catch {pin_list_read $PIN_LIST} release]} {
  judge 0 "pin list read: $release"
} elseif {[catch {def_pins_read $def_file} layout]} {
  judge 0 "pins of the layout read: $layout"
} else {
  judge [expr {[dict get $layout units] == [dict get $release units] && [dict get $layout die] eq [dict get $release die]}] \
    "die ( [dict get $layout die] ) in [dict get $layout units] units per um, as in the pin list"
  set matched 0
  set matched_shapes 0
  set layout_pins [dict get $layout pins]
  set release_pins [dict get $release pins]
  dict for {name pin} $layout_pins {
    if {![dict exists $release_pins $name]} {
      judge 0 "pin $name is in the pin list"
      continue
    }
    set wanted [dict get $release_pins $name]
    set problems {}
    foreach key {direction use} {
      if {[dict get $pin $key] ne [dict get $wanted $key]} {
        lappend problems "$key [dict get $pin $key] (list [dict get $wanted $key])"
      }
    }
    set have [lsort [lmap shape [dict get $pin shapes] {lrange $shape 0 end-1}]]
    set want [lsort [lmap shape [dict get $wanted shapes] {lrange $shape 0 end-1}]]
    if {$have ne $want} {
      if {[llength $have] == 1 && [llength $want] == 1} {
        lappend problems "[pin_shape_text [lindex $have 0]] (list [pin_shape_text [lindex $want 0]])"
      } else {
        set extra {}
        foreach shape $have {
          if {$shape ni $want} {
            lappend extra [pin_shape_text $shape]
          }
        }
        lappend problems "[llength $extra] of [llength $have] shapes not among the list's [llength $want], first [lindex $extra 0]"
      }
    }
    set statuses [lsort -unique [lmap shape [dict get $pin shapes] {lindex $shape end}]]
    set wanted_statuses [lsort -unique [lmap shape [dict get $wanted shapes] {lindex $shape end}]]
    if {$statuses ne $wanted_statuses} {
      puts "check: note  pin $name is $statuses, $wanted_statuses in the list"
    }
    if {[llength $problems]} {
      judge 0 "pin $name: [join $problems {, }]"
    } else {
      incr matched
      incr matched_shapes [llength $have]
    }
  }
  foreach name [dict keys $release_pins] {
    if {![dict exists $layout_pins $name]} {
      judge 0 "listed pin $name is in the layout"
    }
  }
  judge [expr {$matched == [dict size $release_pins] && $matched == [dict size $layout_pins]}] \
    "$matched of [dict size $release_pins] listed pins ($matched_shapes shapes) at their layer, rectangle, location and orientation in $PIN_LIST"
}

# Supply pins, and signal wires above met4
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set edge_pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set at_edge [expr {[$pin_box xMin] <= [$die xMin] || [$pin_box xMax] >= [$die xMax]}]
        if {[[$pin_box getTechLayer] getName] eq "met5" && $at_edge} {
          incr edge_pins
        } else {
          judge 0 "supply pin of [$net getName] on met5 at the west or east edge"
        }
      }
    }
  }
  judge [expr {$edge_pins > 0}] "[$net getName] enters at $edge_pins met5 pins on the west and east edges"
}
set in_nets 0
set high_wires 0
set def [open $def_file]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {\mmet5\M} $line]} {
    incr high_wires
  }
}
close $def
judge [expr {$high_wires == 0}] "$high_wires signal wire segments on met5"

# Placement regions
set fence [$block findRegion fence_bm_acs]
judge [expr {$fence ne "NULL"}] "branch-metric and ACS fence present"
if {$fence ne "NULL"} {
  set fence_box [lindex [$fence getBoundaries] 0]
  set fence_used 0.0
  foreach inst [[$block findGroup fence_bm_acs] getInsts] {
    set master [$inst getMaster]
    set fence_used [expr {$fence_used + double([$master getWidth]) * [$master getHeight]}]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getGroup] eq "NULL" && [$inst isFixed] &&
        [$box xMin] >= [$fence_box xMin] && [$box xMax] <= [$fence_box xMax] &&
        [$box yMin] >= [$fence_box yMin] && [$box yMax] <= [$fence_box yMax]} {
      set fence_used [expr {$fence_used + double([$box getDX]) * [$box getDY]}]
    }
  }
  set fence_density [expr {100 * $fence_used / ([$fence_box getDX] * double([$fence_box getDY]))}]
  if {$stage eq "floorplan"} {
    judge [expr {$fence_density <= 55}] [format "fence cells and taps at %.1f %% (at most 55)" $fence_density]
  } else {
    puts [format "check: note  fence cells and taps at %.1f %%" $fence_density]
  }
}
# The derivatives' fence no longer than 1.5 to 1, and their bus stage
# regions of about 100 x 150 um clear of every macro and its 10 um halo
if {$derivative} {
  if {$fence ne "NULL"} {
    set long [expr {max([$fence_box getDX], [$fence_box getDY])}]
    set short [expr {min([$fence_box getDX], [$fence_box getDY])}]
    judge [expr {$long <= 1.5 * $short}] \
      [format "fence %.1f x %.1f um, %.2f to 1 (at most 1.5 to 1)" [um [$fence_box getDX]] [um [$fence_box getDY]] [expr {double($long) / $short}]]
  }
  foreach name {bus_stage_one bus_stage_two} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      judge 0 "region $name present"
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    judge [expr {$area >= 12000 && [um [$box getDY]] >= 140}] \
      [format "region %s %.1f x %.1f um (about 100 x 150: at least 12,000 um2 and 140 um deep)" $name [um [$box getDX]] [um [$box getDY]]]
    set clear 1
    foreach inst $macros {
      set macro [$inst getBBox]
      set halo [expr {round(10 * $dbu)}]
      if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
          [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
        set clear 0
        judge 0 "region $name clear of [$inst getName] and its 10 um halo"
      }
    }
    if {$clear} {
      judge 1 "region $name clear of every macro and its 10 um halo"
    }
  }
}

# The memory floorplan's bus pins stand over their stage regions in the
# corridor, so that each stage register lies below or above its pin
if {$FLOORPLAN eq "memory"} {
  foreach {pattern name} {bus_in_* bus_stage_one bus_out_* bus_stage_two} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set count 0
    set outside {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [llength [$bterm getBPins]] == 0} {
        continue
      }
      incr count
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$pin_box xMin] < [$box xMin] || [$pin_box xMax] > [$box xMax]} {
        lappend outside [$bterm getName]
      }
    }
    judge [expr {$count > 0 && [llength $outside] == 0}] \
      [format "%d of %d %s pins over region %s (x %.1f to %.1f)%s" [expr {$count - [llength $outside]}] $count \
        [string trimright $pattern _*] $name [um [$box xMin]] [um [$box xMax]] \
        [expr {[llength $outside] ? ", first outside [lindex $outside 0]" : ""}]]
  }
}

# Judge the bus stages and the chains on the placed design, where every
# stage register and chain flop still meets its pins directly. Repair and
# hold buffers come later, and the scan shift simulation covers the chains
# of the final netlist.
if {$stage eq "place"} {
  set stage_one_reach -1
  set stage_two_reach -1
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    if {[string match bus_in_* $name]} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
          set reach [um [expr {[$pin_box yMin] - [[[$iterm getInst] getBBox] yMax]}]]
          set stage_one_reach [expr {max($stage_one_reach, $reach)}]
        }
      }
    }
    if {[string match bus_out_* $name]} {
      set source [source_of [$bterm getNet]]
      if {[lindex $source 0] eq "inst"} {
        set reach [um [expr {[[[lindex $source 1] getBBox] yMin] - [$pin_box yMax]}]]
        set stage_two_reach [expr {max($stage_two_reach, $reach)}]
      }
    }
  }
  # The derivative's stage 1 region reaches 200 um down the 84 um bus gap
  set reach_one [expr {$compact ? 200 : 150}]
  judge [expr {$stage_one_reach >= 0 && $stage_one_reach <= $reach_one}] \
    [format "bus stage 1 at most %.1f um from the bus_in pins (%d)" $stage_one_reach $reach_one]
  judge [expr {$stage_two_reach >= 0 && $stage_two_reach <= 150}] \
    [format "bus stage 2 at most %.1f um from the bus_out pins (150)" $stage_two_reach]
}

# Group number of a spare flop, or nothing for a design flop. A spare flop
# is named after its group and clocked by that group's own tie cell, so a
# spare taken into the logic, or a design flop given a spare's name, is held
# to the scan rules like any other flop.
proc spare_group {inst} {
  if {![regexp {^spare_([0-9]+)_flop$} [$inst getName] -> number]} {
    return ""
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  if {[$net getName] ne "spare_${number}_low" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  set tie [lindex $drivers 0]
  if {[[$tie getInst] getName] ne "spare_${number}_tie" || [[$tie getMTerm] getName] ne "LO" ||
      ![regexp {__conb_[0-9]+$} [[[$tie getInst] getMaster] getName]]} {
    return ""
  }
  return $number
}

# Scan flops and spare flops, and after placement the chains
set flops 0
set plain 0
set spare_flops 0
set spare_groups {}
set layout_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_tie$} [$inst getName] -> number]} {
    dict set layout_groups $number 1
  }
  if {![is_flop $inst]} {
    continue
  }
  set group [spare_group $inst]
  if {$group ne ""} {
    incr spare_flops
    dict set spare_groups $group 1
    continue
  }
  incr flops
  if {![is_scan_flop $inst]} {
    incr plain
  }
}
judge [expr {$flops > 0 && $plain == 0}] "$flops flops, $plain without scan"
puts "check: note  $spare_flops spare flops on their tie nets, outside the chains, in [dict size $spare_groups] of [dict size $layout_groups] spare groups"

# Next cell on a chain from a net: a scan input, a lockup latch or the port,
# seen through any buffers
proc chain_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [regexp {__dlx} [[$inst getMaster] getName]])} {
      lappend found [list inst $inst]
    } elseif {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend found {*}[chain_next [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

if {$stage eq "place"} {
  set lengths {}
  set stitched 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set next [chain_next [$bterm getNet]]
    set length 0
    set previous_domain ""
    set latch_pending 0
    set problem ""
    while {$problem eq ""} {
      if {[llength $next] != 1} {
        set problem "branches or stops after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          set problem "ends at $object"
        }
        break
      }
      if {[regexp {__dlx} [[$object getMaster] getName]]} {
        set latch_pending 1
        set next [chain_next [[$object findITerm Q] getNet]]
        continue
      }
      set domain [clock_domain $object]
      if {$previous_domain ne "" && $domain ne $previous_domain && !$latch_pending} {
        set problem "changes from $previous_domain to $domain without a lockup latch at [$object getName]"
      }
      set latch_pending 0
      set previous_domain $domain
      set last $object
      incr length
      set output [$object findITerm Q]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set output [$object findITerm Q_N]
      }
      set next [chain_next [$output getNet]]
    }
    if {$problem eq "" && [hazardous_end $last]} {
      set problem "ends on a synchronizer's first stage, [$last getName]"
    }
    judge [expr {$problem eq ""}] "chain $chain: $length flops [expr {$problem eq "" ? "" : $problem}]"
    lappend lengths $length
    incr stitched $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  judge [expr {$longest > 0 && ($longest - $shortest) <= 0.10 * $longest}] \
    "chains of $shortest to $longest flops (within 10 %)"
  judge [expr {$stitched == $flops}] "$stitched of $flops flops on the chains"
}

if {$failures > 0} {
  puts "check: $failures failures in $def_file"
  exit 1
}
puts "check: $def_file meets the floorplan and scan targets"
