# ECO 1 cases on the base and the patched design

package require json
source [file join [file dirname [info script]] .. .. scripts check_common.tcl]

# Read the options
set test_mode 0
set period 13.157
set netlist ""
while {[string match --* [lindex $argv 0]]} {
  switch -- [lindex $argv 0] {
    --test {set test_mode 1}
    --period {
      set period [lindex $argv 1]
      set argv [lrange $argv 1 end]
    }
    --netlist {
      set netlist [lindex $argv 1]
      set argv [lrange $argv 1 end]
    }
    default {break}
  }
  set argv [lrange $argv 1 end]
}
set name [expr {$test_mode ? "test-eco1-cases-check" : "check-eco1-cases"}]
set usage "usage: tclsh tests/eco1_cases/run.tcl ?--period NS? --netlist BASE_NETLIST BASE_DESIGN ECO_DESIGN\n\
  or: tclsh tests/eco1_cases/run.tcl --test ?--period NS? BASE_DESIGN ECO_DESIGN"
if {![string is double -strict $period] || $period < 4.0 || $period > 100.0} {
  finish $name 0 "the clk_det period '$period' is not a number of ns from 4 to 100"
}
if {[llength $argv] != 2 || ($netlist eq "" && !$test_mode)} {
  puts $usage
  finish $name 0 "a base netlist and two design files are needed"
}
set name "$name at clk_det $period ns"
lassign [lmap path $argv {file normalize $path}] base_design eco_design
set bench $repository/tb/gimlet_vd_tb.sv
set generator $repository/model/generate_cases.py
foreach path [list $base_design $eco_design $bench $generator] {
  require_file $name $path
}
if {!$test_mode} {
  set netlist [file normalize $netlist]
  require_file $name $netlist
}
set work $verify_root/eco1_cases/clk_det_$period
file mkdir $work
set timeout 900

# Runs, RTL files and bench of a design file
proc read_design {path} {
  global name repository
  set channel [open $path r]
  set design [json::json2dict [read $channel]]
  close $channel
  set files {}
  foreach pattern [dict get $design files] {
    set found [lsort [glob -nocomplain -directory $repository $pattern]]
    if {[llength $found] == 0} {
      finish $name 0 "no file matches $pattern of $path"
    }
    lappend files {*}$found
  }
  set runs {}
  foreach entry [dict get $design bench plusargs] {
    if {![regexp {^\+test=(\w+)} $entry -> run]} {
      finish $name 0 "bench run '$entry' of $path has no +test=NAME"
    }
    lappend runs $run
  }
  if {[dict get $design bench files] ne {tb/gimlet_vd_tb.sv}} {
    finish $name 0 "$path does not run the bench tb/gimlet_vd_tb.sv"
  }
  return [list $files $runs]
}
lassign [read_design $base_design] base_files base_runs
lassign [read_design $eco_design] eco_files eco_runs
if {$base_files eq $eco_files} {
  finish $name 0 "both design files name the same RTL"
}

# The new cases are the runs of the ECO design file that the base one lacks
set cases {}
foreach run $eco_runs {
  if {$run ni $base_runs} {
    lappend cases $run
  }
}
if {[llength $cases] == 0} {
  finish $name 0 "[file tail $eco_design] runs no case that [file tail $base_design] lacks"
}
puts "$name: cases [join $cases {, }]"

# Regenerate each case with the ECO 1 rule. The committed files must be
# the generator's, and the generator gives the pairs that the released rule
# decides differently.
set differences [dict create]
foreach case $cases {
  if {![regexp {^(\w+)_eco1$} $case -> run]} {
    finish $name 0 "case $case is not named RUN_eco1"
  }
  puts "$name: generating $case with the ECO 1 rule"
  if {[catch {exec python3 $generator --rule eco1 --period $period --out $work/cases $run 2>@stderr} output]} {
    puts $output
    finish $name 0 "the generator failed on $run"
  }
  foreach file {info det words exp} {
    set committed $repository/tests/cases/$case/$file.mem
    require_file $name $committed
    if {[catch {exec cmp $committed $work/cases/$case/$file.mem} message]} {
      finish $name 0 "tests/cases/$case/$file.mem differs from the generator's: $message"
    }
  }
  set found {}
  foreach line [split $output \n] {
    if {[regexp {^\s+clk_det ([0-9.]+) ns: the released rule decides (\d+) pairs differently, the first at cycle (\d+)$} \
        $line -> at count first] && $at == $period} {
      set found [list $count $first]
    }
  }
  if {[llength $found] != 2} {
    finish $name 0 "the generator gave no count of differing pairs for $case at $period ns"
  }
  dict set differences $case $found
  puts "$name: $case: the released rule decides [lindex $found 0] pairs differently, the first at cycle [lindex $found 1]"
}

# Simulation views: no delay in the RTL's cells, unit delays in the netlist
set rtl_views [sky130_views $name $work/views_rtl ""]
set netlist_views [sky130_views $name $work/views_netlist #0.1]

# Run one case and judge it against what the design must do. A design that
# must fail must finish its run and fail on exactly the pairs that the
# released rule decides differently. Returns the reason when the result is
# not the expected one.
proc judge {label case expect args} {
  global name work timeout bench period differences
  set log $work/$label/$case.log
  set status [simulate $name $log -top gimlet_vd_tb -timeout $timeout {*}$args $bench +test=$case +period_ns=$period]
  if {![file isfile $log]} {
    return "$label $case: no log"
  }
  set verdict [lindex [log_lines $log {^BENCH (PASS|FAIL)$}] end]
  set count [lindex [log_lines $log {^errors: \d+$}] end 1]
  set first_error [lindex [log_lines $log {^ERROR}] 0]
  puts "  $label $case: exit code $status, '$verdict', [expr {$count eq "" ? "no" : $count}] errors"
  if {$status != 0} {
    return "$label $case: simulator exit code $status, see $log"
  }
  if {$expect eq "pass"} {
    if {$verdict ne "BENCH PASS"} {
      return "$label $case: '$verdict', expected BENCH PASS, see $log"
    }
    return ""
  }
  lassign [dict get $differences $case] differing first
  if {$verdict ne "BENCH FAIL"} {
    return "$label $case: '$verdict', expected BENCH FAIL, see $log"
  }
  if {[llength [log_lines $log {^run \w+ done:}]] != 1} {
    return "$label $case: the run did not reach its end, see $log"
  }
  if {![regexp {^ERROR at [0-9.]+ ns: cycle (\d+): pair } $first_error -> cycle]} {
    return "$label $case: the first error is not a decided pair: '$first_error', see $log"
  }
  if {$count != $differing || $cycle != $first} {
    return "$label $case: $count errors from cycle $cycle, the released rule gives $differing from cycle $first, see $log"
  }
  return ""
}

set stages [list \
  base_rtl $base_files fail {} \
  base_netlist [list $netlist] fail [list -netlist] \
  eco_rtl $eco_files pass {}]

# Test mode: the expectations swapped between the base and the patched RTL,
# which each case must show as misses
if {$test_mode} {
  set stages [list \
    eco_rtl_as_base $eco_files fail {} \
    base_rtl_as_eco $base_files pass {}]
}

cd $repository
set misses {}
set results 0
foreach {label files expect flags} $stages {
  puts "$name: $label, every case must [expr {$expect eq "pass" ? "pass" : "fail on the released rule's pairs"}]"
  set views [expr {$label eq "base_netlist" ? $netlist_views : $rtl_views}]
  foreach case $cases {
    set reason [judge $label $case $expect {*}$flags {*}$views {*}$files]
    incr results
    if {$reason ne ""} {
      puts "$name: MISS $reason"
      lappend misses $reason
    }
  }
}

if {$test_mode} {
  if {[llength $misses] != $results} {
    finish $name 0 "[expr {$results - [llength $misses]}] of $results swapped runs met the expectation of the other design"
  }
  finish $name 1 "all $results runs on the swapped designs are reported as misses, as they should"
}
if {[llength $misses] > 0} {
  finish $name 0 "[llength $misses] of $results runs missed: [join $misses {; }]"
}
finish $name 1 "[llength $cases] cases fail on the base RTL and netlist on the released rule's pairs and pass on the patched RTL"
