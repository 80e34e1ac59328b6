# Floorplan check on broken layouts

# The DEFs that this test writes are wrong on purpose: the floorplan check
# must reject each, and the test fails if the check passes or misses a fault.
lassign $argv source_def work_dir
if {$source_def eq "" || $work_dir eq ""} {
  error "usage: tclsh run.tcl PLACED_DEF WORK_DIR"
}
file mkdir $work_dir
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set missed 0

# Read the placed layout
set in [open $source_def]
set lines [split [read $in] \n]
close $in
foreach line $lines {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> - - die_x1 -]} {
    break
  }
}
set met2_pitch ""
foreach line $lines {
  if {[regexp {^TRACKS X -?\d+ DO \d+ STEP (\d+) LAYER met2 ;} $line -> met2_pitch]} {
    break
  }
}
if {$met2_pitch eq ""} {
  error "test: no met2 tracks in $source_def"
}

# Run the check on a DEF and hold its report to the expected failures
proc expect_rejection {def_file expected {only 0}} {
  global env flow_dir work_dir missed
  set env(CHECK_DEF) $def_file
  set env(CHECK_STAGE) place
  set status [catch {exec openroad -no_init -exit $flow_dir/check_floorplan.tcl 2>@1} output]
  set log [open [file rootname $def_file].log w]
  puts $log $output
  close $log
  set report [split $output \n]
  foreach pattern $expected {
    if {[lsearch -glob $report "check: $pattern"] < 0} {
      puts "test: FAIL the check did not report: $pattern"
      incr missed
    } else {
      puts "test: ok   the check reported: $pattern"
    }
  }
  foreach line [lsearch -all -inline -glob $report "check: FAIL*"] {
    set known 0
    foreach pattern $expected {
      if {[string match "check: $pattern" $line]} {
        set known 1
      }
    }
    if {$only && !$known} {
      puts "test: FAIL the check also reported: [string range $line 7 end]"
      incr missed
    }
  }
  if {$status == 0} {
    puts "test: FAIL the check passed [file tail $def_file]"
    incr missed
  }
}

# Write a copy of the layout with some lines changed
proc write_def {def_file lines} {
  set out [open $def_file w]
  puts -nonewline $out [join $lines \n]
  close $out
}

# The compact derivative has its own targets: break it by pushing a
# survivor bank of the east column 60 um into the bus corridor
set level [expr {[info exists env(FLOW_LEVEL)] ? $env(FLOW_LEVEL) : "gimlet_vd"}]
puts "test: floorplan check of $level on broken copies of $source_def"
if {$level eq "gimlet_vd_c"} {
  set faults 0
  set broken {}
  foreach line $lines {
    if {[regexp {^(\s+- u_survivor_ram1\S* sky130_sram_\S+ \+ FIXED \( )(\d+) (\d+ \) \S+ ;)$} $line -> head x tail]} {
      set line "$head[expr {$x - 60000}] $tail"
      incr faults
    }
    lappend broken $line
  }
  if {$faults != 1} {
    error "test: found no placed u_survivor_ram1 in $source_def"
  }
  set bad_def [file join $work_dir corridor.def]
  write_def $bad_def $broken
  puts "test: wrote $bad_def with u_survivor_ram1 60 um into the bus corridor"
  expect_rejection $bad_def {
    {FAIL  bus corridor between the survivor columns 60.1 um wide (at least 120)}
    {FAIL  region bus_stage_two clear of u_survivor_ram1* and its 10 um halo}
  } 1
}

# The memory derivative: move the lower survivor macro to 20 um east of
# delay line a, at the same height
if {$level eq "gimlet_vd_m"} {
  set lef [file join [file dirname $source_def] views sky130_sram_1kbyte_1rw1r_8x1024_8.lef]
  set in [open $lef]
  regexp {SIZE ([0-9.]+) BY} [read $in] -> delay_width
  close $in
  set delay_east ""
  foreach line $lines {
    if {[regexp {^\s+- u_delay_ram_a\S* sky130_sram_\S+ \+ FIXED \( (\d+) \d+ \) \S+ ;$} $line -> x]} {
      set delay_east [expr {$x + round($delay_width * 1000)}]
    }
  }
  if {$delay_east eq ""} {
    error "test: found no placed u_delay_ram_a in $source_def"
  }
  set faults 0
  set broken {}
  foreach line $lines {
    if {[regexp {^(\s+- u_survivor_ram0\S* sky130_sram_\S+ \+ FIXED \( )\d+ (\d+ \) \S+ ;)$} $line -> head tail]} {
      set line "$head[expr {$delay_east + 20000}] $tail"
      incr faults
    }
    lappend broken $line
  }
  if {$faults != 1} {
    error "test: found no placed u_survivor_ram0 in $source_def"
  }
  set bad_def [file join $work_dir survivor_near_delay.def]
  write_def $bad_def $broken
  puts "test: wrote $bad_def with u_survivor_ram0 20 um east of u_delay_ram_a"
  expect_rejection $bad_def {
    {FAIL  u_delay_ram_a* 20.0 um from u_survivor_ram0* (at least 40)}
  }

  # Move one bus_out pin 400 um west, off the corridor, on its edge
  set moved {}
  set in_pin ""
  set faults 0
  foreach line $lines {
    if {[regexp {^\s+- (\S+) \+ NET } $line -> name]} {
      set in_pin $name
    } elseif {$in_pin eq "bus_out_data\[0\]" && [regexp {^(\s+\+ PLACED \( )(\d+) (\d+ \) \S+ ;)$} $line -> head x tail]} {
      set line "$head[expr {$x - 400000}] $tail"
      set in_pin ""
      incr faults
    }
    lappend moved $line
  }
  if {$faults != 1} {
    error "test: found no placed bus_out_data\[0\] pin in $source_def"
  }
  set bad_def [file join $work_dir bus_pin_off_corridor.def]
  write_def $bad_def $moved
  puts "test: wrote $bad_def with bus_out_data\[0\] 400 um west of its place"
  expect_rejection $bad_def {
    {FAIL  135 of 136 bus_out pins over region bus_stage_two*}
  }
}

# Break it in four ways: the die of the first full pass (margins of 10.12
# and 10.88 um, 1.197 to 1), an upright neighbor RAM, a survivor bank pushed
# into the bus corridor and a sample pin moved to the east edge
if {$level ni {gimlet_vd_c gimlet_vd_m}} {
set faults 0
set in_pin ""
set broken {}
foreach line $lines {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$} $line -> x1 y1]} {
    set line "DIEAREA ( 3220 0 ) ( [expr {$x1 - 3220}] $y1 ) ;"
    incr faults
  } elseif {[regexp {^(\s+- u_neighbor_ram0\S* sky130_sram_\S+ \+ FIXED \( \d+ \d+ \)) FS ;$} $line -> head]} {
    set line "$head N ;"
    incr faults
  } elseif {[regexp {^(\s+- u_survivor_ram1\S* sky130_sram_\S+ \+ FIXED \( )(\d+) (\d+ \) \S+ ;)$} $line -> head x tail]} {
    set line "$head[expr {$x + 100000}] $tail"
    incr faults
  } elseif {[regexp {^\s+- (\S+) \+ NET } $line -> name]} {
    set in_pin $name
  } elseif {$in_pin eq "sample_a\[0\]" && [regexp {^(\s+\+ PLACED \( )\d+ (\d+ \) )\S+ ;$} $line -> head tail]} {
    set line "$head[expr {$die_x1 - 400}] ${tail}N ;"
    set in_pin ""
    incr faults
  }
  lappend broken $line
}
if {$faults != 4} {
  error "test: made $faults of 4 faults in $source_def"
}
set bad_def [file join $work_dir bad.def]
write_def $bad_def $broken
puts "test: wrote $bad_def with 4 faults"
expect_rejection $bad_def {
  {FAIL  die 2359.80 x 1972.00 um, 1.19665 to 1*}
  {FAIL  u_neighbor_ram0* read edge faces south*}
  {FAIL  u_survivor_ram1* of bus corridor*}
  {FAIL  pin sample_a?0? on the right edge*}
  {FAIL  die ( 3220 0 * ) in * as in the pin list}
  {FAIL  pin sample_a?0?: met3 *}
}
}

# Shift one bus_in pin by one met2 track along the north edge. It stays on
# its edge and layer, so that only the comparison with the pin list sees it.
set moved {}
set in_pin ""
set faults 0
foreach line $lines {
  if {[regexp {^\s+- (\S+) \+ NET } $line -> name]} {
    set in_pin $name
  } elseif {$in_pin eq "bus_in_data\[0\]" && [regexp {^(\s+\+ PLACED \( )(\d+) (\d+ \) N ;)$} $line -> head x tail]} {
    set line "$head[expr {$x + $met2_pitch}] $tail"
    set in_pin ""
    incr faults
  }
  lappend moved $line
}
if {$faults != 1} {
  error "test: found no placed bus_in_data\[0\] pin in $source_def"
}
set moved_def [file join $work_dir moved_pin.def]
write_def $moved_def $moved
puts "test: wrote $moved_def with bus_in_data\[0\] moved by $met2_pitch DEF units"
expect_rejection $moved_def [list \
  "FAIL  pin bus_in_data?0?: met2 * at ( * ) N (list met2 * at ( * ) N)" \
  "FAIL  352 of 353 listed pins *"] 1

# Find the placed flops: the spare flops by name, the design's scan flops
# by master
set spare_flops {}
set scan_flops {}
set in_components 0
foreach line $lines {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s+- (\S+) sky130_fd_sc_hd__(s?e?df[a-z]+)_[0-9]+ } $line -> inst master]} {
    if {[regexp {^spare_[0-9]+_flop$} $inst]} {
      lappend spare_flops $inst
    } elseif {[regexp {^se?df} $master]} {
      lappend scan_flops $inst
    }
  }
}
if {[llength $spare_flops] == 0 || [llength $scan_flops] == 0} {
  error "test: found [llength $spare_flops] spare flops and [llength $scan_flops] scan flops in $source_def"
}
set flop_count [llength $scan_flops]
set scan_flop_names [dict create {*}[concat {*}[lmap inst $scan_flops {list $inst 1}]]]
set spare_count [llength $spare_flops]

# Remove one connection from a line of the NETS section
proc cut_pin {line inst pin} {
  set text "( $inst $pin )"
  set at [string first $text $line]
  return [string replace $line $at [expr {$at + [string length $text]}] ""]
}

# Cut the scan input of a design flop in the middle of the list, so that
# the flop stays a scan flop but its chain stops in front of it
set victim [lindex $scan_flops [expr {$flop_count / 2}]]
set cut {}
set faults 0
set in_nets 0
foreach line $lines {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {$in_nets && [string first "( $victim SCD )" $line] >= 0} {
    set line [cut_pin $line $victim SCD]
    incr faults
  }
  lappend cut $line
}
if {$faults != 1} {
  error "test: found the scan input of $victim $faults times in $source_def"
}
set cut_def [file join $work_dir cut_scan.def]
write_def $cut_def $cut
puts "test: wrote $cut_def with the scan input of $victim cut"
expect_rejection $cut_def [list \
  "ok    $flop_count flops, 0 without scan" \
  "FAIL  chain *: * flops branches or stops after * flops" \
  "FAIL  * of $flop_count flops on the chains"]

# Move a spare flop's clock from its tie net onto a design flop's clock net,
# as if an ECO had taken it without stitching it. It is then a design flop
# without scan and off the chains.
set spare [lindex [lsort $spare_flops] [expr {$spare_count / 2}]]
set clocked {}
set lifted 0
set joined 0
set in_nets 0
foreach line $lines {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [string first "( $spare CLK )" $line] >= 0} {
    set line [cut_pin $line $spare CLK]
    incr lifted
  } elseif {$in_nets && !$joined} {
    foreach {- inst} [regexp -all -inline {\( (\S+) CLK \)} $line] {
      if {[dict exists $scan_flop_names $inst]} {
        set at [string first "( $inst CLK )" $line]
        set line [string replace $line $at $at "( $spare CLK ) ("]
        incr joined
        break
      }
    }
  }
  lappend clocked $line
}
if {$lifted != 1 || $joined != 1} {
  error "test: moved the clock of $spare off $lifted tie nets and onto $joined clock nets in $source_def"
}
set clocked_def [file join $work_dir spare_clock.def]
write_def $clocked_def $clocked
puts "test: wrote $clocked_def with the clock of $spare on a design clock net"
expect_rejection $clocked_def [list \
  "FAIL  [expr {$flop_count + 1}] flops, 1 without scan" \
  "FAIL  $flop_count of [expr {$flop_count + 1}] flops on the chains" \
  "note  [expr {$spare_count - 1}] spare flops on their tie nets, outside the chains, in [expr {$spare_count - 1}] of $spare_count spare groups"] 1

if {$missed > 0} {
  exit 1
}
puts "test: the check rejected every broken layout as it should"
