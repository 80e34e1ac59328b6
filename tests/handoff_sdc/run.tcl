# Hand-off constraints check on constraints that source the sign-off procedures

# The hand-off folder that this test writes holds a plain copy of the
# functional constraints, which is wrong on purpose: the check must refuse
# it before timing, and the test fails if the check passes or times it.
lassign $argv source_sdc work_dir
if {$source_sdc eq "" || $work_dir eq ""} {
  error "usage: tclsh run.tcl FUNC_SDC WORK_DIR"
}
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]

# Copy the constraints into an empty hand-off folder
file delete -force $work_dir
file mkdir $work_dir
file copy $source_sdc [file join $work_dir func.sdc]
puts "test: copied [file tail $source_sdc] into $work_dir as the hand-off func.sdc"

# Run the hand-off session of the check as make does
set env(HANDOFF_DIR) [file normalize $work_dir]
set env(CHECK_DIR) [file normalize $work_dir]
set env(CHECK_MODE) func
set env(CHECK_CORNER) ss_100C_1v60
set env(CHECK_VIEW) handoff
set status [catch {exec sta -no_init -exit $flow_dir/check_handoff_sdc.tcl 2>@1} output]
set log [open [file join $work_dir check.log] w]
puts $log $output
close $log

# Expect the refusal of both lines, and no timing
set lines [split $output \n]
set expected {
  {check_handoff_sdc: func.sdc line * runs source: source /opt/signoff/sdc.tcl}
  {check_handoff_sdc: func.sdc line * names the absolute path /opt/signoff/sdc.tcl}
  {check_handoff_sdc: FAIL func.sdc depends on the build machine in 2 lines}
}
set missed 0
foreach pattern $expected {
  if {[lsearch -glob $lines $pattern] < 0} {
    puts "test: FAIL the check did not report: $pattern"
    incr missed
  } else {
    puts "test: ok   the check reported: $pattern"
  }
}
if {[lsearch -glob $lines "check_handoff_sdc: handoff func * read *"] >= 0} {
  puts "test: FAIL the check read the design before it refused the constraints"
  incr missed
}
if {$status == 0} {
  puts "test: FAIL the check passed constraints that source the sign-off procedures"
  incr missed
}
if {$missed > 0} {
  exit 1
}
puts "test: the check refused the constraints as it should"
