# Hand-off constraints of one mode

if {[llength $argv] < 3} {
  puts stderr "usage: tclsh scripts/handoff_sdc.tcl SOURCE.sdc TARGET.sdc ARRIVAL.tcl..."
  exit 2
}
set arrival_files [lassign $argv source target]

proc fail {message} {
  puts "handoff_sdc: FAIL $message"
  exit 1
}

# Read the arrival of every corner, one line for each clock
set arrivals [dict create]
set pins [dict create]
foreach path $arrival_files {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {![regexp {^mode (\w+) corner (\w+)$} [lindex $lines 0] -> mode corner]} {
    fail "[file tail $path] has no mode and corner line"
  }
  if {[dict exists $arrivals $corner]} {
    fail "corner $corner given twice"
  }
  foreach line [lrange $lines 1 end] {
    if {[catch {llength $line} count] || $count != 4 ||
        ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      fail "[file tail $path]: unparsed line: $line"
    }
    lassign $line clock pin early late
    dict set arrivals $corner $clock [list $early $late]
    dict set pins $corner $clock $pin
  }
}
set corners [dict keys $arrivals]
set clocks [lsort [dict keys [dict get $arrivals [lindex $corners 0]]]]
foreach corner $corners {
  if {[lsort [dict keys [dict get $arrivals $corner]]] ne $clocks} {
    fail "corner $corner has the clocks [dict keys [dict get $arrivals $corner]], not $clocks"
  }
}

# Read the source, joining continued lines into one command
set channel [open $source r]
set commands {}
set pending ""
foreach line [split [string trimright [read $channel] \n] \n] {
  append pending $line
  if {[regexp {\\$} $line]} {
    append pending \n
    continue
  }
  lappend commands $pending
  set pending ""
}
close $channel
if {$pending ne ""} {
  lappend commands $pending
}

# The arrival table that takes the place of the sign-off procedures. Port
# delays count from it as they counted from the reference pin: inputs add
# the arrival and outputs take it off, max delays with the late arrival and
# min delays with the early one.
set table {}
lappend table "# Register clock arrival"
lappend table "# Port delays count from the mean clock arrival at the block's registers,"
lappend table "# which differs by corner, so set gimlet_vd_corner to the corner that you"
lappend table "# time before you read this file. Each pair is the early and late arrival in"
lappend table "# ns at the register nearest the mean, on the hand-off netlist and SPEF:"
foreach corner $corners {
  foreach clock $clocks {
    lappend table "#   $corner $clock [dict get $pins $corner $clock]"
  }
}
lappend table "set register_arrival \{"
foreach corner $corners {
  set pairs [lmap clock $clocks {list $clock [dict get $arrivals $corner $clock]}]
  lappend table "  $corner \{[join $pairs]\}"
}
lappend table "\}"
lappend table "if \{!\[info exists gimlet_vd_corner\] || !\[dict exists \$register_arrival \$gimlet_vd_corner\]\} \{"
lappend table "  error \"set gimlet_vd_corner to one of \[dict keys \$register_arrival\] before reading these constraints\""
lappend table "\}"
foreach clock $clocks {
  lappend table "lassign \[dict get \$register_arrival \$gimlet_vd_corner $clock\] ${clock}_early ${clock}_late"
}

# Replace the sign-off procedures by the table, and each port delay that
# names their register by one that adds the arrival. Every other command
# stays as it is.
set kept {}
set budget_clock [dict create]
set replaced 0
foreach command $commands {
  if {[regexp {^\s*source\s+(\S+)\s*$} $command -> script]} {
    if {[file tail $script] ne "sdc.tcl"} {
      fail "[file tail $source] reads $script, which the hand-off can't resolve"
    }
    set heading [llength $kept]
    while {$heading > 0 && [string match "#*" [lindex $kept $heading-1]]} {
      incr heading -1
    }
    set kept [linsert $kept $heading {*}$table ""]
    continue
  }
  if {[regexp {::env\(} $command]} {
    if {![regexp {^\s*set\s+(\w+)\s+(.*)$} $command -> name expression]} {
      fail "unparsed line: $command"
    }
    if {[catch {uplevel #0 [list set $name [subst $expression]]} value]} {
      fail "cannot resolve $command: $value"
    }
    lappend kept "# Resolved from the environment of the build"
    lappend kept "set $name $value"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
    if {$clock ni $clocks} {
      fail "no arrival of $clock"
    }
    dict set budget_clock $name $clock
    continue
  }
  set budget_names [lmap {match name} [regexp -all -inline {\$(\w+)} $command] {
    expr {[dict exists $budget_clock $name] ? $name : [continue]}
  }]
  if {[llength $budget_names]} {
    if {![regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$\w+ -(max|min) (\S+) (.+)$} $command \
        -> indent delay_command side value ports] ||
        !([string is double -strict $value] || [regexp {^\$\w+$} $value])} {
      fail "unparsed port delay: $command"
    }
    set clock [dict get $budget_clock [lindex $budget_names 0]]
    set arrival [expr {$side eq "max" ? "${clock}_late" : "${clock}_early"}]
    set sign [expr {$delay_command eq "set_input_delay" ? "+" : "-"}]
    lappend kept "$indent$delay_command -clock $clock -$side \[expr \{$value $sign \$$arrival\}\] $ports"
    incr replaced
    continue
  }
  if {[regexp {mean_clock_arrival|at_mean_arrival|(^|[;\[\{])\s*source\s} $command]} {
    fail "unparsed line: $command"
  }
  lappend kept $command
}
if {!$replaced} {
  fail "no port delay in [file tail $source] counts from the mean arrival"
}

# Write the target with a note of its origin
file mkdir [file dirname $target]
set channel [open $target.new w]
puts $channel "# Generated by scripts/handoff_sdc.tcl from [file tail $source] and the final layout"
puts $channel [join $kept \n]
close $channel
file rename -force $target.new $target
puts "handoff_sdc: wrote $target, $replaced port delays at [llength $corners] corners"
