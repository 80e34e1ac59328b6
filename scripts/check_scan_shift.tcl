# Scan shift through every chain of a netlist

source [file join [file dirname [info script]] check_common.tcl]
set name check-scan-shift
set bench $repository/tests/scan_shift/scan_shift_tb.sv
set work $verify_root/scan_shift
set chains 8
set timeout 1800

# Read the arguments
set test_mode 0
if {[lindex $argv 0] eq "--test"} {
  set test_mode 1
  set argv [lrange $argv 1 end]
}
if {[llength $argv] != 1} {
  puts "usage: tclsh scripts/check_scan_shift.tcl ?--test? NETLIST"
  finish $name 0 "no netlist given"
}
set netlist [file normalize [lindex $argv 0]]
require_file $name $netlist
require_file $name $bench

# Name of a net or instance without the escape
proc plain {name} {
  return [string trim [string trimleft $name \\]]
}

# Read the netlist into cells, pins, drivers and assignments
proc read_netlist {path} {
  global cell pins driver alias
  array unset cell
  array unset pins
  array unset driver
  array unset alias
  set outputs {Q Q_N X Y GCLK HI LO SUM COUT}
  set channel [open $path r]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+|\S+)} $statement -> left right]} {
      set alias([plain $left]) [plain $right]
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master instance body] || $master eq "module"} {
      continue
    }
    set instance [plain $instance]
    set cell($instance) $master
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)} $body] {
      set net [plain $net]
      if {$net eq ""} {
        continue
      }
      dict set connections $pin $net
      if {$pin in $outputs} {
        set driver($net) [list $instance $pin]
      }
    }
    set pins($instance) $connections
  }
}

# Follow a chain back from its scan output to its scan input, through
# buffers, inverters and lockup latches. Returns the flops from scan_in on,
# the number of inversions and the number of latches.
proc trace_chain {chain} {
  global cell pins driver alias
  set net "scan_out\[$chain\]"
  set flops {}
  set inversions 0
  set latches 0
  for {set steps 0} {$steps < 100000} {incr steps} {
    while {[info exists alias($net)]} {
      set net $alias($net)
    }
    if {$net eq "scan_in\[$chain\]"} {
      return [list [lreverse $flops] $inversions $latches]
    }
    if {![info exists driver($net)]} {
      error "chain $chain: net $net has no driver"
    }
    lassign $driver($net) instance pin
    set connected [dict keys $pins($instance)]
    if {"SCD" in $connected} {
      lappend flops $instance
      incr inversions [expr {$pin eq "Q_N"}]
      set net [dict get $pins($instance) SCD]
    } elseif {"D" in $connected && ("GATE_N" in $connected || "GATE" in $connected)} {
      incr latches
      set net [dict get $pins($instance) D]
    } elseif {[lsort $connected] eq {A X}} {
      set net [dict get $pins($instance) A]
    } elseif {[lsort $connected] eq {A Y}} {
      incr inversions
      set net [dict get $pins($instance) A]
    } else {
      error "chain $chain: runs through $cell($instance) $instance"
    }
  }
  error "chain $chain: no scan input after $steps cells"
}

# Group number of a spare flop, or nothing for a design flop. A spare flop
# is named after its group and clocked by that group's own tie cell.
proc spare_group {instance} {
  global cell pins driver
  if {![regexp {^spare_([0-9]+)_flop$} $instance -> number]} {
    return ""
  }
  set tie spare_${number}_tie
  set low spare_${number}_low
  if {![dict exists $pins($instance) CLK] || [dict get $pins($instance) CLK] ne $low} {
    return ""
  }
  if {![info exists driver($low)] || $driver($low) ne [list $tie LO] || ![info exists cell($tie)] ||
      ![string match *__conb_* $cell($tie)]} {
    return ""
  }
  return $number
}

# Trace the chains of a netlist and shift a pattern through them
proc run_check {path log} {
  global name bench work chains timeout cell pins
  puts "$name: reading $path"
  read_netlist $path
  set scan_flops 0
  foreach instance [array names pins] {
    if {[dict exists $pins($instance) SCD]} {
      incr scan_flops
    }
  }

  # Count the spare flops apart, by their group, and hold every other flop
  # to scan
  set design_flops 0
  set plain {}
  set spare_flops 0
  set groups 0
  foreach instance [array names cell] {
    if {[regexp {^spare_[0-9]+_tie$} $instance]} {
      incr groups
    }
    if {![regexp {^sky130_fd_sc_hd__(s?e?df[a-z]+)_[0-9]+$} $cell($instance) -> kind]} {
      continue
    }
    if {[spare_group $instance] ne ""} {
      incr spare_flops
      continue
    }
    incr design_flops
    if {![regexp {^se?df} $kind]} {
      lappend plain $instance
    }
  }
  puts "$name: [array size cell] cells, $design_flops flops, $scan_flops with a scan input"
  puts "$name: $spare_flops spare flops on their tie nets, outside the chains, in $spare_flops of $groups spare groups"

  # Read the chain lengths from the netlist
  set plusargs {}
  set stitched 0
  set members {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[catch {trace_chain $chain} result]} {
      return [list 0 $result {}]
    }
    lassign $result flops inversions latches
    set length [llength $flops]
    incr stitched $length
    lappend members $flops
    set latch_text [expr {$latches == 1 ? "1 lockup latch" : "$latches lockup latches"}]
    puts "$name: chain $chain has $length flops and $latch_text, [expr {$inversions % 2 ? "inverted" : "not inverted"}]"
    lappend plusargs +length$chain=$length +invert$chain=[expr {$inversions % 2}]
  }
  set distinct [llength [lsort -unique [concat {*}$members]]]
  if {$distinct != $stitched} {
    return [list 0 "[expr {$stitched - $distinct}] flops lie on a chain twice" $members]
  }
  if {[llength $plain] > 0} {
    return [list 0 "[llength $plain] of $design_flops flops without scan, first [lindex [lsort $plain] 0]" $members]
  }
  if {$stitched != $design_flops} {
    return [list 0 "the chains hold $stitched of $design_flops flops" $members]
  }

  # Shift with scan_en and scan_mode high at 25 MHz
  set views [sky130_views $name $work/views #0.1]
  set status [simulate $name $log -top scan_shift_tb -netlist -timeout $timeout {*}$views $path $bench {*}$plusargs]
  foreach line [log_lines $log {^(ERROR|chain |BENCH)}] {
    puts "  $line"
  }
  if {$status != 0} {
    return [list 0 "simulator exit code $status" $members]
  }
  if {[llength [log_lines $log {^BENCH PASS$}]] == 1} {
    return [list 1 "" $members]
  }
  if {[llength [log_lines $log {^BENCH FAIL$}]] == 1} {
    return [list 0 "shifted bits differ, see $log" $members]
  }
  return [list 0 "no verdict in $log" $members]
}

file mkdir $work
if {!$test_mode} {
  lassign [run_check $netlist $work/shift.log] passed reason
  finish $name $passed $reason
}

# Test mode: hold scan enable low at the middle flop of chain 3 in a copy of
# the netlist, so that the chain captures functional data there, and expect
# the check to reject the copy
set test_name "$name test"
lassign [run_check $netlist $work/shift.log] passed reason members
if {!$passed} {
  finish $test_name 0 "the check fails on the netlist itself: $reason"
}
set broken_chain 3
set flops [lindex $members $broken_chain]
set victim [lindex $flops [expr {[llength $flops] / 2}]]
set channel [open $netlist r]
set text [read $channel]
close $channel
set start [string first "$cell($victim) \\$victim " $text]
if {$start < 0} {
  set start [string first "$cell($victim) $victim " $text]
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {$start < 0 || [regsub {\.SCE\(\s*(\\\S+\s|[^()\s]*)\s*\)} $statement {.SCE(1'b0)} statement] != 1} {
  finish $test_name 0 "cannot find the scan enable of $victim"
}
set text [string replace $text $start $end $statement]
set broken $work/broken.v
set channel [open $broken w]
puts -nonewline $channel $text
close $channel
puts "$test_name: wrote $broken with scan enable tied low at $victim, flop [expr {[llength $flops] / 2}] of chain $broken_chain"

set log $work/broken.log
lassign [run_check $broken $log] passed reason
if {$passed} {
  finish $test_name 0 "the check passed the broken netlist"
}
set wrong_chains [log_lines $log {^ERROR: chain \d+:}]
if {[llength $wrong_chains] != 1 || ![string match "ERROR: chain $broken_chain:*" [lindex $wrong_chains 0]]} {
  finish $test_name 0 "the check did not single out chain $broken_chain: $reason"
}
puts "$test_name: the check rejected $broken on chain $broken_chain"

# Move a spare flop's clock from its tie net onto the victim's clock net, as
# if an ECO had taken the flop without stitching it, and expect the check to
# count it as a design flop without scan
read_netlist $netlist
set spares [lsort [lsearch -all -inline -regexp [array names cell] {^spare_[0-9]+_flop$}]]
if {[llength $spares] == 0} {
  finish $test_name 0 "no spare flop in $netlist"
}
set spare [lindex $spares [expr {[llength $spares] / 2}]]
set clock [dict get $pins($victim) CLK]
if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $clock]} {
  set clock "\\$clock "
}
set channel [open $netlist r]
set text [read $channel]
close $channel
set start [string first "$cell($spare) $spare " $text]
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {$start < 0 || [regsub {\.CLK\(\s*spare_[0-9]+_low\s*\)} $statement ".CLK([string map {\\ \\\\ & \\&} $clock])" statement] != 1} {
  finish $test_name 0 "cannot find the tied clock of $spare"
}
set text [string replace $text $start $end $statement]
set clocked $work/spare_clock.v
set channel [open $clocked w]
puts -nonewline $channel $text
close $channel
puts "$test_name: wrote $clocked with $spare clocked like $victim"

lassign [run_check $clocked $work/spare_clock.log] passed reason
if {$passed} {
  finish $test_name 0 "the check passed the netlist with $spare on a design clock"
}
if {![string match "1 of * flops without scan, first $spare" $reason]} {
  finish $test_name 0 "the check failed the netlist with $spare on a design clock for another reason: $reason"
}
finish $test_name 1 "the check rejected scan enable low on chain $broken_chain and a spare flop on a design clock, as it should"
