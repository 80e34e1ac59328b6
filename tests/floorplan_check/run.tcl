# Floorplan check on a broken layout

# The DEF that this test writes is wrong on purpose: the floorplan check must
# reject it, and the test fails if the check passes or misses a fault.
lassign $argv source_def work_dir
if {$source_def eq "" || $work_dir eq ""} {
  error "usage: tclsh run.tcl PLACED_DEF WORK_DIR"
}
file mkdir $work_dir
set bad_def [file join $work_dir bad.def]
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]

# Read the placed layout
set in [open $source_def]
set lines [split [read $in] \n]
close $in
foreach line $lines {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> - - die_x1 -]} {
    break
  }
}

# Break it in four ways: the die of the first full pass (margins of 10.12
# and 10.88 um, 1.197 to 1), an upright neighbor RAM, a survivor bank pushed
# into the bus corridor and a sample pin moved to the east edge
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
set out [open $bad_def w]
puts -nonewline $out [join $broken \n]
close $out
puts "test: wrote $bad_def with 4 faults"

# Run the check and expect it to fail on each fault
set env(CHECK_DEF) $bad_def
set env(CHECK_STAGE) place
set status [catch {exec openroad -no_init -exit $flow_dir/check_floorplan.tcl 2>@1} output]
set log [open [file join $work_dir check.log] w]
puts $log $output
close $log
set expected {
  {FAIL  die 2359.80 x 1972.00 um, 1.19665 to 1*}
  {FAIL  u_neighbor_ram0* read edge faces south*}
  {FAIL  u_survivor_ram1* of bus corridor*}
  {FAIL  pin sample_a?0? on the right edge*}
}
set missed 0
foreach pattern $expected {
  if {[lsearch -glob [split $output \n] "check: $pattern"] < 0} {
    puts "test: FAIL the check did not report: $pattern"
    incr missed
  } else {
    puts "test: ok   the check reported: $pattern"
  }
}
if {$status == 0} {
  puts "test: FAIL the check passed the broken layout"
  incr missed
}
if {$missed > 0} {
  exit 1
}
puts "test: the check rejected the broken layout as it should"
