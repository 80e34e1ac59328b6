# Spare check on broken layouts

# Run in openroad. The copies that this test writes are wrong on purpose:
# the spare check must pass the layout itself and reject each copy.
source [file join [file dirname [info script]] .. .. flow config.tcl]

foreach variable {CHECK_DEF SPARE_RECORD SPARE_TEST_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "test: give CHECK_DEF, SPARE_RECORD and SPARE_TEST_DIR"
  }
}
set source_def [file normalize $::env(CHECK_DEF)]
set record_file [file normalize $::env(SPARE_RECORD)]
set work_dir [file normalize $::env(SPARE_TEST_DIR)]
set check_script $FLOW_ROOT/scripts/check_spares.tcl
file mkdir $work_dir
set missed 0

# Run the spare check on a DEF, keep its log in the work folder and hold
# its report to the expected lines
proc expect_check {def_file should_pass expected} {
  global check_script record_file work_dir missed
  set ::env(CHECK_DEF) $def_file
  set ::env(SPARE_RECORD) $record_file
  set ::env(SPARE_USED) ""
  set status [catch {exec openroad -no_init -exit $check_script 2>@1} output]
  set log [open $work_dir/[file rootname [file tail $def_file]].log w]
  puts $log $output
  close $log
  set report [lsearch -all -inline -glob [split $output \n] "spares: *"]
  foreach pattern $expected {
    if {[lsearch -glob $report "spares: $pattern"] < 0} {
      puts "test: FAIL the check did not report: $pattern"
      incr missed
    } else {
      puts "test: ok   the check reported: $pattern"
    }
  }
  if {$should_pass && $status != 0} {
    puts "test: FAIL the check failed [file tail $def_file]:"
    foreach line [lsearch -all -inline -glob $report "spares: FAIL*"] {
      puts "  $line"
    }
    incr missed
  } elseif {!$should_pass && $status == 0} {
    puts "test: FAIL the check passed [file tail $def_file]"
    incr missed
  }
}

# Read the groups that placement recorded
set groups {}
set channel [open $record_file]
while {[gets $channel line] >= 0} {
  if {$line ne "" && ![string match #* $line]} {
    lappend groups [lindex [split $line ,] 0]
  }
}
close $channel
if {[llength $groups] < 3} {
  error "test: $record_file lists [llength $groups] groups, too few to pick one in the middle"
}
set group [lindex $groups [expr {[llength $groups] / 2}]]
set group_count [llength $groups]

# Pass the layout as placement left it
puts "test: checking $source_def as it is"
expect_check $source_def 1 [list \
  "ok    $group_count groups of 17 cells each present, 0 cells missing or resized" \
  "$group_count complete groups of $group_count" \
  "$source_def meets the spare targets"]

# Read the layout for the copies
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $source_def
set block [ord::get_db_block]

# Lift the input of the group's buffer off its tie onto scan_en, as an ECO
# would that forgot to record the spare that it took
set buffer [$block findInst spare_${group}_buf]
set other_net [$block findNet scan_en]
if {$buffer eq "NULL" || $other_net eq "NULL"} {
  error "test: no spare_${group}_buf or no net scan_en in $source_def"
}
set input [$buffer findITerm A]
set tie_net [$input getNet]
$buffer setDoNotTouch 0
$input disconnect
$input connect $other_net
set lifted_def $work_dir/lifted_input.def
write_def $lifted_def
puts "test: wrote $lifted_def with the input of spare_${group}_buf on scan_en"
$input disconnect
$input connect $tie_net

# Delete every cell of the group and its tie net
set deleted 0
foreach inst [$block getInsts] {
  if {[string match spare_${group}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr deleted
  }
}
odb::dbNet_destroy $tie_net
set deleted_def $work_dir/deleted_group.def
write_def $deleted_def
puts "test: wrote $deleted_def without the $deleted cells of group $group"
if {$deleted != 17} {
  error "test: group $group had $deleted cells in $source_def, not 17"
}

# Reject both copies
expect_check $lifted_def 0 [list \
  "spare_${group}_buf has a pin off its group's tie net, or the tie is not its group's" \
  "FAIL  every free spare input tied low and every free output and flop clock unconnected (1 not)" \
  "[expr {$group_count - 1}] complete groups of $group_count"]
expect_check $deleted_def 0 [list \
  "group $group has no inv0" \
  "group $group has no tie" \
  "FAIL  $group_count groups of 17 cells each present, 17 cells missing or resized" \
  "[expr {$group_count - 1}] complete groups of $group_count"]

if {$missed > 0} {
  puts "test: $missed misses"
  exit 1
}
puts "test: the spare check passed $source_def and rejected both broken copies as it should"
