# Simulator call for the check scripts

set usage "usage: tclsh tools/simulate.tcl SIMULATOR -log FILE ?-failures FILE? ?-top NAME?.. ?-seed N?\
  ?-timeout SECONDS? ?-netlist? ?-define NAME=VALUE?.. ?-library FILE?.. SOURCE.. ?+PLUSARG?.."

# Read the arguments
set simulator [lindex $argv 0]
set log ""
set failures ""
set tops {}
set seed 1
set timeout 1800
set netlist 0
set defines {}
set libraries {}
set sources {}
set plusargs {}
for {set index 1} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    -log {set log [lindex $argv [incr index]]}
    -failures {set failures [lindex $argv [incr index]]}
    -top {lappend tops [lindex $argv [incr index]]}
    -seed {set seed [lindex $argv [incr index]]}
    -timeout {set timeout [lindex $argv [incr index]]}
    -netlist {set netlist 1}
    -define {lappend defines [lindex $argv [incr index]]}
    -library {lappend libraries [lindex $argv [incr index]]}
    default {
      if {[string match +* $word]} {
        lappend plusargs $word
      } elseif {[string match -* $word]} {
        puts stderr "simulate: unknown option $word\n$usage"
        exit 2
      } else {
        lappend sources $word
      }
    }
  }
}
if {$simulator eq "" || $log eq "" || [llength $sources] == 0} {
  puts stderr $usage
  exit 2
}

# Build the command
# Files without a time unit get 1ns/1ps. Netlists run without their specify
# blocks, so only the kit's unit delays order the events.
set command [list timeout --kill-after=10 $timeout $simulator sim --threads 4 --seed $seed --timescale 1ns/1ps]
if {$netlist} {
  lappend command -nospecify
}
# The defines of the design file come from the environment, as make exports
# them, so that every check script simulates the level's RTL
if {[info exists env(RTL_DEFINES)]} {
  lappend defines {*}$env(RTL_DEFINES)
}
foreach define $defines {
  lappend command -D$define
}
foreach top $tops {
  lappend command --top $top
}
foreach library $libraries {
  lappend command -v $library
}
lappend command {*}$sources {*}$plusargs

# Run it into the log
file mkdir [file dirname $log]
set channel [open $log w]
puts $channel "# [join $command]"
close $channel
set status 0
if {[catch {exec {*}$command >>& $log} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    set status [lindex $code 2]
  } else {
    puts stderr "simulate: $message"
    set status 2
  }
}
if {$status == 124 || $status == 137} {
  puts stderr "simulate: no result within $timeout s"
}

# List the failed assertions and $error calls of the log, one a line: source
# file, line, time in the simulation's precision, scope and message. Poppy
# prints each as an ERROR line with the source, then a line with the time and
# scope.
if {$failures ne ""} {
  set channel [open $log r]
  set lines [split [read $channel] \n]
  close $channel
  set table [open $failures w]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![regexp {^ERROR: (\S+):([0-9]+): (.*)$} [lindex $lines $index] -> path line message]} {
      continue
    }
    set time ""
    set scope ""
    regexp {^\s+Time: ([0-9]+)\s+Scope: (\S+)} [lindex $lines [expr {$index + 1}]] -> time scope
    puts $table [join [list $path $line $time $scope $message] \t]
  }
  close $table
}
exit $status
