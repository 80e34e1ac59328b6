# SRAM edge assertions on broken gates and captures

# Both RTL copies that this test builds are wrong on purpose. On the first,
# every wrapper's port edge assertions must fire and no other; on the second,
# only the capture assertion of traceback's slot 0. The test fails if a copy
# passes or stops for another reason.
source [file join [file dirname [info script]] .. .. scripts check_common.tcl]
set name test-sram-gate-check
set work $verify_root/sram_gate
set run idle_start
set timeout 600

if {[llength $argv] == 0} {
  puts "usage: tclsh tests/sram_gate/run.tcl RTL_FILE.."
  finish $name 0 "no RTL files given"
}
set rtl_files [lmap path $argv {file normalize $path}]
foreach path $rtl_files {
  require_file $name $path
}
set bench $repository/tb/gimlet_vd_tb.sv
require_file $name $bench

# Survivor map of the level
# The define that make exports for the memory derivative selects the
# two-macro map, whose capture slots need a patch of their own.
set survivors {u_survivor_ram0 u_survivor_ram1 u_survivor_ram2 u_survivor_ram3}
set capture_patch capture_late.patch
if {[info exists env(RTL_DEFINES)] && "SURVIVOR_TWO_MACROS" in $env(RTL_DEFINES)} {
  set survivors {u_survivor_ram0 u_survivor_ram1}
  set capture_patch capture_late_two_macros.patch
}
puts "$name: survivor memory in [join $survivors {, }]"

# Instances where each copy must fire
set wrappers [list u_neighbor_ram0 u_neighbor_ram1 {*}$survivors u_delay_ram_a u_delay_ram_b]
set port_edges {}
foreach wrapper $wrappers {
  lappend port_edges gimlet_vd_tb.dut.$wrapper.u_wr_edges gimlet_vd_tb.dut.$wrapper.u_rd_edges
}
set copies [dict create \
  access_edges_only [dict create patch access_edges_only.patch expected $port_edges \
    text "every sky130 port clock gate enabled by its port enable alone"] \
  capture_late [dict create patch $capture_patch expected {gimlet_vd_tb.dut.u_traceback.g_capture[0].u_capture_edges} \
    text "traceback's slot 0 captured one edge late"]]

# The copies keep the files' places below the RTL folder, the one that holds
# gimlet_vd.sv. ECO levels read the RTL from a patched copy outside rtl/.
set top_file [lsearch -inline -glob $rtl_files */rtl/gimlet_vd.sv]
if {$top_file eq ""} {
  finish $name 0 "no rtl/gimlet_vd.sv among the RTL files"
}
set rtl_root [file dirname $top_file]

# Copy the RTL and break it, once for each fault
set runs [list intact $rtl_files]
dict for {label copy} $copies {
  set patch $repository/tests/sram_gate/[dict get $copy patch]
  require_file $name $patch
  set folder $work/$label
  file delete -force $folder
  set files {}
  foreach path $rtl_files {
    if {![string match $rtl_root/* $path]} {
      finish $name 0 "$path lies outside $rtl_root"
    }
    set relative rtl/[string range $path [string length $rtl_root/] end]
    file mkdir [file dirname $folder/$relative]
    file copy $path $folder/$relative
    lappend files $folder/$relative
  }
  if {[catch {exec patch -p1 -F 0 -d $folder --input $patch} message]} {
    puts $message
    finish $name 0 "the deliberate fault [file tail $patch] no longer applies to the RTL"
  }
  puts "$name: RTL copied to $folder with [dict get $copy text]"
  lappend runs $label $files
}

# Count the edge assertion failures of a log by instance
proc edge_failures {log} {
  set channel [open $log r]
  set lines [split [read $channel] \n]
  close $channel
  set counts {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![regexp {rtl/edge_check\.sv:[0-9]+:} [lindex $lines $index]]} {
      continue
    }
    set scope unknown
    regexp {Scope: (\S+)\.edge_rule$} [lindex $lines [expr {$index + 1}]] -> scope
    dict incr counts $scope
  }
  return $counts
}

# Run the bench on the intact and on both broken copies
set views [sky130_views $name $work/views ""]
set results {}
foreach {label files} $runs {
  set log $work/$label.log
  puts "$name: bench run $run on the $label RTL"
  set status [simulate $name $log -top gimlet_vd_tb -timeout $timeout {*}$views {*}$files $bench \
    +test=$run +period_ns=13.157]
  set counts [edge_failures $log]
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  set verdict [lindex [log_lines $log {^BENCH (PASS|FAIL)$}] end]
  puts "  exit code $status, edge_check fired $total times at [dict size $counts] instances, verdict '$verdict'"
  dict for {scope count} $counts {
    puts "    $scope: $count"
  }
  dict set results $label [list $status $counts $verdict]
}

# Judge the intact run
lassign [dict get $results intact] status counts verdict
if {$status != 0 || [dict size $counts] > 0 || $verdict ne "BENCH PASS"} {
  finish $name 0 "the intact RTL does not pass run $run, see $work/intact.log"
}

# Judge each broken run
set summary {}
dict for {label copy} $copies {
  lassign [dict get $results $label] status counts verdict
  if {$status >= 124} {
    finish $name 0 "the $label run did not finish"
  }
  if {$status == 0} {
    finish $name 0 "the bench passed the $label RTL"
  }
  set expected [dict get $copy expected]
  foreach scope $expected {
    if {![dict exists $counts $scope]} {
      finish $name 0 "edge_check did not fire at $scope on the $label RTL, see $work/$label.log"
    }
  }
  dict for {scope count} $counts {
    if {$scope ni $expected} {
      finish $name 0 "edge_check fired at $scope, outside the fault, on the $label RTL, see $work/$label.log"
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  lappend summary "$label $total times ($verdict)"
}
finish $name 1 "edge_check fired where each fault lies: [join $summary {, }]"
