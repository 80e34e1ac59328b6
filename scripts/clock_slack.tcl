# Worst slack by clock

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/clock_slack.tcl PATHS_DIR"
  exit 2
}
set paths_dir [lindex $argv 0]

# Take the worst setup and hold slack into each clock from each report, and
# the mean register clock arrival (the insertion delay) with its spread
set table {}
set arrival [dict create]
foreach mode {func shift} {
  foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    set file [file join $paths_dir ${mode}_$corner.tsv]
    if {![file isfile $file]} {
      puts "clock_slack: FAIL missing $file"
      exit 1
    }
    set worst [dict create]
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "clock_arrival"} {
        lassign $fields - clock count earliest mean latest spread
        foreach value [list $count $earliest $mean $latest $spread] {
          if {![string is double -strict $value]} {
            puts "clock_slack: FAIL unparsed line in $file: $line"
            exit 1
          }
        }
        dict set arrival $mode,$corner,$clock [list $mean $spread]
        continue
      }
      if {![regexp {^(setup|hold)_(clk_det|clk_sys)$} [lindex $fields 0] -> check clock]} {
        continue
      }
      set slack [lindex $fields 1]
      if {![string is double -strict $slack]} {
        puts "clock_slack: FAIL unparsed line in $file: $line"
        exit 1
      }
      if {![dict exists $worst $check,$clock] || $slack < [dict get $worst $check,$clock]} {
        dict set worst $check,$clock $slack
      }
    }
    close $channel
    foreach clock {clk_det clk_sys} {
      foreach check {setup hold} {
        if {![dict exists $worst $check,$clock]} {
          puts "clock_slack: FAIL no $check path into $clock in $file"
          exit 1
        }
      }
      if {![dict exists $arrival $mode,$corner,$clock]} {
        puts "clock_slack: FAIL no register arrival of $clock in $file"
        exit 1
      }
      lappend table [list $mode $corner $clock [dict get $worst setup,$clock] [dict get $worst hold,$clock] \
        {*}[dict get $arrival $mode,$corner,$clock]]
    }
  }
}

# Print the table
set out [open [file join $paths_dir clock_slack.txt] w]
foreach channel [list stdout $out] {
  puts $channel [format "%-6s %-13s %-8s %8s %8s %9s %8s" mode corner clock setup hold insertion spread]
  foreach row $table {
    puts $channel [format "%-6s %-13s %-8s %8.3f %8.3f %9.3f %8.3f" {*}$row]
  }
}
close $out
