# IHP and sky130 netlists on the same bench runs

package require json

source [file join [file dirname [info script]] check_common.tcl]
set name check-ihp-compare
set trace_module $repository/tests/ihp_compare/stream_trace.sv
set work $repository/build/verify/ihp_compare
set timeout 1800

# Clocks at a fixed ratio of 5 to 4 in period. clk_det is 0.2 ps short of
# 13.157 ns so that clk_sys comes out in whole picoseconds, and the phase
# keeps every clk_sys rising edge 1.64 ns or more from a clk_det rising edge.
set det_period_ps 13156.8
set sys_period_ps 16446
set sys_phase_ps 4934
set edge_margin_ns 1.0

# Read the arguments
set test_mode 0
if {[lindex $argv 0] eq "--test"} {
  set test_mode 1
  set argv [lrange $argv 1 end]
}
if {[llength $argv] != 2} {
  puts "usage: tclsh scripts/check_ihp_compare.tcl ?--test? IHP_NETLIST SKY130_NETLIST"
  finish $name 0 "two netlists are needed"
}
lassign [lmap path $argv {file normalize $path}] ihp_netlist sky130_netlist
require_file $name $ihp_netlist
require_file $name $sky130_netlist
require_file $name $trace_module

# Read the bench and its runs from the design description
set design_file $repository/design.json
require_file $name $design_file
set channel [open $design_file r]
set design [json::json2dict [read $channel]]
close $channel
set bench_top [dict get $design bench top]
set bench_files [lmap path [dict get $design bench files] {string cat $repository/ $path}]
set runs {}
set run_plusargs {}
foreach entry [dict get $design bench plusargs] {
  if {![regexp {^\+test=(\w+)((?: \+\w+(?:=\S+)?)*)$} $entry -> run extra]} {
    finish $name 0 "bench run '$entry' in $design_file has no +test=NAME the check can read"
  }
  lappend runs $run
  dict set run_plusargs $run [string trim $extra]
}
if {[llength $runs] == 0} {
  finish $name 0 "no bench runs in $design_file"
}

# Check the clock edges over one whole pattern of 5 clk_det and 4 clk_sys
# cycles. The bench moves clk_sys 0.2 ps later still.
set pattern_ps [expr {5 * $det_period_ps}]
if {abs(4 * $sys_period_ps - $pattern_ps) > 0.001} {
  finish $name 0 "the clock periods are not at 5 to 4"
}
set closest $pattern_ps
for {set det 0} {$det < 5} {incr det} {
  for {set sys 0} {$sys < 4} {incr sys} {
    set det_edge [expr {$det_period_ps / 2.0 + $det * $det_period_ps}]
    set sys_edge [expr {$sys_phase_ps + 0.2 + $sys * $sys_period_ps}]
    set apart [expr {fmod(abs($sys_edge - $det_edge), $pattern_ps)}]
    set apart [expr {min($apart, $pattern_ps - $apart)}]
    set closest [expr {min($closest, $apart)}]
  }
}
puts [format "%s: clk_det %.4f ns, clk_sys %.3f ns from %.3f ns, rising edges at least %.3f ns apart" \
  $name [expr {$det_period_ps / 1000.0}] [expr {$sys_period_ps / 1000.0}] [expr {$sys_phase_ps / 1000.0}] \
  [expr {$closest / 1000.0}]]
if {$closest < 1000.0 * $edge_margin_ns} {
  finish $name 0 "clock edges closer than $edge_margin_ns ns"
}
set clock_plusargs [list +period_ns=[expr {$det_period_ps / 1000.0}] +sys_period_ps=$sys_period_ps +sys_phase_ps=$sys_phase_ps]

# Run the bench on one netlist with the trace beside it
proc run_netlist {kit netlist run seed} {
  global name work timeout bench_top bench_files trace_module clock_plusargs run_plusargs
  set folder $work/$kit
  file mkdir $folder
  if {$kit eq "sky130"} {
    set views [sky130_views $name $work/views #0.1]
  } else {
    set views [ihp_views $name]
  }
  set log $folder/$run.log
  set trace $folder/$run.trace
  file delete -force $trace
  set status [simulate $name $log -top $bench_top -top stream_trace -netlist -seed $seed -timeout $timeout \
    {*}$views $netlist {*}$bench_files $trace_module +test=$run {*}[dict get $run_plusargs $run] +trace=$trace \
    {*}$clock_plusargs]
  foreach line [log_lines $log {^(ERROR|pairs:|BENCH)}] {
    puts "  $kit $line"
  }
  if {$status != 0} {
    return [list 0 "$kit $run: simulator exit code $status" $trace]
  }
  if {[llength [log_lines $log {^BENCH PASS$}]] != 1} {
    return [list 0 "$kit $run: the bench does not pass, see $log" $trace]
  }
  if {![file isfile $trace]} {
    return [list 0 "$kit $run: no trace written" $trace]
  }
  return [list 1 "" $trace]
}

# Compare two traces, stream by stream. Returns the streams that differ.
proc compare_traces {run first second} {
  global name
  set streams {decision bus ready}
  foreach {side path} [list first $first second $second] {
    set channel [open $path r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach stream $streams {
      set content($side,$stream) [lsearch -all -inline -glob $lines "$stream *"]
    }
  }
  set differing {}
  foreach stream $streams {
    set sky130_lines $content(first,$stream)
    set ihp_lines $content(second,$stream)
    set count [llength $sky130_lines]
    if {$sky130_lines eq $ihp_lines} {
      puts "$name: $run $stream: $count lines, identical"
      continue
    }
    lappend differing $stream
    for {set index 0} {$index < max($count, [llength $ihp_lines])} {incr index} {
      if {[lindex $sky130_lines $index] ne [lindex $ihp_lines $index]} {
        break
      }
    }
    puts "$name: $run $stream: $count and [llength $ihp_lines] lines, first difference at line [expr {$index + 1}]"
    puts "    sky130: [lindex $sky130_lines $index]"
    puts "    IHP:    [lindex $ihp_lines $index]"
  }
  return $differing
}

# Run both netlists on each run and compare their output streams
proc compare_run {run sky130_seed ihp_seed} {
  global name sky130_netlist ihp_netlist
  puts "$name: run $run"
  lassign [run_netlist sky130 $sky130_netlist $run $sky130_seed] sky130_passed sky130_reason sky130_trace
  lassign [run_netlist ihp $ihp_netlist $run $ihp_seed] ihp_passed ihp_reason ihp_trace
  if {!$sky130_passed || !$ihp_passed} {
    return [list 0 [join [lsearch -all -inline -not [list $sky130_reason $ihp_reason] {}] "; "] {}]
  }
  set differing [compare_traces $run $sky130_trace $ihp_trace]
  if {[llength $differing] > 0} {
    return [list 0 "$run: [join $differing {, }] differ" $differing]
  }
  return [list 1 "" {}]
}

file mkdir $work
puts "$name: IHP $ihp_netlist"
puts "$name: sky130 $sky130_netlist"
if {!$test_mode} {
  set failures {}
  foreach run $runs {
    lassign [compare_run $run 1 1] passed reason
    if {!$passed} {
      lappend failures $reason
    }
  }
  if {[llength $failures] > 0} {
    finish $name 0 "[llength $failures] of [llength $runs] runs: [join $failures {; }]"
  }
  finish $name 1 "[llength $runs] runs with identical decision, bus and stream_ready streams"
}

# Test mode: give the IHP netlist different bus data, from another seed, on
# one short run. Both benches still pass, and the comparison must fail on
# the bus alone.
set test_name "$name test"
set work $repository/build/verify/ihp_compare_test
file mkdir $work
set run [lindex $runs [lsearch -exact $runs reset_both]]
if {$run eq ""} {
  set run [lindex $runs 0]
}
puts "$test_name: run $run with bus data from seed 1 on sky130 and seed 2 on IHP, deliberately"
lassign [compare_run $run 1 2] passed reason differing
if {$passed} {
  finish $test_name 0 "the comparison passed different bus data"
}
if {$differing ne "bus"} {
  finish $test_name 0 "the comparison failed for another reason: $reason"
}
finish $test_name 1 "the comparison rejected the different bus data as it should"
