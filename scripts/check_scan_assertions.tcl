# Assertions through the scan procedures

source [file join [file dirname [info script]] check_common.tcl]
set name check-scan-assertions
set bench $repository/tests/scan_assertions/scan_assertions_tb.sv
set fault $repository/tests/scan_assertions/no_test_mode_terms.patch

# Functional faults of the delay-line and capture edge tests, whose
# assertions must fire as often after test mode as before it. The define that
# make exports for the memory derivative selects its own capture patch.
set functional_faults [list $repository/tests/delay_age/write_k6.patch $repository/tests/sram_gate/capture_late.patch]
if {[info exists env(RTL_DEFINES)] && "SURVIVOR_TWO_MACROS" in $env(RTL_DEFINES)} {
  lset functional_faults 1 $repository/tests/sram_gate/capture_late_two_macros.patch
}
set functional_expected {
  {read_age *.u_sample_delay}
  {edge_rule *.u_traceback.g_capture?0?.u_capture_edges}
}
set case_folder $repository/tests/cases/pages
set work $verify_root/scan_assertions
set lines 1700
set timeout 900
set phases {functional_before load_unload capture_det capture_sys capture_reset functional_mode functional_after}

# Assertions that the broken copy must fail, by name and instance. Those
# of the named assertions at other instances may fail too, any other not.
set expected {
  {edge_rule *.u_traceback.g_capture?*?.u_capture_edges}
  {edge_rule *.u_sample_delay.g_capture?*?.u_capture_edges}
  {write_order *.u_sample_delay}
  {read_age *.u_sample_delay}
}

# Read the arguments
set usage "usage: tclsh scripts/check_scan_assertions.tcl ?--test? ?--period NS? RTL_FILE.."
set period 13.157
set test_mode 0
while {[string match --* [lindex $argv 0]]} {
  switch -- [lindex $argv 0] {
    --period {
      set period [lindex $argv 1]
      set argv [lrange $argv 2 end]
    }
    --test {
      set test_mode 1
      set argv [lrange $argv 1 end]
    }
    default {
      puts $usage
      finish $name 0 "unknown option [lindex $argv 0]"
    }
  }
}
if {[llength $argv] == 0} {
  puts $usage
  finish $name 0 "no RTL files given"
}
set rtl_files {}
foreach path $argv {
  require_file $name $path
  lappend rtl_files [file normalize $path]
}
require_file $name $bench
require_file $name $case_folder/det.mem
require_file $name $case_folder/words.mem

# Name and instance of a failed assertion. A concurrent assertion is named
# by the property on its line and reported in the scope of its module, an
# immediate one by its label, which ends its scope.
proc assertion_place {path line_number scope} {
  set text ""
  if {[file isfile $path]} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
  }
  set source_line [lindex [split $text \n] [expr {$line_number - 1}]]
  if {[regexp {assert\s+property\s*\(\s*(\w+)\s*\)} $source_line -> property]} {
    return "$property $scope"
  }
  if {[regexp {^(.*)\.(\w+)$} $scope -> instance label] && [regexp "\\m$label\\s*:\\s*assert" $text]} {
    return "$label $instance"
  }
  return "[file tail $path]:$line_number $scope"
}

# Assertion failures of a run, with the bench phases in which they fell.
# Returns a dictionary from "assertion instance" to a list of the count,
# the first failure's time in ns, phase and message, and the count by
# procedure. The simulator gives times in the bench's precision of 100 fs.
proc assertion_failures {log table} {
  set starts {}
  foreach line [log_lines $log {^PHASE }] {
    if {[regexp {^PHASE (\S+( [0-9]+)?) at ([0-9.]+) ns} $line -> phase - start]} {
      lappend starts [list $start $phase]
    }
  }
  set failures {}
  set channel [open $table r]
  foreach row [split [read $channel] \n] {
    if {$row eq ""} {
      continue
    }
    lassign [split $row \t] path line_number time scope message
    set phase start
    if {[string is integer -strict $time]} {
      set time [format %.3f [expr {$time * 1e-4}]]
      foreach start $starts {
        if {[lindex $start 0] <= $time} {
          set phase [lindex $start 1]
        }
      }
    } else {
      set time unknown
    }
    set key [assertion_place $path $line_number $scope]
    set procedure [lindex $phase 0]
    if {![dict exists $failures $key]} {
      dict set failures $key [list 0 $time $phase $message {}]
    }
    lassign [dict get $failures $key] count first first_phase first_message procedures
    dict incr procedures $procedure
    dict set failures $key [list [incr count] $first $first_phase $first_message $procedures]
  }
  close $channel
  return $failures
}

# Simulate the scan bench on a set of RTL files and judge its log.
# Returns the verdict, its reason and the failures found.
proc run_bench {files log} {
  global name bench work timeout case_folder lines period phases
  set views [sky130_views $name $work/views ""]
  puts "$name: simulating $lines clk_det cycles of traffic, the scan procedures, a functional reset and $lines cycles again"
  set table [file rootname $log].failures
  file delete $table
  set status [simulate $name $log -failures $table -top scan_assertions_tb -timeout $timeout {*}$views {*}$files $bench \
    +case=$case_folder +lines=$lines +period_ns=$period]
  if {![file isfile $table]} {
    return [list 0 "no list of failed assertions from the simulator" {}]
  }
  foreach line [log_lines $log {^(PHASE functional|  \d+ clk_det|  test mode:|errors:|BENCH)}] {
    puts "  $line"
  }
  set procedures {}
  foreach line [log_lines $log {^PHASE (load_unload|capture)}] {
    dict incr procedures [lindex $line 1]
  }
  set counts {}
  dict for {procedure count} $procedures {
    lappend counts "$count $procedure"
  }
  puts "  procedures: [join $counts {, }]"
  set failures [assertion_failures $log $table]
  set total 0
  dict for {key failure} $failures {
    lassign $failure count first first_phase message procedures
    incr total $count
    set counts {}
    dict for {procedure number} $procedures {
      lappend counts "$number in $procedure"
    }
    puts "$name: $key failed $count times ([join $counts {, }]), first at $first ns in $first_phase: $message"
  }
  if {$status >= 124} {
    return [list 0 "no result within $timeout s" $failures]
  }
  if {$total > 0} {
    return [list 0 "$total assertion failures at [dict size $failures] places, see $log" $failures]
  }
  if {$status != 0} {
    return [list 0 "simulator exit code $status" $failures]
  }
  foreach phase $phases {
    if {[llength [log_lines $log "^PHASE $phase "]] == 0} {
      return [list 0 "the bench never reached $phase, see $log" $failures]
    }
  }
  if {[llength [log_lines $log {^BENCH DONE$}]] != 1} {
    return [list 0 "no verdict in $log" $failures]
  }
  return [list 1 "" $failures]
}

file mkdir $work
if {!$test_mode} {
  puts "$name: [llength $rtl_files] RTL files, clk_det at $period ns"
  lassign [run_bench $rtl_files $work/scan.log] passed reason
  finish $name $passed $reason
}

# Test mode: copy the RTL, take the test-mode terms out with the deliberate
# patch and expect the expected assertions to fail, and no others
set test_name "$name test"
require_file $test_name $fault
set copy $work/broken
file delete -force $copy
set broken_files [copy_rtl $test_name $rtl_files $copy]
if {[catch {exec patch -p1 -F 0 -d $copy --input $fault} message]} {
  puts $message
  finish $test_name 0 "the deliberate fault no longer applies to the RTL"
}
puts "$test_name: RTL copied to $copy with the test-mode terms of edge_rule, write_order and read_age taken out"
lassign [run_bench $broken_files $work/broken.log] passed reason failures
if {$passed} {
  finish $test_name 0 "the check passed the broken RTL"
}
set places [dict keys $failures]
foreach pattern $expected {
  if {[lsearch -glob $places $pattern] < 0} {
    finish $test_name 0 "no failure of $pattern: $reason"
  }
}
set names [lsort -unique [lmap pattern $expected {lindex $pattern 0}]]
foreach place $places {
  if {[lindex $place 0] ni $names} {
    finish $test_name 0 "a failure outside the deliberate fault: $place"
  }
}
puts "$test_name: the check rejected the RTL without test-mode terms at [llength $places] places"

# Copy the RTL again with the functional faults, and expect their assertions
# to fail in the traffic after test mode exactly as often as before it, and
# no assertion to fail in test mode
set copy $work/functional
file delete -force $copy
set faulty_files [copy_rtl $test_name $rtl_files $copy]
foreach patch $functional_faults {
  require_file $test_name $patch
  if {[catch {exec patch -p1 -F 0 -d $copy --input $patch} message]} {
    puts $message
    finish $test_name 0 "the deliberate fault [file tail $patch] no longer applies to the RTL"
  }
}
puts "$test_name: RTL copied to $copy with [join [lmap patch $functional_faults {file tail $patch}] { and }]"
lassign [run_bench $faulty_files $work/functional.log] passed reason failures
if {$passed} {
  finish $test_name 0 "the check passed the RTL with functional faults"
}
foreach pattern $functional_expected {
  set place [lsearch -inline -glob [dict keys $failures] $pattern]
  if {$place eq ""} {
    finish $test_name 0 "no failure of $pattern: $reason"
  }
  set procedures [lindex [dict get $failures $place] 4]
  set before [expr {[dict exists $procedures functional_before] ? [dict get $procedures functional_before] : 0}]
  set after [expr {[dict exists $procedures functional_after] ? [dict get $procedures functional_after] : 0}]
  if {$before == 0 || $after != $before} {
    finish $test_name 0 "$place failed $before times before test mode and $after times after it"
  }
}
dict for {place failure} $failures {
  foreach procedure [dict keys [lindex $failure 4]] {
    if {$procedure ni {functional_before functional_after}} {
      finish $test_name 0 "$place failed in $procedure"
    }
  }
}
finish $test_name 1 "the check rejected both broken copies, and the functional faults fire as often after test mode as before it"
