# Hand-off constraints against flat timing

set usage "usage: tclsh scripts/compare_handoff_sdc.tcl CHECK_DIR MODE... -- CORNER..."
set split [lsearch -exact $argv --]
if {[llength $argv] < 4 || $split < 2} {
  puts stderr $usage
  exit 2
}
set check_dir [lindex $argv 0]
set modes [lrange $argv 1 $split-1]
set corners [lrange $argv $split+1 end]

# Slack of the hand-off constraints against those of constraints/, at most
# this far apart in ns
set TOLERANCE 0.05

proc fail {message} {
  puts "compare_handoff_sdc: FAIL $message"
  exit 1
}

# Read the figures of one session: a heading, then a group of ports with its
# setup and hold slack on each line
proc read_figures {path view mode corner} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "view $view mode $mode corner $corner"} {
    fail "[file tail $path] begins with '[lindex $lines 0]'"
  }
  set figures [dict create]
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(\w+) (-?\d+\.\d+|none) (-?\d+\.\d+|none)$} $line -> group setup hold] ||
        $setup eq "none" || [dict exists $figures $group]} {
      fail "[file tail $path]: unparsed line: $line"
    }
    dict set figures $group [list $setup $hold]
  }
  if {![dict size $figures]} {
    fail "[file tail $path] holds no figure"
  }
  return $figures
}

# Compare every group of port paths at every mode and corner
set failures 0
set largest 0.0
puts [format "%-6s %-13s %-13s %-6s %9s %9s %8s" mode corner ports check flat handoff diff]
foreach mode $modes {
  foreach corner $corners {
    set flat [read_figures $check_dir/flat_${mode}_$corner.txt flat $mode $corner]
    set handoff [read_figures $check_dir/handoff_${mode}_$corner.txt handoff $mode $corner]
    if {[lsort [dict keys $flat]] ne [lsort [dict keys $handoff]]} {
      fail "$mode $corner: flat timing has the groups [dict keys $flat], the hand-off [dict keys $handoff]"
    }
    dict for {group flat_slacks} $flat {
      foreach check {setup hold} flat_slack $flat_slacks handoff_slack [dict get $handoff $group] {
        if {$flat_slack eq "none" || $handoff_slack eq "none"} {
          set verdict [expr {$flat_slack eq $handoff_slack ? "ok" : "FAIL"}]
          set difference -
        } else {
          set difference [expr {$handoff_slack - $flat_slack}]
          set largest [expr {max($largest, abs($difference))}]
          set verdict [expr {abs($difference) > $TOLERANCE ? "FAIL" : "ok"}]
          set difference [format %.4f $difference]
        }
        if {$verdict ne "ok"} {
          incr failures
        }
        puts [format "%-6s %-13s %-13s %-6s %9s %9s %8s  %s" \
          $mode $corner $group $check $flat_slack $handoff_slack $difference $verdict]
      }
    }
  }
}
if {$failures} {
  fail "$failures port slacks of the hand-off constraints differ from flat timing by more than $TOLERANCE ns"
}
puts [format "compare_handoff_sdc: PASS every port slack within %.2f ns of flat timing, largest difference %.4f ns" \
  $TOLERANCE $largest]
