# Sign-off steps

package require json

set usage "usage: tclsh scripts/signoff_steps.tcl ?--pending FILE LEVEL? --verdict REPORT.json COMMAND..."
set pending {}
if {[lindex $argv 0] eq "--pending"} {
  set argv [lassign $argv - pending_file level]
  if {![file isfile $pending_file]} {
    puts stderr "signoff_steps: no pending list $pending_file"
    exit 2
  }
  # Read the open own checks of this level
  # Each row names a level (or *), a make target and the reason it is open.
  set channel [open $pending_file r]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || [string trim [lindex $fields 2]] eq ""} {
      puts stderr "signoff_steps: unreadable pending row: $line"
      exit 2
    }
    lassign $fields row_level target reason
    if {$row_level eq $level || $row_level eq "*"} {
      dict set pending $target $reason
    }
  }
  close $channel
}
if {[llength $argv] < 3 || [lindex $argv 0] ne "--verdict"} {
  puts stderr $usage
  exit 2
}
set argv [lassign $argv - report_file]
set accepted {PASS OPEN}

# Pending target of a step: the make target that the command names last
proc pending_reason {command} {
  global pending
  foreach word [lreverse $command] {
    if {[dict exists $pending $word]} {
      return [dict get $pending $word]
    }
  }
  return ""
}

# Remove the last run's report, so that a run that stops early leaves no
# verdict behind to be read
file delete $report_file

# Run every step, also after one has failed
set results {}
foreach command $argv {
  puts "signoff_steps: running $command"
  set start [clock seconds]
  set status 0
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
    if {$status < 0} {
      puts "signoff_steps: $message"
    }
  }
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  lappend results $command $status $minutes
  puts [format "signoff_steps: exit %d after %.1f min from %s" $status $minutes $command]
}

# Read the verdict of the sign-off command
set verdict ""
if {[file isfile $report_file]} {
  set channel [open $report_file r]
  set report [json::json2dict [read $channel]]
  close $channel
  if {[dict exists $report verdict]} {
    set verdict [dict get $report verdict]
  }
}

# Summarize, and fail on any failed step or another verdict
# A failed step on the pending list is open. A listed step that passes
# fails, so that the list never keeps a row that no longer holds.
set failures 0
set open 0
puts "signoff_steps: summary"
foreach {command status minutes} $results {
  set reason [pending_reason $command]
  if {$status == 0 && $reason eq ""} {
    set outcome pass
  } elseif {$status == 0} {
    set outcome FAIL
    incr failures
    set reason "passes, but the pending list still names it"
  } elseif {$reason ne ""} {
    set outcome OPEN
    incr open
  } else {
    set outcome FAIL
    incr failures
  }
  puts [format "  %-4s %6.1f min  %s" $outcome $minutes $command]
  if {$reason ne ""} {
    puts "        pending: $reason"
  }
}
if {$verdict in $accepted} {
  puts "  pass  SIGNOFF $verdict"
} elseif {$verdict eq ""} {
  incr failures
  puts "  FAIL  no verdict in $report_file"
} else {
  incr failures
  puts "  FAIL  SIGNOFF $verdict, where PASS or OPEN is needed"
}
if {$failures} {
  puts "signoff_steps: FAIL $failures of [expr {[llength $results] / 3 + 1}] items"
  exit 1
}
if {$open} {
  puts "signoff_steps: OPEN $open of [expr {[llength $results] / 3 + 1}] items, all on the pending list"
  exit 0
}
puts "signoff_steps: PASS"
