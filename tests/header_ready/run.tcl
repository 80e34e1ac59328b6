# Header proof of the stream receiver

source [file join [file dirname [info script]] .. .. scripts check_common.tcl]
set test [expr {[lindex $argv 0] eq "--test"}]
set name [expr {$test ? "test-header-ready-proof" : "prove-header-ready"}]
set tasks [expr {$test ? {header_short} : {header_func header_scan release_func release_scan reach}}]
set script $repository/tests/header_ready/header_ready.sby
set prefix build/verify/header_ready/run
require_file $name $script

# Run the tasks, four at a time
cd $repository
file mkdir [file dirname $prefix]
puts "$name: running [join $tasks {, }]"
set start [clock seconds]
if {[catch {exec sby -f -j 4 --prefix $prefix $script {*}$tasks >@stdout 2>@stderr} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS"} {
    finish $name 0 "sby did not run: $message"
  }
}
puts "$name: sby finished in [expr {[clock seconds] - $start}] s"

# Read each task's verdict
set verdicts {}
foreach task $tasks {
  set status_file ${prefix}_$task/status
  if {![file isfile $status_file]} {
    finish $name 0 "task $task left no status"
  }
  set channel [open $status_file r]
  set verdict [lindex [read $channel] 0]
  close $channel
  puts "  $task: $verdict"
  dict set verdicts $task $verdict
}

# Judge the verdicts
# The test holds each reset for one clock edge only, shorter than the
# interface allows, and the header property must then fail with a trace.
if {$test} {
  if {[dict get $verdicts header_short] ne "FAIL"} {
    finish $name 0 "the proof with one-edge resets did not fail"
  }
  set trace ${prefix}_header_short/engine_0/trace.vcd
  require_file $name $trace
  finish $name 1 "the proof with one-edge resets fails as it should, see $trace"
}
dict for {task verdict} $verdicts {
  if {$verdict ne "PASS"} {
    finish $name 0 "task $task ended in $verdict"
  }
}
finish $name 1 "every task passed"
