# Survivor map proof of the memory derivative

source [file join [file dirname [info script]] .. .. scripts check_common.tcl]
package require json
set test [expr {[lindex $argv 0] eq "--test"}]
set name [expr {$test ? "test-survivor-map-proof" : "prove-survivor-map"}]
set tasks [expr {$test ? {half_bit} : {map map_pdr gaps}}]
set script $repository/tests/survivor_map/survivor_map.sby
set fault $repository/tests/survivor_map/half_bit.patch
set gaps_patch $repository/tests/survivor_map/write_in_gaps.patch
set folder build/verify/survivor_map
set prefix $folder/run
require_file $name $script
require_file $name $fault
cd $repository

# Check that the proof reads the derivative as its design file builds it
# The proof reads the ECO 1 copy with SURVIVOR_TWO_MACROS and the released
# RTL without a define, so any other define or source list must fail here.
foreach {design files defines} {
    designs/gimlet_vd_m.json {build/eco1/src/rtl/*.sv build/eco1/src/rtl/kit/sky130/*.sv} SURVIVOR_TWO_MACROS
    design.json {rtl/*.sv rtl/kit/sky130/*.sv} {}} {
  require_file $name $design
  set channel [open $design r]
  set settings [json::json2dict [read $channel]]
  close $channel
  set given_defines [expr {[dict exists $settings defines] ? [dict get $settings defines] : {}}]
  if {[dict get $settings files] ne $files || $given_defines ne $defines} {
    finish $name 0 "$design lists [dict get $settings files] with defines {$given_defines}, the proof reads $files with {$defines}"
  }
}
require_file $name build/eco1/src/rtl/gimlet_vd.sv
require_file $name build/eco1/src/rtl/traceback.sv
puts "$name: derivative from build/eco1/src, released map from rtl"

# Break a copy of the derivative for the test
if {$test} {
  set copy $folder/half_bit
  file delete -force $copy
  file mkdir $copy
  file copy build/eco1/src/rtl $copy/rtl
  if {[catch {exec patch -p1 --no-backup-if-mismatch -d $copy --input $fault} message]} {
    puts $message
    finish $name 0 "the deliberate fault no longer applies to the derivative's gimlet_vd.sv"
  }
  puts "$name: derivative copied to $copy with the half bit of u_survivor_ram0's read address inverted"
}

# Copy the derivative with its survivor writes enabled in gaps too
# Mutant 104 of the derivative's draw takes step out of the write enable, and
# no bench run sees it. The same properties, proved on this copy with a
# watched-word invariant that allows for the early write, show that every
# survivor word read is still the released one, so the mutant changes no
# output.
if {!$test} {
  require_file $name $gaps_patch
  set copy $folder/gaps
  file delete -force $copy
  file mkdir $copy
  file copy build/eco1/src/rtl $copy/rtl
  if {[catch {exec patch -p1 --no-backup-if-mismatch -d $copy --input $gaps_patch} message]} {
    puts $message
    finish $name 0 "the write-in-gaps copy no longer applies to the derivative's traceback.sv"
  }
  puts "$name: derivative copied to $copy with its survivor writes enabled in gaps too"
}

# Run the tasks, four at a time
file mkdir $folder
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
# The broken copy reads the bank being written in the merge of block 1,
# about 259 cycles after reset, and the merge words must then differ.
if {$test} {
  if {[dict get $verdicts half_bit] ne "FAIL"} {
    finish $name 0 "the search on the copy with the inverted half bit did not fail"
  }
  set trace ${prefix}_half_bit/engine_0/trace.vcd
  require_file $name $trace
  set failed [log_lines ${prefix}_half_bit/logfile.txt {failed assertion check\.}]
  if {![regexp {failed assertion check\.(\S+) at (\S+) step (\d+)} [lindex $failed 0] -> property location cycle]} {
    finish $name 0 "the search failed but names no assertion, see ${prefix}_half_bit/logfile.txt"
  }
  puts "  failed: $property ($location) in cycle $cycle"
  if {$property ne "merge_word_equal"} {
    finish $name 0 "the copy failed $property first, where the merge word was expected to differ"
  }
  finish $name 1 "the copy with the inverted half bit fails merge_word_equal, as it should, see $trace"
}
dict for {task verdict} $verdicts {
  if {$verdict ne "PASS"} {
    finish $name 0 "task $task ended in $verdict"
  }
}
finish $name 1 "the map is proved unbounded by k-induction and by PDR, and by k-induction with writes in gaps"
