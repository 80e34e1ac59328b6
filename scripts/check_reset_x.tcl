# Reset from an unknown state

source [file join [file dirname [info script]] check_common.tcl]
set name check-reset-x
set bench $repository/tests/reset_x/reset_x_tb.sv
set fault $repository/tests/reset_x/no_accumulator_reset.patch
set work $verify_root/reset_x
set timeout 900

# Read the arguments
set test_mode 0
if {[lindex $argv 0] eq "--test"} {
  set test_mode 1
  set argv [lrange $argv 1 end]
}
if {[llength $argv] == 0} {
  puts "usage: tclsh scripts/check_reset_x.tcl ?--test? RTL_FILE.."
  finish $name 0 "no RTL files given"
}
set rtl_files {}
foreach path $argv {
  require_file $name $path
  lappend rtl_files [file normalize $path]
}
require_file $name $bench

# Registers that an always_ff block gives an asynchronous reset
proc reset_registers {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set registers {}
  set start 0
  while {[regexp -indices -start $start {always_ff @\(posedge \w+ or negedge (\w+)\) begin} $text block reset]} {
    set start [expr {[lindex $block 1] + 1}]
    set reset [string range $text {*}$reset]
    set first [string first "if (!$reset) begin" $text $start]
    set last [string length $text]
    foreach marker {"end else" "always_ff"} {
      set found [string first $marker $text $start]
      if {$found >= 0 && $found < $last} {
        set last $found
      }
    }
    if {$first < 0 || $last < $first} {
      continue
    }
    foreach line [split [string range $text $first $last] \n] {
      if {[regexp {^\s*(\w+)(\[[^\]]*\])*\s*<=} $line -> register]} {
        lappend registers $register
      }
    }
  }
  return [lsort -unique $registers]
}

# Find every register with a reset in the units of the top among the bench's
# probes, so that a register added to the RTL is not left out unnoticed. A
# register that drives an output port of the same name counts as probed at
# the port.
proc check_probes {files} {
  global name bench
  set channel [open $bench r]
  set probes [read $channel]
  close $channel
  set top [lsearch -inline -glob $files */gimlet_vd.sv]
  if {$top eq ""} {
    return [list 0 "no gimlet_vd.sv among the RTL files"]
  }
  set channel [open $top r]
  set lines [split [read $channel] \n]
  close $channel
  set module ""
  set missing {}
  set counted 0
  foreach line $lines {
    if {[regexp {^\s*(\w+) #\($} $line -> module]} {
      continue
    }
    if {[regexp {^\s*(\w+) (u_\w+) \($} $line -> module instance] || [regexp {^\s*\) (u_\w+) \($} $line -> instance]} {
      set source [lsearch -inline -glob $files */$module.sv]
      if {$source eq ""} {
        return [list 0 "no source for module $module of $instance"]
      }
      foreach register [reset_registers $source] {
        incr counted
        if {![regexp "PROBE\\((dut\\.$instance\\.(\\S+\\.)?)?$register\\)" $probes]} {
          lappend missing $instance.$register
        }
      }
    }
  }
  if {$counted == 0} {
    return [list 0 "no registers with a reset found in the units"]
  }
  if {[llength $missing] > 0} {
    return [list 0 "registers with a reset that the bench does not probe: [join $missing {, }]"]
  }
  puts "$name: all $counted registers with a reset in the units are probed"
  return [list 1 ""]
}

# Simulate the reset bench on a set of RTL files and judge its log
proc run_bench {files log} {
  global name bench work timeout
  set views [sky130_views $name $work/views ""]
  puts "$name: simulating both resets at their minimum length from an unknown state"
  set status [simulate $name $log -top reset_x_tb -timeout $timeout {*}$views {*}$files $bench]
  foreach line [log_lines $log {^(ERROR|checks:|traffic:|  \S+ unknown|BENCH)}] {
    puts "  $line"
  }
  if {$status != 0} {
    return [list 0 "simulator exit code $status"]
  }
  if {[llength [log_lines $log {^BENCH PASS$}]] == 1} {
    return [list 1 ""]
  }
  if {[llength [log_lines $log {^BENCH FAIL$}]] == 1} {
    return [list 0 "unknown values after reset, see $log"]
  }
  return [list 0 "no verdict in $log"]
}

file mkdir $work
if {!$test_mode} {
  puts "$name: [llength $rtl_files] RTL files"
  lassign [check_probes $rtl_files] passed reason
  if {!$passed} {
    finish $name 0 $reason
  }
  lassign [run_bench $rtl_files $work/reset_x.log] passed reason
  finish $name $passed $reason
}

# Test mode: copy the RTL, take one reset out with the deliberate patch and
# expect the check to reject the copy
set test_name "$name test"
set copy $work/broken
file delete -force $copy
set broken_files [copy_rtl $test_name $rtl_files $copy]
if {[catch {exec patch -p1 -d $copy --input $fault} message]} {
  puts $message
  finish $test_name 0 "the deliberate fault no longer applies to the RTL"
}
puts "$test_name: RTL copied to $copy with the reset of accumulator_a taken out"
set log $work/broken.log
lassign [run_bench $broken_files $log] passed reason
if {$passed} {
  finish $test_name 0 "the check passed the broken RTL"
}
if {[llength [log_lines $log {u_target_adapt\.accumulator_a is unknown}]] == 0} {
  finish $test_name 0 "the check failed for another reason: $reason"
}
finish $test_name 1 "the check rejected the broken RTL as it should"
