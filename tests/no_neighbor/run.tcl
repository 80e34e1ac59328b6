# No-neighbor flag against the neighbor term of its step
#
# Without --test: the probe in probe.sv runs with the bench on the RTL over
# every bench run of the design file. Each run must end in BENCH PASS and PROBE
# PASS: every pair's decision_no_neighbor equals "no neighbor term in s_N" of
# its own step, and after each link drop seen while the segment has its
# neighbor, the first step without neighbor data is the first step in the
# drop cycle or after it. The drop lines are written to trace.txt.
#
# With --test: the flowing-drop cases alone (run flowing_drops of the
# generator, which reset_sys also holds) run on the intact RTL, which must
# pass, and on two copies that are wrong on purpose, whose flag rises one
# pair late (late_flag.patch) or one pair early (early_flag.patch). On each
# copy the bench must fail on decision_no_neighbor and the probe must fail.
#
# --period gives the clk_det period in ns of the runs, 13.157 by default.
# --design gives the design file whose bench and runs are used, design.json
# by default; an ECO level passes its patched copy.
package require json

source [file join [file dirname [info script]] .. .. scripts check_common.tcl]

# Read the options
set test_mode 0
set period 13.157
set design_file $repository/design.json
while {[string match --* [lindex $argv 0]]} {
  switch -- [lindex $argv 0] {
    --test {set test_mode 1}
    --design {
      set design_file [file normalize [lindex $argv 1]]
      set argv [lrange $argv 1 end]
    }
    --period {
      set period [lindex $argv 1]
      set argv [lrange $argv 1 end]
    }
    default {break}
  }
  set argv [lrange $argv 1 end]
}
set name [expr {$test_mode ? "test-no-neighbor-check" : "check-no-neighbor"}]
if {![string is double -strict $period] || $period < 4.0 || $period > 100.0} {
  finish $name 0 "the clk_det period '$period' is not a number of ns from 4 to 100"
}
set name "$name at clk_det $period ns"
puts "$name: runs with +period_ns=$period"

# Keep each period's logs and trace apart
set work $verify_root/no_neighbor/clk_det_$period
set probe $repository/tests/no_neighbor/probe.sv
set timeout 900

if {[llength $argv] == 0} {
  puts "usage: tclsh tests/no_neighbor/run.tcl ?--test? ?--period NS? ?--design FILE? RTL_FILE.."
  finish $name 0 "no RTL files given"
}

# Read the bench and its runs from the design file. The probe instantiates
# the bench by name, so the design file must name gimlet_vd_tb.
require_file $name $design_file
puts "$name: bench runs of $design_file"
set channel [open $design_file r]
if {[catch {json::json2dict [read $channel]} design]} {
  close $channel
  finish $name 0 "$design_file is not readable JSON: $design"
}
close $channel
if {[catch {dict get $design bench top} bench_top] || $bench_top ne "gimlet_vd_tb"} {
  finish $name 0 "the bench of $design_file is not gimlet_vd_tb"
}
set bench [lmap path [dict get $design bench files] {string cat $repository/ $path}]
set runs [dict get $design bench plusargs]
if {[llength $runs] == 0} {
  finish $name 0 "no bench runs in $design_file"
}

set rtl_files [lmap path $argv {file normalize $path}]
foreach path [concat $rtl_files [list $probe] $bench] {
  require_file $name $path
}
file mkdir $work
set views [sky130_views $name $work/views ""]

# The runs start in folders of their own, so the simulator command's file
# arguments are made absolute
if {[info exists env(SIMULATE)]} {
  set env(SIMULATE) [lmap word $env(SIMULATE) {expr {[file isfile $word] ? [file normalize $word] : $word}}]
}

# Run the bench and the probe on one set of files in a folder whose
# tests/cases is the given case folder. Returns exit code, bench verdict,
# probe verdict, the bench's no_neighbor error count and the probe's lines.
proc run_probe {label files cases run plusargs} {
  global name work views probe bench timeout period
  set folder $work/$label
  file delete -force $folder
  file mkdir $folder/tests
  file link -symbolic $folder/tests/cases $cases
  set log $work/$label.log
  set here [pwd]
  cd $folder
  set status [simulate $name $log -top no_neighbor_probe -timeout $timeout {*}$views {*}$files {*}$bench $probe \
    +test=$run +period_ns=$period {*}$plusargs]
  cd $here
  if {![file isfile $log]} {
    return [list 2 "" "" 0 {} $log]
  }
  set bench_verdict [lindex [log_lines $log {^BENCH (PASS|FAIL)$}] end]
  set probe_verdict [lindex [log_lines $log {^PROBE (PASS|FAIL)}] end]
  set flag_errors 0
  foreach line [log_lines $log {^ERROR at .* no_neighbor [01] .*expected start [01] no_neighbor [01]}] {
    if {[regexp {no_neighbor ([01]) .*expected start [01] no_neighbor ([01])} $line -> seen expected] && $seen ne $expected} {
      incr flag_errors
    }
  }
  set drops [log_lines $log {^PROBE DROP }]
  puts "  $label: exit code $status, '$bench_verdict', '$probe_verdict', [llength $drops] drops traced"
  return [list $status $bench_verdict $probe_verdict $flag_errors $drops $log]
}

# Copy the RTL into a folder and apply a patch
proc broken_copy {label patch} {
  global name work rtl_files repository
  set copy $work/rtl_$label
  file delete -force $copy
  foreach path $rtl_files {
    set relative [string range $path [string length $repository/] end]
    if {![string match rtl/* $relative]} {
      finish $name 0 "$path lies outside rtl/"
    }
    file mkdir [file dirname $copy/$relative]
    file copy $path $copy/$relative
  }
  if {[catch {exec patch -p1 -d $copy --input $patch} message]} {
    puts $message
    finish $name 0 "the deliberate fault [file tail $patch] no longer applies to the RTL"
  }
  return [lmap path $rtl_files {string cat $copy/ [string range $path [string length $repository/] end]}]
}

if {!$test_mode} {
  # Every bench run of the design file, on the intact RTL
  set trace [open $work/trace.txt w]
  set failed {}
  foreach entry $runs {
    set words [split $entry " "]
    if {![string match +test=* [lindex $words 0]]} {
      finish $name 0 "bench run '$entry' in $design_file has no +test=NAME"
    }
    set run [string range [lindex $words 0] 6 end]
    set label run_[string map {" " _} $run][expr {[llength $words] > 1 ? "_directed" : ""}]
    lassign [run_probe $label $rtl_files $repository/tests/cases $run [lrange $words 1 end]] \
      status bench_verdict probe_verdict flag_errors drops log
    foreach line $drops {
      puts $trace "$run: [string range $line 11 end]"
    }
    if {$status != 0 || $bench_verdict ne "BENCH PASS" || $probe_verdict ne "PROBE PASS"} {
      lappend failed $run
    }
  }
  close $trace
  if {[llength $failed] > 0} {
    finish $name 0 "runs [join $failed {, }] failed, see the logs in $work"
  }
  finish $name 1 "[llength $runs] runs: every pair's flag equals its step's neighbor term, drops in $work/trace.txt"
}

# The flowing-drop cases alone
set cases $work/cases
file delete -force $cases
puts "$name: generating run flowing_drops"
if {[catch {exec python3 $repository/model/generate_cases.py --period $period --out $cases flowing_drops 2>@stderr} message]} {
  puts $message
  finish $name 0 "the generator failed"
}
puts $message

lassign [run_probe intact $rtl_files $cases flowing_drops {}] status bench_verdict probe_verdict flag_errors drops log
if {$status != 0 || $bench_verdict ne "BENCH PASS" || $probe_verdict ne "PROBE PASS" || [llength $drops] == 0} {
  finish $name 0 "the intact RTL does not pass the flowing-drop cases, see $log"
}
foreach label {late_flag early_flag} {
  set patch $repository/tests/no_neighbor/$label.patch
  require_file $name $patch
  set files [broken_copy $label $patch]
  lassign [run_probe $label $files $cases flowing_drops {}] status bench_verdict probe_verdict flag_errors drops log
  if {$status >= 124} {
    finish $name 0 "the $label run did not finish"
  }
  if {$bench_verdict ne "BENCH FAIL"} {
    finish $name 0 "the bench did not fail on the $label copy ('$bench_verdict'), see $log"
  }
  if {$flag_errors == 0} {
    finish $name 0 "the bench failed on the $label copy, but on no decision_no_neighbor, see $log"
  }
  if {$probe_verdict eq "PROBE PASS" || $probe_verdict eq ""} {
    finish $name 0 "the probe did not fail on the $label copy ('$probe_verdict'), see $log"
  }
  set total [lindex [log_lines $log {^errors: [0-9]+$}] end]
  puts "$name: $label copy: $total in the bench, $flag_errors of its printed errors on decision_no_neighbor; $probe_verdict"
}
finish $name 1 "the flowing-drop cases fail on a flag one pair late and one pair early, as they should"
