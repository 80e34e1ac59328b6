# Spare cell check

source [file join [file dirname [info script]] .. flow config.tcl]

set def_file $::env(CHECK_DEF)
set record_file $::env(SPARE_RECORD)
set used_file [setting_from_env SPARE_USED ""]
set failures 0

proc judge {ok what} {
  if {$ok} {
    puts "spares: ok    $what"
  } else {
    puts "spares: FAIL  $what"
    incr ::failures
  }
}

# Group contents, as flow/spares.tcl makes them
set roles {
  inv0 inv_2 inv1 inv_2 buf buf_4 nand0 nand2_2 nand1 nand2_2 nor0 nor2_2 nor1 nor2_2
  and and2_2 or or2_2 a21oi a21oi_2 o21ai o21ai_2 mux mux2_2 xor xor2_2 flop dfrtp_2
  diode0 diode_2 diode1 diode_2 tie conb_1
}
set reach_limit 250

# Read the groups that placement made
set expected {}
set channel [open $record_file]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 4} {
    error "spares: unreadable line in $record_file: $line"
  }
  lappend expected [lindex $fields 0]
}
close $channel
if {![llength $expected]} {
  error "spares: $record_file lists no group"
}

# Read the spares that an ECO took, one instance name a line
set used {}
if {$used_file ne ""} {
  set channel [open $used_file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      dict set used [string trim $line] 1
    }
  }
  close $channel
  puts "spares: [dict size $used] spares taken by the ECO, from $used_file"
}

# Read the layout
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $def_file
puts "spares: $def_file against $record_file"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the spares by group
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> number role]} {
    dict set groups $number $role $inst
  }
}

# A spare is free when every input is on its group's tie net and no output
# or clock pin reaches another net
proc free_spare {inst tie_net} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || $tie_net eq "NULL" || [$net getId] != [$tie_net getId]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set tie_pin [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [[$iterm getMTerm] getName] eq "LO"}]
      if {!$tie_pin || $tie_net eq "NULL" || [$net getId] != [$tie_net getId]} {
        return 0
      }
    }
  }
  return 1
}

# Check each group: all its cells, each free or taken by the ECO
set complete {}
set missing 0
set bad_ties 0
set taken 0
foreach number $expected {
  set whole 1
  set tie_net NULL
  if {[dict exists $groups $number tie]} {
    set tie [dict get $groups $number tie]
    set tie_net [[$tie findITerm LO] getNet]
    if {$tie_net ne "NULL" && [$tie_net getName] ne "spare_${number}_low"} {
      set tie_net NULL
    }
  }
  foreach {role master} $roles {
    if {![dict exists $groups $number $role]} {
      puts "spares: group $number has no $role"
      incr missing
      set whole 0
      continue
    }
    set inst [dict get $groups $number $role]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
      puts "spares: [$inst getName] is [[$inst getMaster] getName], not $master"
      incr missing
      set whole 0
      continue
    }
    if {[dict exists $used [$inst getName]]} {
      incr taken
      set whole 0
      continue
    }
    if {![free_spare $inst $tie_net]} {
      puts "spares: [$inst getName] has a pin off its group's tie net, or the tie is not its group's"
      incr bad_ties
      set whole 0
    }
  }
  if {$whole} {
    lappend complete $number
  }
}
set extra 0
foreach number [dict keys $groups] {
  if {$number ni $expected} {
    incr extra
  }
}
judge [expr {$missing == 0}] "[llength $expected] groups of [expr {[llength $roles] / 2}] cells each present, $missing cells missing or resized"
judge [expr {$extra == 0}] "$extra groups that placement did not record"
judge [expr {$bad_ties == 0}] "every free spare input tied low and every free output and flop clock unconnected ($bad_ties not)"
judge [expr {$taken == [dict size $used]}] "$taken of [dict size $used] spares that the ECO took found in their groups"
puts "spares: [llength $complete] complete groups of [llength $expected]"

# Place each complete group at its cells' middle
set centers {}
set spare_area 0.0
foreach number $complete {
  set sum_x 0.0
  set sum_y 0.0
  dict for {role inst} [dict get $groups $number] {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  set size [dict size [dict get $groups $number]]
  lappend centers [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
}
puts [format "spares: %.0f um2 in the complete groups" $spare_area]

# Measure every logic cell's distance (x plus y) to the nearest complete group
set worst -1
set worst_cell ""
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {__(tapvpwrvgnd|decap|fill|diode)} [$master getName]]} {
    continue
  }
  if {[regexp {^spare_[0-9]+_} [$inst getName]] && ![dict exists $used [$inst getName]]} {
    continue
  }
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  foreach center $centers {
    lassign $center cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [format "%s at %.1f %.1f" [$inst getName] $x $y]
  }
}
# The reach is the base's rule. An ECO spends spares, so on an ECO level
# the distance is printed and not judged.
set reach_text [format "farthest of %d logic cells %.1f um from a complete group (%d), %s" $logic $worst $reach_limit $worst_cell]
if {$used_file eq ""} {
  judge [expr {$logic > 0 && $worst >= 0 && $worst <= $reach_limit}] $reach_text
} else {
  judge [expr {$logic > 0 && $worst >= 0}] "$reach_text, after the ECO took [dict size $used] spares"
}

if {$failures > 0} {
  puts "spares: $failures failures in $def_file"
  exit 1
}
puts "spares: $def_file meets the spare targets"
