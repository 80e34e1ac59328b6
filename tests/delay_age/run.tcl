# Delay-line age assertion on a broken write stage

# The RTL copy that this test builds is wrong on purpose: the age assertion
# in sample_delay must fire on it, and the test fails if the bench passes or
# stops for another reason.
source [file join [file dirname [info script]] .. .. scripts check_common.tcl]
set name test-delay-age-check
set fault $repository/tests/delay_age/write_k6.patch
set work $verify_root/delay_age
set run reset_renumber
set timeout 600

if {[llength $argv] == 0} {
  puts "usage: tclsh tests/delay_age/run.tcl RTL_FILE.."
  finish $name 0 "no RTL files given"
}
set rtl_files [lmap path $argv {file normalize $path}]
foreach path $rtl_files {
  require_file $name $path
}
require_file $name $fault
set bench $repository/tb/gimlet_vd_tb.sv
require_file $name $bench

# Copy the RTL and break the write stage
set copy $work/broken
file delete -force $copy
set broken_files [copy_rtl $name $rtl_files $copy]
if {[catch {exec patch -p1 -d $copy --input $fault} message]} {
  puts $message
  finish $name 0 "the deliberate fault no longer applies to the RTL"
}
puts "$name: RTL copied to $copy with the delay-line write in step k + 6"

# Find the line of the read_age assertion in the copy
set source $copy/rtl/sample_delay.sv
set channel [open $source r]
set lines [split [read $channel] \n]
close $channel
set assert_line [expr {[lsearch -regexp $lines {^\s*assert property \(read_age\);}] + 1}]
if {$assert_line == 0} {
  finish $name 0 "no read_age assertion in $source"
}

# Run the bench on the intact and on the broken RTL
set views [sky130_views $name $work/views ""]
set results {}
foreach {label files} [list intact $rtl_files broken $broken_files] {
  set log $work/$label.log
  puts "$name: bench run $run on the $label RTL"
  set status [simulate $name $log -top gimlet_vd_tb -timeout $timeout {*}$views {*}$files $bench \
    +test=$run +period_ns=13.157]
  set age_failures [log_lines $log "sample_delay\\.sv:$assert_line:"]
  set verdict [lindex [log_lines $log {^BENCH (PASS|FAIL)$}] end]
  puts "  exit code $status, read_age reported [llength $age_failures] times, verdict '$verdict'"
  dict set results $label [list $status [llength $age_failures] $verdict]
}

# Judge both runs
lassign [dict get $results intact] status age_failures verdict
if {$status != 0 || $age_failures > 0 || $verdict ne "BENCH PASS"} {
  finish $name 0 "the intact RTL does not pass run $run, see $work/intact.log"
}
lassign [dict get $results broken] status age_failures verdict
if {$status >= 124} {
  finish $name 0 "the broken run did not finish"
}
if {$status == 0} {
  finish $name 0 "the bench passed the broken RTL"
}
if {$age_failures == 0} {
  finish $name 0 "the broken RTL failed, but read_age did not fire, see $work/broken.log"
}
finish $name 1 "read_age fired $age_failures times on the broken RTL, as it should"
