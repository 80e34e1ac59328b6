# IHP and sky130 netlists on the same bench runs

package require json
package require json::write

source [file join [file dirname [info script]] check_common.tcl]
set name check-ihp-compare
set trace_module $repository/tests/ihp_compare/stream_trace.sv
set work $verify_root/ihp_compare
set timeout 1800

# Clocks of each grade, at a fixed ratio in period, as clk_det and clk_sys
# cycles of one pattern, their periods in ps and the clk_sys phase in ps.
# At 13.157 ns the ratio is 5 to 4, with clk_det 0.2 ps short so that clk_sys
# comes out in whole picoseconds, and every clk_sys rising edge lies 1.64 ns
# or more from a clk_det rising edge. At 11.904 ns it is 4 to 3, and every
# clk_sys edge lies 1.23 ns or more from a clk_det edge and 1.73 ns or more
# after the bench changes its inputs, 1 ns after a clk_det edge, so that no
# reset falls inside the 1 ns before a clk_sys edge in which the bench reads
# stream_ready. The model runs every case with these clocks in its latitude
# self-check.
set clock_setups {
  13.157 {5 4 13156.8 16446 4934}
  11.904 {4 3 11904 15872 4718}
}
set edge_margin_ns 1.0

# Read the arguments
set test_mode 0
set clocks_only 0
set period 13.157
set phase_override ""
set design_file $repository/design.json
while {[string match --* [lindex $argv 0]]} {
  switch -- [lindex $argv 0] {
    --test {set test_mode 1}
    --clocks {set clocks_only 1}
    --design {
      set design_file [file normalize [lindex $argv 1]]
      set argv [lrange $argv 1 end]
    }
    --period {
      set period [lindex $argv 1]
      set argv [lrange $argv 1 end]
    }
    --sys-phase-ps {
      set phase_override [lindex $argv 1]
      set argv [lrange $argv 1 end]
    }
    default {break}
  }
  set argv [lrange $argv 1 end]
}
set usage "usage: tclsh scripts/check_ihp_compare.tcl ?--test? ?--period NS? ?--design FILE? IHP_NETLIST SKY130_NETLIST\n\
  or: tclsh scripts/check_ihp_compare.tcl --clocks ?--period NS? ?--sys-phase-ps PS?"
set name "$name at clk_det $period ns"

# Keep the results at 13.157 ns in the folder that the record reads
if {$period ne "13.157"} {
  set work ${work}_$period
}

# Set up the grade's clocks
if {![dict exists $clock_setups $period]} {
  finish $name 0 "no clock set-up for clk_det '$period' ns, only for [join [dict keys $clock_setups] { and }] ns"
}
lassign [dict get $clock_setups $period] det_cycles sys_cycles det_period_ps sys_period_ps sys_phase_ps
if {$phase_override ne ""} {
  if {!$clocks_only} {
    finish $name 0 "--sys-phase-ps is only for --clocks"
  }
  if {![string is double -strict $phase_override]} {
    finish $name 0 "the clk_sys phase '$phase_override' is not a number of ps"
  }
  set sys_phase_ps $phase_override
}
if {abs($det_period_ps - 1000.0 * $period) > 0.01 * 1000.0 * $period} {
  finish $name 0 "clk_det of $det_period_ps ps is more than 1 % from $period ns"
}

# Check the clock edges over one whole pattern. The bench moves clk_sys 0.2 ps later still.
set pattern_ps [expr {$det_cycles * $det_period_ps}]
if {abs($sys_cycles * $sys_period_ps - $pattern_ps) > 0.001} {
  finish $name 0 "the clock periods are not at $det_cycles to $sys_cycles"
}
set closest $pattern_ps
for {set det 0} {$det < $det_cycles} {incr det} {
  for {set sys 0} {$sys < $sys_cycles} {incr sys} {
    set det_edge [expr {$det_period_ps / 2.0 + $det * $det_period_ps}]
    set sys_edge [expr {$sys_phase_ps + 0.2 + $sys * $sys_period_ps}]
    set apart [expr {fmod(abs($sys_edge - $det_edge), $pattern_ps)}]
    set apart [expr {min($apart, $pattern_ps - $apart)}]
    set closest [expr {min($closest, $apart)}]
  }
}
puts [format "%s: clk_det %.4f ns, clk_sys %.3f ns from %.3f ns, %d to %d, rising edges at least %.3f ns apart" \
  $name [expr {$det_period_ps / 1000.0}] [expr {$sys_period_ps / 1000.0}] [expr {$sys_phase_ps / 1000.0}] \
  $det_cycles $sys_cycles [expr {$closest / 1000.0}]]
if {$closest < 1000.0 * $edge_margin_ns} {
  finish $name 0 "clock edges closer than $edge_margin_ns ns"
}
if {$sys_phase_ps < 2000} {
  finish $name 0 "the bench needs a clk_sys phase of 2000 ps or more"
}
set clock_plusargs [list +period_ns=[expr {$det_period_ps / 1000.0}] +sys_period_ps=$sys_period_ps +sys_phase_ps=$sys_phase_ps]
if {$clocks_only} {
  finish $name 1 "clock set-up for clk_det $period ns"
}

if {[llength $argv] != 2} {
  puts $usage
  finish $name 0 "two netlists are needed"
}
lassign $argv ihp_name sky130_name
lassign [lmap path $argv {file normalize $path}] ihp_netlist sky130_netlist
require_file $name $ihp_netlist
require_file $name $sky130_netlist
require_file $name $trace_module

# Read the bench and its runs from the design file
require_file $name $design_file
puts "$name: bench runs of $design_file"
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

# Run the bench on one netlist with the trace beside it. Returns the bench
# verdict (PASS, FAIL or none), the trace and the reason for a failure.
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
  set verdicts [log_lines $log {^BENCH (PASS|FAIL)$}]
  set bench none
  if {[llength $verdicts] == 1} {
    set bench [lindex $verdicts 0 1]
  }
  set reason ""
  if {$status != 0} {
    set reason "$kit $run: simulator exit code $status"
  } elseif {$bench ne "PASS"} {
    set reason "$kit $run: the bench verdict is $bench, see $log"
  } elseif {![file isfile $trace]} {
    set reason "$kit $run: no trace written"
  }
  return [list $bench $trace $reason]
}

# Lines of a trace, by stream
proc read_trace {path streams} {
  set lines {}
  if {[file isfile $path]} {
    set channel [open $path r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
  }
  set content [dict create]
  foreach stream $streams {
    dict set content $stream [lsearch -all -inline -glob $lines "$stream *"]
  }
  return $content
}

# Latencies of one trace: clk_det cycles from the sample_start that starts
# detection to the first decision, the gap cycles among them, and the clk_sys
# delay from bus_in to bus_out that held in every cycle. A figure that is not
# found is "missing".
proc trace_latencies {content} {
  set decision missing
  set gaps missing
  set first [lindex [dict get $content latency] 0]
  if {[regexp {^latency decision (\d+) from \d+ to \d+ with (\d+) gaps$} $first -> cycles count]} {
    set decision $cycles
    set gaps $count
  }
  set bus missing
  set found [lsearch -all -inline -glob [dict get $content latency] "latency bus *"]
  if {[llength $found] == 1 && [regexp {^latency bus (\d+) in (\d+) of (\d+) cycles$} [lindex $found 0] -> delay matched compared]
      && $compared > 0 && $matched == $compared} {
    set bus $delay
  }
  return [list $decision $gaps $bus]
}

# Compare two traces, stream by stream. Returns each stream's outcome.
proc compare_traces {run sky130_content ihp_content} {
  global name
  set outcomes [dict create]
  foreach stream {decision bus ready latency} {
    set sky130_lines [dict get $sky130_content $stream]
    set ihp_lines [dict get $ihp_content $stream]
    set count [llength $sky130_lines]
    if {$count == 0 && [llength $ihp_lines] == 0} {
      puts "$name: $run $stream: no lines in either trace"
      dict set outcomes $stream empty
      continue
    }
    if {$sky130_lines eq $ihp_lines} {
      puts "$name: $run $stream: $count lines, identical"
      dict set outcomes $stream identical
      continue
    }
    dict set outcomes $stream differs
    for {set index 0} {$index < max($count, [llength $ihp_lines])} {incr index} {
      if {[lindex $sky130_lines $index] ne [lindex $ihp_lines $index]} {
        break
      }
    }
    puts "$name: $run $stream: $count and [llength $ihp_lines] lines, first difference at line [expr {$index + 1}]"
    puts "    sky130: [lindex $sky130_lines $index]"
    puts "    IHP:    [lindex $ihp_lines $index]"
  }
  return $outcomes
}

# Run both netlists on one run, compare their output streams and latencies.
# Returns the figures of the run as a dictionary, with its verdict and the
# reasons for a failure. The test takes the streams in ihp_dropped out of the
# IHP trace.
proc compare_run {run sky130_seed ihp_seed {ihp_dropped {}}} {
  global name sky130_netlist ihp_netlist
  puts "$name: run $run"
  set figures [dict create run $run]
  set reasons {}
  set contents [dict create]
  foreach kit {sky130 ihp} netlist [list $sky130_netlist $ihp_netlist] seed [list $sky130_seed $ihp_seed] {
    lassign [run_netlist $kit $netlist $run $seed] bench trace reason
    if {$reason ne ""} {
      lappend reasons $reason
    }
    set content [read_trace $trace {decision bus ready latency}]
    if {$kit eq "ihp"} {
      foreach stream $ihp_dropped {
        dict set content $stream {}
      }
    }
    lassign [trace_latencies $content] decision_latency decision_gaps bus_latency
    dict set figures $kit [dict create bench $bench decision_latency $decision_latency decision_gaps $decision_gaps \
      bus_latency $bus_latency]
    dict set contents $kit $content
  }

  # Bench verdicts and latencies side by side
  set sky130 [dict get $figures sky130]
  set ihp [dict get $figures ihp]
  puts "$name: $run bench: sky130 [dict get $sky130 bench], IHP [dict get $ihp bench]"
  puts "$name: $run decision latency: sky130 [dict get $sky130 decision_latency], IHP [dict get $ihp decision_latency] clk_det cycles,\
    of which [dict get $sky130 decision_gaps] and [dict get $ihp decision_gaps] gaps"
  puts "$name: $run bus latency: sky130 [dict get $sky130 bus_latency], IHP [dict get $ihp bus_latency] clk_sys cycles"
  foreach figure {decision_latency decision_gaps bus_latency} {
    set values [list [dict get $sky130 $figure] [dict get $ihp $figure]]
    if {"missing" in $values} {
      lappend reasons "$run: [string map {_ { }} $figure] missing"
    } elseif {[lindex $values 0] != [lindex $values 1]} {
      lappend reasons "$run: [string map {_ { }} $figure] differs"
    }
  }

  # Output streams
  set outcomes [compare_traces $run [dict get $contents sky130] [dict get $contents ihp]]
  dict set figures streams $outcomes
  set differing {}
  dict for {stream outcome} $outcomes {
    if {$outcome eq "differs"} {
      lappend differing $stream
    } elseif {$outcome ne "identical"} {
      lappend reasons "$run: $stream $outcome"
    }
  }
  if {[llength $differing] > 0} {
    lappend reasons "$run: [join $differing {, }] differ"
  }
  dict set figures differing $differing
  dict set figures verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]
  dict set figures reasons $reasons
  return $figures
}

# Commit of a path, or of the checkout
proc commit_of {args} {
  global repository
  if {[catch {exec git -C $repository log -1 --format=%h -- {*}$args} hash] || $hash eq ""} {
    return unknown
  }
  return $hash
}

# Write the figures of every run for the record
proc write_figures {path results verdict} {
  global repository ihp_netlist sky130_netlist ihp_name sky130_name period
  set rows {}
  foreach figures $results {
    set kits {}
    foreach kit {sky130 ihp} {
      set row {}
      dict for {key value} [dict get $figures $kit] {
        lappend row $key [json::write string $value]
      }
      lappend kits $kit [json::write object {*}$row]
    }
    set streams {}
    dict for {stream outcome} [dict get $figures streams] {
      lappend streams $stream [json::write string $outcome]
    }
    lappend rows [json::write object run [json::write string [dict get $figures run]] {*}$kits \
      streams [json::write object {*}$streams] verdict [json::write string [dict get $figures verdict]] \
      reasons [json::write array {*}[lmap reason [dict get $figures reasons] {json::write string $reason}]]]
  }
  set clean [expr {[catch {exec git -C $repository status --porcelain --untracked-files=no} changes] == 0 && $changes eq ""}]
  set netlists {}
  foreach kit {sky130 ihp} netlist [list $sky130_netlist $ihp_netlist] given [list $sky130_name $ihp_name] {
    set sum [lindex [exec sha256sum $netlist] 0]
    lappend netlists $kit [json::write object path [json::write string $given] sha256 [json::write string $sum]]
  }
  set channel [open $path w]
  puts $channel [json::write object \
    commit [json::write string [commit_of]] \
    det_period_ns [json::write string $period] \
    clean [expr {$clean ? "true" : "false"}] \
    rtl_commit [json::write string [commit_of rtl]] \
    netlists [json::write object {*}$netlists] \
    runs [json::write array {*}$rows] \
    verdict [json::write string $verdict]]
  close $channel
}

file mkdir $work
puts "$name: IHP $ihp_netlist"
puts "$name: sky130 $sky130_netlist"
if {!$test_mode} {
  set results {}
  set failures {}
  foreach run $runs {
    set figures [compare_run $run 1 1]
    lappend results $figures
    if {[dict get $figures verdict] ne "PASS"} {
      lappend failures [join [dict get $figures reasons] "; "]
    }
  }

  # Summary, one line a run
  puts [format "%s: %-14s %-6s %-6s %-24s %-8s %s" $name run sky130 IHP "decision latency (gaps)" "bus" streams]
  foreach figures $results {
    set sky130 [dict get $figures sky130]
    set ihp [dict get $figures ihp]
    set streams [lmap {stream outcome} [dict get $figures streams] {string cat $stream " " $outcome}]
    puts [format "%s: %-14s %-6s %-6s %-24s %-8s %s" $name [dict get $figures run] \
      [dict get $sky130 bench] [dict get $ihp bench] \
      "[dict get $sky130 decision_latency] ([dict get $sky130 decision_gaps]) / [dict get $ihp decision_latency] ([dict get $ihp decision_gaps])" \
      "[dict get $sky130 bus_latency] / [dict get $ihp bus_latency]" [join $streams ", "]]
  }

  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set figures_file $work/figures.json
  write_figures $figures_file $results $verdict
  puts "$name: figures in $figures_file"
  if {[llength $failures] > 0} {
    finish $name 0 "[llength $failures] of [llength $runs] runs: [join $failures {; }]"
  }
  finish $name 1 "[llength $runs] runs with passing benches, identical decision, bus and stream_ready streams and equal latencies"
}

# Test mode: give the IHP netlist different bus data, from another seed, on
# one short run. Both benches still pass with equal latencies, and the
# comparison must fail on the bus alone.
set test_name "$name test"
set work ${work}_test
file mkdir $work
set run [lindex $runs [lsearch -exact $runs idle_start]]
if {$run eq ""} {
  set run [lindex $runs 0]
}
puts "$test_name: run $run with bus data from seed 1 on sky130 and seed 2 on IHP, deliberately"
set figures [compare_run $run 1 2]
set reasons [dict get $figures reasons]
if {[dict get $figures verdict] eq "PASS"} {
  finish $test_name 0 "the comparison passed different bus data"
}
if {[dict get $figures differing] ne "bus" || [llength $reasons] != 1} {
  finish $test_name 0 "the comparison failed for another reason: [join $reasons {; }]"
}
puts "$test_name: the comparison rejected the different bus data as it should"

# Take the latency lines out of the IHP trace. The figures are then missing
# on IHP, and the comparison must fail on them.
puts "$test_name: run $run without the latency lines of the IHP trace, deliberately"
set figures [compare_run $run 1 1 latency]
set reasons [dict get $figures reasons]
set ihp [dict get $figures ihp]
if {[dict get $figures verdict] eq "PASS"} {
  finish $test_name 0 "the comparison passed without the IHP latencies"
}
foreach figure {decision_latency decision_gaps bus_latency} {
  if {[dict get $ihp $figure] ne "missing" || "$run: [string map {_ { }} $figure] missing" ni $reasons} {
    finish $test_name 0 "the $figure of IHP was not reported missing: [join $reasons {; }]"
  }
}
finish $test_name 1 "the comparison rejected the different bus data and the missing latencies as it should"
