# Memory derivative against gimlet_vd_eco1, cycle for cycle

package require json
source [file join [file dirname [info script]] .. .. scripts check_common.tcl]

# Read the options
set test_mode 0
set netlist ""
while {[string match --* [lindex $argv 0]]} {
  switch -- [lindex $argv 0] {
    --test {set test_mode 1}
    --netlist {
      set netlist [lindex $argv 1]
      set argv [lrange $argv 1 end]
    }
    default {break}
  }
  set argv [lrange $argv 1 end]
}
set name [expr {$test_mode ? "test-m-streams-check" : "check-m-streams"}]
set usage "usage: tclsh tests/m_streams/run.tcl ?--netlist NETLIST? DERIVATIVE_DESIGN ECO1_DESIGN\n\
  or: tclsh tests/m_streams/run.tcl --test DERIVATIVE_DESIGN ECO1_DESIGN"
if {[llength $argv] != 2 || ($test_mode && $netlist ne "")} {
  puts $usage
  finish $name 0 "two design files are needed, and --test takes no netlist"
}
set work $verify_root/m_streams[expr {$test_mode ? "_test" : ""}]
set trace_module $repository/tests/m_streams/port_trace.sv
set timeout 900
require_file $name $trace_module

# Pipeline latency of the specification (section Pipeline): the first pair
# leaves 1034 clk_det cycles after its sample, and each gap adds one. Every
# run is held to it, and the workload run also serves the test.
set pipeline_cycles 1034
set latency_run workload

# Files, defines, bench and runs of a design file. The RTL patterns are
# taken from the repository root, as make takes them.
proc read_design {path} {
  global name repository
  require_file $name $path
  set channel [open $path r]
  if {[catch {json::json2dict [read $channel]} design]} {
    close $channel
    finish $name 0 "$path is not readable JSON: $design"
  }
  close $channel
  set files {}
  foreach pattern [dict get $design files] {
    set found [lsort [glob -nocomplain -directory $repository $pattern]]
    if {[llength $found] == 0} {
      finish $name 0 "no file matches $pattern of $path"
    }
    lappend files {*}$found
  }
  set defines {}
  if {[dict exists $design defines]} {
    set defines [dict get $design defines]
  }
  set period [dict get [lindex [dict get $design clocks] 0] period_ns]
  return [dict create files $files defines $defines period $period top [dict get $design bench top] \
    bench [dict get $design bench files] plusargs [dict get $design bench plusargs]]
}

lassign [lmap path $argv {file normalize $path}] derivative_file reference_file
set derivative [read_design $derivative_file]
set reference [read_design $reference_file]
puts "$name: derivative $derivative_file, defines '[dict get $derivative defines]'"
puts "$name: gimlet_vd_eco1 $reference_file, defines '[dict get $reference defines]'"

# Both levels must run the same bench, runs and clocks
foreach key {top bench plusargs period} {
  if {[dict get $derivative $key] ne [dict get $reference $key]} {
    finish $name 0 "the design files differ in the bench's $key: '[dict get $derivative $key]' and '[dict get $reference $key]'"
  }
}
if {[dict get $derivative top] ne "gimlet_vd_tb"} {
  finish $name 0 "the trace reads gimlet_vd_tb, not [dict get $derivative top]"
}
if {[dict get $derivative defines] eq [dict get $reference defines]} {
  finish $name 0 "both design files give the same defines, so the survivor maps are the same"
}
set bench [lmap path [dict get $derivative bench] {string cat $repository/ $path}]
foreach path $bench {
  require_file $name $path
}
set period [dict get $derivative period]

# Runs by name, with their plusargs
set runs {}
foreach entry [dict get $derivative plusargs] {
  if {![regexp {^\+test=(\w+)} $entry -> run]} {
    finish $name 0 "bench run '$entry' has no +test=NAME"
  }
  if {[dict exists $runs $run]} {
    finish $name 0 "two bench runs are named $run, and the traces are kept by run name"
  }
  dict set runs $run $entry
}
if {![dict exists $runs $latency_run]} {
  finish $name 0 "the design file has no $latency_run run"
}

# Check the netlist: the derivative's two survivor macros, and whether the
# scan chains are stitched. A stitched chain drives scan_out, which the RTL
# ties low, so scan_out is then traced but left out of the comparison.
set compare_scan 1
if {$netlist ne ""} {
  set netlist [file normalize $netlist]
  require_file $name $netlist
  set channel [open $netlist r]
  set text [read $channel]
  close $channel
  set survivors {}
  foreach {- master instance} [regexp -all -inline {(sky130_sram_\w+)\s+\\?(u_survivor_ram\d)} $text] {
    lappend survivors $instance:$master
  }
  set survivors [lsort $survivors]
  if {$survivors ne {u_survivor_ram0:sky130_sram_2kbyte_1rw1r_32x512_8 u_survivor_ram1:sky130_sram_2kbyte_1rw1r_32x512_8}} {
    finish $name 0 "$netlist does not hold exactly the derivative's survivor macros: [join $survivors {, }]"
  }
  if {[regexp {\.(?!DIODE\M)\w+\s*\(\s*scan_in\[} $text]} {
    set compare_scan 0
    puts "$name: the netlist's scan chains are stitched, so scan_out is traced but not compared"
  }
  unset text
  puts "$name: netlist $netlist with u_survivor_ram0 and u_survivor_ram1 on the 32 x 512 master"
}

# Clocks of the runs
# The RTL runs take the bench's clocks, as the design file's runs do. A
# netlist moves a reset or stream_ready a few unit delays after the edge, so
# at the bench's clocks a reset can fall on either side of a clk_sys edge and
# shift the link by a cycle. Netlist runs, and the RTL runs that they are
# compared with, therefore take the clocks of the IHP netlist comparison, at a
# fixed ratio and phase with the edges apart, as the specification asks of
# netlist comparisons (section Clocks, resets and modes).
set clock_plusargs [list +period_ns=$period]
if {$netlist ne ""} {
  if {[catch {exec tclsh $repository/scripts/check_ihp_compare.tcl --clocks --period $period} output]
      || ![regexp {clk_det ([0-9.]+) ns, clk_sys ([0-9.]+) ns from ([0-9.]+) ns} $output -> det_ns sys_ns phase_ns]} {
    puts $output
    finish $name 0 "no netlist comparison clocks for clk_det $period ns"
  }
  set clock_plusargs [list +period_ns=$det_ns +sys_period_ps=[expr {round($sys_ns * 1000)}] \
    +sys_phase_ps=[expr {round($phase_ns * 1000)}]]
}
puts "$name: clocks [join $clock_plusargs]"

file mkdir $work
set rtl_views [sky130_views $name $work/views_rtl ""]
set netlist_views [sky130_views $name $work/views_netlist #0.1]

# Simulate one run of one design with the trace. The defines go to the
# simulator through RTL_DEFINES, which is set here for each design, since
# make exports the level's own. Returns the run's outcome.
proc run_design {label files defines is_netlist run} {
  global name work timeout bench trace_module runs clock_plusargs rtl_views netlist_views env
  set folder $work/$label
  file mkdir $folder
  set log $folder/$run.log
  set trace $folder/$run.trace
  file delete -force $log $trace
  set env(RTL_DEFINES) $defines
  set views [expr {$is_netlist ? $netlist_views : $rtl_views}]
  set flags [expr {$is_netlist ? {-netlist} : {}}]
  set status [simulate $name $log -top gimlet_vd_tb -top port_trace -seed 1 -timeout $timeout {*}$flags {*}$views \
    {*}$files {*}$bench $trace_module {*}[dict get $runs $run] {*}$clock_plusargs +trace=$trace]
  set outcome [dict create label $label log $log trace $trace status $status bench none defines {}]
  if {![file isfile $log]} {
    return $outcome
  }
  set verdicts [log_lines $log {^BENCH (PASS|FAIL)$}]
  if {[llength $verdicts] == 1} {
    dict set outcome bench [lindex $verdicts 0 1]
  }

  # Defines that the simulator got, besides the cell views' own
  set command [lindex [split [exec head -n 1 $log] \n] 0]
  set given {}
  foreach word [split $command] {
    if {[regexp {^-D(\w+)} $word -> define] && $define ni {FUNCTIONAL UNIT_DELAY}} {
      lappend given $define
    }
  }
  dict set outcome defines [lsort -unique $given]
  return $outcome
}

# Lines of a trace, split into the clk_det and clk_sys streams
proc read_trace {path} {
  set det {}
  set sys {}
  if {[file isfile $path]} {
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
      switch -- [lindex $line 0] {
        det {lappend det $line}
        sys {lappend sys $line}
      }
    }
    close $channel
  }
  return [list $det $sys]
}

# First decision after the clk_det reset before it. The count runs from the
# cycle in which the sample_start that starts detection is on the inputs to
# the first cycle with decision_valid high. The reset synchronizer drops a
# start in the first two cycles with rst_det_n high, so the start is looked
# for from the third. The gaps are the cycles without sample_valid after the
# start up to the sample that the first decision waits for, two cycles before
# it. Returns the end of reset, the start, the decision and the gaps, or an
# empty list.
proc first_decision {det} {
  set reset_seen 0
  set high 0
  set release -1
  set start -1
  set valid {}
  foreach line $det {
    lassign $line - cycle - inputs - outputs
    lassign [split $inputs ""] reset_n sample_valid sample_start
    if {$reset_n ne "1"} {
      set reset_seen 1
      set high 0
      set release -1
      set start -1
      continue
    }
    if {!$reset_seen} {
      continue
    }
    incr high
    if {$release < 0} {
      set release $cycle
    }
    if {$start < 0} {
      if {$high >= 3 && $sample_valid eq "1" && $sample_start eq "1"} {
        set start $cycle
        set valid {}
      }
      continue
    }
    if {[string index $outputs 0] eq "1"} {
      set gaps 0
      foreach {- flag} [lrange $valid 0 end-2] {
        incr gaps [expr {$flag ne "1"}]
      }
      return [list $release $start $cycle $gaps]
    }
    lappend valid $cycle $sample_valid
  }
  return {}
}

# Compare one stream of two traces. Returns "" or the first difference.
proc compare_stream {stream first second} {
  global compare_scan
  if {$stream eq "det" && !$compare_scan} {
    set first [lmap line $first {regsub { scan \S+$} $line ""}]
    set second [lmap line $second {regsub { scan \S+$} $line ""}]
  }
  set count [llength $first]
  if {$count == 0} {
    return "no $stream lines"
  }
  if {$first eq $second} {
    return ""
  }
  for {set index 0} {$index < max($count, [llength $second])} {incr index} {
    if {[lindex $first $index] ne [lindex $second $index]} {
      break
    }
  }
  return "$count and [llength $second] $stream lines, first difference at line [expr {$index + 1}]:\
    '[lindex $first $index]' against '[lindex $second $index]'"
}

# Judge one run of the derivative against gimlet_vd_eco1's. Returns the
# reasons for a failure and the first-decision figures of both.
proc judge_run {run outcome_derivative outcome_reference defines_derivative defines_reference} {
  global name pipeline_cycles
  set reasons {}
  set figures {}
  set streams {}
  foreach outcome [list $outcome_derivative $outcome_reference] defines [list $defines_derivative $defines_reference] {
    set label [dict get $outcome label]
    if {[dict get $outcome status] != 0} {
      lappend reasons "$label $run: simulator exit code [dict get $outcome status], see [dict get $outcome log]"
    }
    if {[dict get $outcome bench] ne "PASS"} {
      lappend reasons "$label $run: bench verdict [dict get $outcome bench], see [dict get $outcome log]"
    }
    if {[dict get $outcome defines] ne [lsort -unique $defines]} {
      lappend reasons "$label $run: simulated with defines '[dict get $outcome defines]', the design file gives '$defines'"
    }
    lassign [read_trace [dict get $outcome trace]] det sys
    lappend streams [list $det $sys]
    set found [first_decision $det]
    if {[llength $found] == 0} {
      lappend reasons "$label $run: no first decision after a clk_det reset in [dict get $outcome trace]"
      lappend figures {}
      continue
    }
    lassign $found release start decision gaps
    puts [format "  %-22s first decision at cycle %d: %d cycles after the start at %d, %d gaps, %d after the end of reset at %d" \
      $label $decision [expr {$decision - $start}] $start $gaps [expr {$decision - $release}] $release]
    lappend figures $found
    if {$decision - $start - $gaps != $pipeline_cycles} {
      lappend reasons "$label $run: first decision [expr {$decision - $start}] cycles after its start with $gaps gaps,\
        not $pipeline_cycles"
    }
  }
  if {[llength [lindex $figures 0]] && [lindex $figures 0] ne [lindex $figures 1]} {
    lappend reasons "$run: first decision at different cycles"
  }
  foreach stream {det sys} index {0 1} {
    set difference [compare_stream $stream [lindex $streams 0 $index] [lindex $streams 1 $index]]
    if {$difference ne ""} {
      lappend reasons "$run: $difference"
    } else {
      puts "  $stream stream: [llength [lindex $streams 0 $index]] lines, identical"
    }
  }
  return [list $reasons [lindex $figures 0]]
}

cd $repository

if {!$test_mode} {
  set derivative_label [expr {$netlist ne "" ? "derivative_netlist" : "derivative_rtl"}]
  set derivative_files [expr {$netlist ne "" ? [list $netlist] : [dict get $derivative files]}]
  set reference_label [expr {$netlist ne "" ? "eco1_rtl_netlist_clocks" : "eco1_rtl"}]
  set failures {}
  set summary {}
  dict for {run entry} $runs {
    puts "$name: run $run"
    set outcome_derivative [run_design $derivative_label $derivative_files [dict get $derivative defines] \
      [expr {$netlist ne ""}] $run]
    set outcome_reference [run_design $reference_label [dict get $reference files] [dict get $reference defines] 0 $run]
    lassign [judge_run $run $outcome_derivative $outcome_reference [dict get $derivative defines] \
      [dict get $reference defines]] reasons figures
    foreach reason $reasons {
      puts "$name: MISS $reason"
    }
    lappend failures {*}$reasons
    lappend summary $run [expr {[llength $reasons] ? "FAIL" : "PASS"}] $figures
  }

  # Summary, one line a run
  puts [format "%s: %-26s %-6s %s" $name run verdict "first decision: cycle, after start (gaps), after end of reset"]
  foreach {run verdict figures} $summary {
    set text none
    if {[llength $figures]} {
      lassign $figures release start decision gaps
      set text "$decision, [expr {$decision - $start}] ($gaps), [expr {$decision - $release}]"
    }
    puts [format "%s: %-26s %-6s %s" $name $run $verdict $text]
  }
  if {[llength $failures] > 0} {
    finish $name 0 "[llength $failures] misses over [dict size $runs] runs"
  }
  finish $name 1 "[dict size $runs] runs with passing benches and identical decision, scan, link and bus streams\
    [expr {$netlist ne "" ? "on the netlist" : "on the RTL"}], every first decision $pipeline_cycles cycles and its gaps\
    after its sample on both"
}

# Test mode: the workload run on broken derivatives, each of which the
# comparison must reject for its own fault
set run $latency_run
puts "$name: run $run of gimlet_vd_eco1's RTL as the reference"
set outcome_reference [run_design eco1_rtl [dict get $reference files] [dict get $reference defines] 0 $run]

# Copy the derivative's RTL and break it. The copy keeps the files' places
# below the RTL folder, the one that holds gimlet_vd.sv.
proc broken_copy {label patch} {
  global name work repository derivative
  set top_file [lsearch -inline -glob [dict get $derivative files] */rtl/gimlet_vd.sv]
  if {$top_file eq ""} {
    finish $name 0 "no rtl/gimlet_vd.sv among the derivative's files"
  }
  set rtl_root [file dirname $top_file]
  set folder $work/$label/rtl_copy
  file delete -force $folder
  set files {}
  foreach path [dict get $derivative files] {
    if {![string match $rtl_root/* $path]} {
      finish $name 0 "$path lies outside $rtl_root"
    }
    set relative rtl/[string range $path [string length $rtl_root/] end]
    file mkdir [file dirname $folder/$relative]
    file copy $path $folder/$relative
    lappend files $folder/$relative
  }
  if {[catch {exec patch -p1 -F 0 -d $folder --input $repository/tests/m_streams/$patch} message]} {
    puts $message
    finish $name 0 "the deliberate fault $patch no longer applies to the derivative's RTL"
  }
  return $files
}

# Each case: label, files, defines the simulator gets, and a pattern that
# one reason must match
set cases [list \
  read_half_inverted [broken_copy read_half_inverted read_half_inverted.patch] [dict get $derivative defines] \
    {: \d+ and \d+ det lines, first difference} \
  decisions_late [broken_copy decisions_late decisions_late.patch] [dict get $derivative defines] \
    "first decision [expr {$pipeline_cycles + 1}] cycles after its start" \
  define_cleared [dict get $derivative files] {} \
    "simulated with defines '', the design file gives '[dict get $derivative defines]'"]
set caught 0
foreach {label files defines pattern} $cases {
  puts "$name: run $run on the derivative with the fault $label, deliberately"
  set outcome [run_design $label $files $defines 0 $run]
  lassign [judge_run $run $outcome $outcome_reference [dict get $derivative defines] \
    [dict get $reference defines]] reasons figures
  foreach reason $reasons {
    puts "  rejected: $reason"
  }
  if {[llength $reasons] == 0} {
    puts "$name: MISS the comparison passed $label"
  } elseif {[lsearch -regexp $reasons $pattern] < 0} {
    puts "$name: MISS $label was rejected, but not for its fault"
  } else {
    incr caught
  }
}
if {$caught != [llength $cases] / 4} {
  finish $name 0 "$caught of [expr {[llength $cases] / 4}] broken derivatives rejected for their fault"
}
finish $name 1 "all [expr {[llength $cases] / 4}] broken derivatives rejected for their fault, as they should"
