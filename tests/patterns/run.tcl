# Pattern replay on faulty netlists and broken pattern files

# Every copy that this test builds is wrong on purpose. The replay check must
# fail on each, in the place named below, and the test fails otherwise.
source [file join [file dirname [info script]] .. .. scripts check_common.tcl]
set name test-patterns-check
set check $repository/scripts/check_patterns.tcl
set work $verify_root/patterns_test
set seed 16
set detected_count 20
set chain_count 5
set parallel 4

# Read the arguments
set level ""
if {[lindex $argv 0] eq "--level"} {
  set level [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
if {[llength $argv] != 3} {
  puts "usage: tclsh tests/patterns/run.tcl ?--level NAME? STIL FAULTS NETLIST"
  finish $name 0 "wrong arguments"
}
lassign [lmap path $argv {file normalize $path}] stil faults netlist
foreach path [list $stil $faults $netlist $check] {
  require_file $name $path
}
file mkdir $work

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Draw count rows of a list, always the same for the same seed
proc draw {rows count} {
  set pool $rows
  set drawn {}
  while {[llength $drawn] < $count && [llength $pool] > 0} {
    set index [expr {int(rand() * [llength $pool])}]
    lappend drawn [lindex $pool $index]
    set pool [lreplace $pool $index $index]
  }
  return $drawn
}

# Read the fault list
set lines [split [string trim [read_text $faults]] \n]
if {[lindex $lines 0] ne "site\tpin\tstuck\trepresentative\tclass\tpattern\tunit"} {
  finish $name 0 "$faults does not begin with the fault list's header"
}
set detected {}
set chain_detected {}
foreach line [lrange $lines 1 end] {
  lassign [split $line \t] site pin stuck representative class pattern unit
  if {$class eq "DT"} {
    lappend detected [list $site $pin $stuck $pattern]
  } elseif {$class eq "DI"} {
    lappend chain_detected [list $site $pin $stuck $pattern]
  }
}
puts "$name: [llength $detected] DT and [llength $chain_detected] DI faults in $faults"
expr {srand($seed)}
set detected_drawn [draw $detected $detected_count]
set chain_drawn [draw $chain_detected $chain_count]

# Pin directions of the kit's cells and SRAMs
set views [sky130_views $name $work/views #0.1]
set models {}
foreach view $views {
  if {[string match *.v $view]} {
    append models [read_text $view]
  }
}
proc output_pins {master} {
  global models output_cache
  if {![info exists output_cache($master)]} {
    set start [string first "module $master " $models]
    if {$start < 0} {
      set start [string first "module ${master}(" $models]
    }
    if {$start < 0} {
      error "no model of $master"
    }
    set body [string range $models $start [string first endmodule $models $start]]
    set output_cache($master) {}
    foreach {- pin} [regexp -all -inline {\moutput\s+(?:(?:reg|wire)\s+)?(?:\[[^\]]*\]\s*)?(\w+)} $body] {
      lappend output_cache($master) $pin
    }
  }
  return $output_cache($master)
}

proc quote_regexp {text} {
  regsub -all {[][\\.$^*+?(){}|]} $text {\\&} text
  return $text
}

# Put a stuck-at fault into a copy of the netlist. An input pin is tied to
# the constant. An output pin is left open and its net driven by an assign.
# An input port is tied at every reader. An output port is driven by the
# constant, while the logic behind it keeps its own net.
set netlist_text [read_text $netlist]
set header_end [expr {[string first ";" $netlist_text [string first "module " $netlist_text]] + 1}]
proc insert_fault {site pin stuck} {
  global netlist_text header_end
  set header [string range $netlist_text 0 [expr {$header_end - 1}]]
  set body [string range $netlist_text $header_end end]
  set constant "1'b$stuck"
  set wires ""
  set assigns ""

  if {$site eq "port"} {
    set port [quote_regexp $pin]
    set base [quote_regexp [regsub {\[\d+\]$} $pin {}]]
    if {![regexp [string map [list @ $base] {\m(input|output)\s+(?:\[\d+:\d+\]\s*)?@\s*;}] $body -> direction]} {
      error "no port $pin"
    }
    set reader [string map [list @ $port] {([({,]\s*)@(\s*[)},])}]
    if {$direction eq "input"} {
      set count [regsub -all $reader $body "\\1$constant\\2" body]
      incr count [regsub -all [string map [list @ $port] {(\massign\s+\S+\s*=\s*)@(\s*;)}] $body "\\1$constant\\2" body]
      if {$count == 0} {
        error "port $pin has no reader"
      }
    } else {
      regsub -all [string map [list @ $port] {\massign\s+@\s*=[^;]*;}] $body "" body
      regsub -all $reader $body {\1fault_port_net\2} body
      set wires "\n wire fault_port_net;"
      set assigns " assign $pin = $constant;\n"
    }
  } else {
    # Find the instance and its pin
    if {![regexp -indices [string map [list @ [quote_regexp $site]] {\n\s*(\w+)\s+\\?@\s+\(}] $body match master_range]} {
      error "no instance $site"
    }
    set start [lindex $match 0]
    set master [string range $body {*}$master_range]
    set end [string first ";" $body $start]
    set statement [string range $body $start $end]
    set bus_bit ""
    regexp {^(\w+)\[(\d+)\]$} $pin -> pin bus_bit
    if {![regexp -indices [string map [list @ $pin] {\.@\(\s*(\{[^\}]*\}|\\\S+\s|[^()\s]*)\s*\)}] $statement \
        connection value_range]} {
      error "$site has no pin $pin"
    }
    set value [string trim [string range $statement {*}$value_range]]
    set is_output [expr {$pin in [output_pins $master]}]
    if {$bus_bit ne ""} {
      if {![string match "\{*\}" $value]} {
        error "$site pin $pin is not a bus"
      }
      set members [lmap member [split [string range $value 1 end-1] ,] {string trim $member}]
      set index [expr {[llength $members] - 1 - $bus_bit}]
      if {$index < 0} {
        error "$site pin $pin\[$bus_bit\] lies outside its bus"
      }
      set net [lindex $members $index]
      if {$is_output} {
        set wires "\n wire fault_open_net;"
      }
      set members [lreplace $members $index $index [expr {$is_output ? "fault_open_net" : $constant}]]
      set replacement ".$pin\(\{[join $members ", "]\}\)"
    } else {
      set net $value
      set replacement [expr {$is_output ? ".$pin\()" : ".$pin\($constant)"}]
    }
    if {$is_output && $net eq ""} {
      error "$site pin $pin drives no net"
    }
    set statement [string replace $statement [lindex $connection 0] [lindex $connection 1] $replacement]
    set body [string replace $body $start $end $statement]
    if {$is_output} {
      if {[string match "\\\\*" $net]} {
        append net " "
      }
      set assigns " assign $net = $constant;\n"
    }
  }
  set ending [string last endmodule $body]
  return "$header$wires[string range $body 0 [expr {$ending - 1}]]$assigns[string range $body $ending end]"
}

# Position of the nth call after a place in the pattern text
proc call_after {text position count} {
  for {set call 0} {$call < $count} {incr call} {
    set position [string first "Call " $text [expr {$position + 1}]]
    if {$position < 0} {
      error "too few calls"
    }
  }
  return $position
}

# Invert one drawn strobe of the unload of a pattern, or of the chain test.
# Returns the text, the chain, the vector of load_unload and the new letter.
proc invert_unload {text pattern} {
  if {$pattern eq "chain test"} {
    set place_pattern {\mPattern\s+"[^"]*"\s*\{}
  } else {
    set place_pattern "Ann\\s*\\{\\*\\s*pattern $pattern\\s*\\*\\}"
  }
  if {![regexp -indices $place_pattern $text found]} {
    error "cannot find where $pattern begins"
  }
  set position [call_after $text [lindex $found 1] 2]
  if {![regexp {^Call\s+"load_unload"} [string range $text $position [expr {$position + 40}]]]} {
    error "the unload of $pattern is not a load_unload call"
  }
  set call_end [string first "\}" $text $position]
  set strobes {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set at [string first "\"scan_out\[$chain\]\"" $text $position]
    if {$at < 0 || $at > $call_end} {
      continue
    }
    set data_start [expr {[string first "=" $text $at] + 1}]
    set data_end [string first ";" $text $data_start]
    set count 0
    for {set at $data_start} {$at < $data_end} {incr at} {
      set letter [string index $text $at]
      if {[string is space $letter]} {
        continue
      }
      if {$letter in {L H}} {
        lappend strobes [list $chain $at [expr {$count + 2}] [expr {$letter eq "L" ? "H" : "L"}]]
      }
      incr count
    }
  }
  if {[llength $strobes] == 0} {
    error "the unload of $pattern strobes nothing"
  }
  lassign [lindex $strobes [expr {int(rand() * [llength $strobes])}]] chain at vector letter
  return [list [string replace $text $at $at $letter] $chain $vector $letter]
}

# Make one capture procedure pulse both clocks
proc both_clocks {text} {
  foreach procedure {capture_det capture_sys} {
    set start [string first "\"$procedure\"" $text [string first "Procedures" $text]]
    if {$start < 0} {
      continue
    }
    set depth 0
    set end $start
    for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
      set letter [string index $text $at]
      if {$letter eq "\{"} {
        incr depth
      } elseif {$letter eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          set end $at
          break
        }
      }
    }
    set block [string range $text $start $end]
    set changed [regsub {("clocks"\s*=\s*)(P0|0P)(\s*;)} $block {\1PP\3} block]
    if {!$changed} {
      set changed [regsub {("clk_(?:det|sys)"\s*=\s*)0(\s*;)} $block {\1P\2} block]
    }
    if {$changed} {
      return [list [string replace $text $start $end $block] $procedure]
    }
  }
  error "no capture procedure whose clocks can be changed"
}

# Cases: each is a name, a netlist, a pattern file, a selection and what
# the check must do
set cases {}
set targets {}
foreach fault $detected_drawn {
  lassign $fault site pin stuck pattern
  if {[string is digit -strict $pattern]} {
    lappend targets $pattern
  }
}
set baseline_selection [expr {[llength $targets] ? [join [lsort -integer -unique $targets] ,] : "chain"}]
lappend cases [list baseline $netlist $stil $baseline_selection pass "the intact netlist and patterns"]

set number 0
foreach fault $detected_drawn {
  lassign $fault site pin stuck pattern
  set copy $work/dt_$number.v
  if {![string is digit -strict $pattern]} {
    lappend cases [list dt_$number "" "" "" broken "$site $pin stuck-at $stuck: DT without a pattern number ($pattern)"]
  } elseif {[catch {write_text $copy [insert_fault $site $pin $stuck]} message]} {
    lappend cases [list dt_$number "" "" "" broken "$site $pin stuck-at $stuck: $message"]
  } else {
    lappend cases [list dt_$number $copy $stil $pattern "pattern $pattern" "$site $pin stuck-at $stuck (DT, pattern $pattern)"]
  }
  incr number
}
set number 0
foreach fault $chain_drawn {
  lassign $fault site pin stuck pattern
  set copy $work/di_$number.v
  if {[catch {write_text $copy [insert_fault $site $pin $stuck]} message]} {
    lappend cases [list di_$number "" "" "" broken "$site $pin stuck-at $stuck: $message"]
  } else {
    lappend cases [list di_$number $copy $stil chain "chain test" "$site $pin stuck-at $stuck (DI)"]
  }
  incr number
}
if {[llength $detected_drawn] < $detected_count || [llength $chain_drawn] < $chain_count} {
  lappend cases [list sample "" "" "" broken \
    "only [llength $detected_drawn] DT and [llength $chain_drawn] DI faults to draw"]
}

set stil_text [read_text $stil]
set inverted_target [expr {[llength $targets] ? [lindex $targets 0] : "chain test"}]
if {[catch {invert_unload $stil_text $inverted_target} result]} {
  lappend cases [list inverted "" "" "" broken "cannot invert a strobe: $result"]
} else {
  lassign $result text chain vector letter
  write_text $work/inverted.stil $text
  # The chain test's own unload is checked against its load before any
  # simulation, so a strobe inverted there is refused rather than replayed
  if {$inverted_target eq "chain test"} {
    set label "chain test"
    set expectation [list chain bit $chain $vector]
    set selection chain
  } else {
    set label "pattern $inverted_target"
    set expectation [list bit $label $chain $vector $letter]
    set selection $inverted_target
  }
  lappend cases [list inverted $netlist $work/inverted.stil $selection $expectation \
    "strobe on scan_out\[$chain\] in load_unload vector $vector of the $label unload set to $letter"]
}
if {[catch {both_clocks $stil_text} result]} {
  lappend cases [list both_clocks "" "" "" broken "cannot make a capture pulse both clocks: $result"]
} else {
  lassign $result text procedure
  write_text $work/both_clocks.stil $text
  lappend cases [list both_clocks $netlist $work/both_clocks.stil chain refused "$procedure pulsing both clocks"]
}

# Run the check on each case, a few side by side
proc start_case {case} {
  global check level work pipe output netlist
  lassign $case case_name copy pattern_file selection
  set command [list tclsh $check --work $work/$case_name --patterns $selection --chains $netlist]
  if {$level ne ""} {
    lappend command --level $level
  }
  lappend command $pattern_file $copy
  set output($case_name) ""
  set pipe($case_name) [open |[concat $command [list 2>@1]] r]
  fconfigure $pipe($case_name) -blocking 0
  fileevent $pipe($case_name) readable [list collect $case_name]
}

proc collect {case_name} {
  global pipe output status
  append output($case_name) [read $pipe($case_name)]
  if {![eof $pipe($case_name)]} {
    return
  }
  fconfigure $pipe($case_name) -blocking 1
  set code 0
  if {[catch {close $pipe($case_name)} message options]} {
    set error_code [dict get $options -errorcode]
    set code [expr {[lindex $error_code 0] eq "CHILDSTATUS" ? [lindex $error_code 2] : 2}]
  }
  set status($case_name) $code
}

set queue [lsearch -all -inline -not -exact -index 4 $cases broken]
set running 0
while {[llength $queue] > 0 || $running > 0} {
  while {$running < $parallel && [llength $queue] > 0} {
    set case [lindex $queue 0]
    set queue [lrange $queue 1 end]
    puts "$name: [lindex $case 0] started: [lindex $case 5]"
    start_case $case
    incr running
  }
  vwait status
  set running [expr {[array size pipe] - [array size status]}]
}

# Mismatch rows of one case
proc mismatches {case_name} {
  global work
  set path $work/$case_name/mismatches.tsv
  if {![file exists $path]} {
    return {}
  }
  return [lmap line [lrange [split [string trim [read_text $path]] \n] 1 end] {split $line \t}]
}

# Judge every case
set passed 0
set failed 0
set misses {}
foreach case $cases {
  lassign $case case_name copy pattern_file selection expectation description
  if {$expectation eq "broken"} {
    set good 0
    set verdict ""
  } else {
    set text $output($case_name)
    set final [lindex [regexp -all -inline -line {^check-patterns: (?:PASS|FAIL).*$} $text] end]
    set rows [mismatches $case_name]
    set labels [lsort -unique [lmap row $rows {lindex $row 1}]]
    set first [lindex $rows 0]
    set first_text [expr {[llength $first] ? "[lindex $first 1], [lindex $first 2] vector [lindex $first 3],\
      [lindex $first 4]" : "no mismatch"}]
    set refused [string match "check-patterns: FAIL (the pattern file is refused*" $final]
    switch -glob -- $expectation {
      pass {
        set good [expr {$status($case_name) == 0 && [string match "check-patterns: PASS*" $final]}]
        set verdict [expr {$good ? "passes" : "does not pass: $final"}]
      }
      refused {
        set good [expr {$status($case_name) != 0 && $refused && [string match "*pulses both clocks*" $final]}]
        set verdict [expr {$good ? "refused by the protocol check" : "not refused for both clocks: $final"}]
      }
      "chain test" {
        set good [expr {$status($case_name) != 0 && [llength $rows] > 0 && $labels eq {{chain test}}}]
        set verdict [expr {$good ? "fails in the chain test at $first_text" : "[llength $rows] mismatches in\
          [join $labels {, }]: $final"}]
      }
      "pattern *" {
        set good [expr {$status($case_name) != 0 && [llength $rows] > 0 && $labels eq [list $expectation]}]
        set verdict [expr {$good ? "fails in $expectation at $first_text" : "[llength $rows] mismatches\
          in [join $labels {, }], first $first_text: $final"}]
      }
      "chain bit *" {
        lassign $expectation - - chain vector
        set character [expr {$vector - 2}]
        set good [expr {$status($case_name) != 0 && $refused && [string match \
          "*the chain test unload of chain $chain differs from the load at character $character)" $final]}]
        set verdict [expr {$good ? "refused by the protocol check at that strobe" : "not refused at that strobe: $final"}]
      }
      "bit *" {
        lassign $expectation - label chain vector letter
        set good [expr {$status($case_name) != 0 && [llength $rows] == 1 && [lindex $first 1] eq $label &&
          [lindex $first 2] eq "load_unload" && [lindex $first 3] == $vector &&
          [lindex $first 4] eq "scan_out\[$chain\]" && [lindex $first 8] eq $letter}]
        set verdict [expr {$good ? "fails at that strobe only" : "[llength $rows] mismatches, first\
          $first_text: $final"}]
      }
    }
  }
  if {$good} {
    incr passed
    puts "$name: $case_name as expected: $description $verdict"
  } else {
    incr failed
    lappend misses $case_name
    puts "$name: $case_name MISSED: $description $verdict"
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  finish $name 0 "missed: [join $misses {, }]"
}
finish $name 1 "[expr {$passed - 1}] broken copies refused, each in its place, and the intact pair passes"
