# eqcheck proofs of stuck-at faults

set usage "usage: tclsh tools/eqcheck_fault.tcl ?-test? ?-budget SECONDS? ?-fault {SITE PIN STUCK}?..\
  ?-faults FILE -class CLASS -count N -seed N? NAME NETLIST LIBERTY.."

# Read the arguments
# -test turns the check around: every fault must be proved different, as a
# detected fault has to be, or the test fails.
set test 0
set budget 600
set faults {}
set fault_file ""
set fault_class RE
set count 10
set seed 1
set positional {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    -test {set test 1}
    -budget {set budget [lindex $argv [incr index]]}
    -fault {
      set fault [lindex $argv [incr index]]
      if {[llength $fault] != 3 || [lindex $fault 2] ni {0 1}} {
        puts stderr "eqcheck_fault: -fault takes {SITE PIN STUCK}, not '$fault'"
        exit 2
      }
      lappend faults [concat $fault -]
    }
    -faults {set fault_file [lindex $argv [incr index]]}
    -class {set fault_class [lindex $argv [incr index]]}
    -count {set count [lindex $argv [incr index]]}
    -seed {set seed [lindex $argv [incr index]]}
    default {
      if {[string match -* $word]} {
        puts stderr "eqcheck_fault: unknown option $word\n$usage"
        exit 2
      }
      lappend positional $word
    }
  }
}
if {[llength $positional] < 3 || ([llength $faults] == 0 && $fault_file eq "")
    || ![string is integer -strict $budget] || ![string is integer -strict $count]
    || ![string is integer -strict $seed]} {
  puts stderr $usage
  exit 2
}
set libraries [lassign $positional name netlist]
package require json
set eqcheck eqcheck
if {[info exists env(EQCHECK)]} {
  set eqcheck $env(EQCHECK)
}

proc fail {message} {
  puts "eqcheck_fault: FAIL ($message)"
  exit 1
}

foreach path [list $netlist {*}$libraries] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}

# Draw the sample from the generator's fault list
# The sample depends on the file and the seed alone, because Tcl's rand() is
# the same generator on every platform.
if {$fault_file ne ""} {
  if {![file isfile $fault_file]} {
    fail "missing fault list $fault_file"
  }
  set channel [open $fault_file r]
  gets $channel header
  if {$header ne "site\tpin\tstuck\trepresentative\tclass\tpattern\tunit"} {
    fail "unexpected header in $fault_file: $header"
  }
  set row 0
  set members {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    lassign $fields site pin stuck representative class
    if {[llength $fields] != 7 || $stuck ni {0 1} || ![string is digit -strict $representative]
        || $class ni {DT DI UU TI RE AU AB}} {
      close $channel
      fail "unparsed line [expr {$row + 2}] of $fault_file: $line"
    }
    if {$class eq $fault_class} {
      lappend members [list $site $pin $stuck $row]
    }
    incr row
  }
  close $channel
  puts "eqcheck_fault: $fault_file holds $row faults, [llength $members] of them $fault_class"
  if {[llength $members] == 0} {
    fail "no $fault_class fault to draw from $fault_file"
  }
  expr {srand($seed)}
  set total [llength $members]
  set drawn [expr {min($count, $total)}]
  for {set index 0} {$index < $drawn} {incr index} {
    set other [expr {$index + int(rand() * ($total - $index))}]
    set member [lindex $members $other]
    lset members $other [lindex $members $index]
    lset members $index $member
  }
  lappend faults {*}[lsort -integer -index 3 [lrange $members 0 [expr {$drawn - 1}]]]
  puts "eqcheck_fault: drew $drawn $fault_class faults with seed $seed"
}

# Read the netlist and the Liberty files
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $text -> top]} {
  fail "no module in $netlist"
}
set liberty ""
foreach library $libraries {
  set channel [open $library r]
  append liberty [read $channel] \n
  close $channel
}

# Name of an instance as the netlist writes it
proc instance_form {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# Index of the bracket that closes the one at open
# Escaped names may hold brackets, so each is skipped up to its white space.
proc closing {text open} {
  set depth 0
  set length [string length $text]
  for {set at $open} {$at < $length} {incr at} {
    set char [string index $text $at]
    if {$char eq "\\"} {
      while {$at < $length && ![string is space [string index $text $at]]} {
        incr at
      }
    } elseif {$char in {( \{}} {
      incr depth
    } elseif {$char in {) \}}} {
      incr depth -1
      if {$depth == 0} {
        return $at
      }
    }
  }
  return -1
}

# Pins of an instance with the first and last index of each connection
proc connections {text open close} {
  set pins {}
  set at [expr {$open + 1}]
  while {$at < $close} {
    set rest [string range $text $at [expr {$at + 200}]]
    if {[regexp {^[\s,]*\)} $rest]} {
      break
    }
    if {![regexp -indices {^[\s,]*\.([A-Za-z_][A-Za-z0-9_]*)\s*\(} $rest whole pin]} {
      return -code error "unreadable connection at: [string range $rest 0 60]"
    }
    set pin_name [string range $rest {*}$pin]
    set expression_open [expr {$at + [lindex $whole 1]}]
    set expression_close [closing $text $expression_open]
    if {$expression_close < 0} {
      return -code error "connection of $pin_name does not end"
    }
    lappend pins [list $pin_name [expr {$expression_open + 1}] [expr {$expression_close - 1}]]
    set at [expr {$expression_close + 1}]
  }
  return $pins
}

# Elements of a concatenation between first and last, most significant first
# A single net on a bus pin stands for its bit 0, as the generator reads it.
proc elements {text first last} {
  set brace [string first "\{" $text $first]
  if {$brace < 0 || $brace > $last} {
    set part [string range $text $first $last]
    set lead [expr {[string length $part] - [string length [string trimleft $part]]}]
    set trail [expr {[string length $part] - [string length [string trimright $part]]}]
    if {[string trim $part] eq ""} {
      return {}
    }
    return [list [list [expr {$first + $lead}] [expr {$last - $trail}]]]
  }
  set end [closing $text $brace]
  set parts {}
  set start [expr {$brace + 1}]
  for {set at $start} {$at <= $end} {incr at} {
    set char [string index $text $at]
    if {$char eq "\\"} {
      while {$at < $end && ![string is space [string index $text $at]]} {
        incr at
      }
    } elseif {$char eq "," || $at == $end} {
      set part [string range $text $start [expr {$at - 1}]]
      set lead [expr {[string length $part] - [string length [string trimleft $part]]}]
      set trail [expr {[string length $part] - [string length [string trimright $part]]}]
      lappend parts [list [expr {$start + $lead}] [expr {$at - 1 - $trail}]]
      set start [expr {$at + 1}]
    }
  }
  return $parts
}

# Cell type and pins of the instance site
proc find_instance {text site} {
  set form [instance_form $site]
  set start 0
  while {[set at [string first $form $text $start]] >= 0} {
    set start [expr {$at + 1}]
    set line_start [expr {[string last \n $text $at] + 1}]
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+$} [string range $text $line_start [expr {$at - 1}]] -> type]} {
      continue
    }
    set after [expr {$at + [string length $form]}]
    if {![regexp -indices {^\s*\(} [string range $text $after [expr {$after + 20}]] open]} {
      continue
    }
    set open [expr {$after + [lindex $open 1]}]
    set close [closing $text $open]
    return [list $type [connections $text $open $close]]
  }
  return -code error "no instance $site in the netlist"
}

# Direction of a pin or bus of a cell in the Liberty files
proc direction {type pin} {
  global liberty directions
  regsub {\[[0-9]+\]$} $pin "" base
  if {[info exists directions($type/$base)]} {
    return $directions($type/$base)
  }
  if {![regexp -indices "\\mcell\\s*\\(\\s*\"?$type\"?\\s*\\)" $liberty cell]} {
    return -code error "no cell $type in the Liberty files"
  }
  set cell_start [lindex $cell 1]
  set cell_end [string length $liberty]
  if {[regexp -start $cell_start -indices {\n\s*cell\s*\(} $liberty next]} {
    set cell_end [lindex $next 0]
  }
  set body [string range $liberty $cell_start $cell_end]
  if {![regexp -indices "\\m(pin|bus)\\s*\\(\\s*\"?$base\"?\\s*\\)" $body group]
      || ![regexp -start [lindex $group 1] {direction\s*:\s*"?([a-z]+)} $body -> found]} {
    return -code error "no pin $base of $type in the Liberty files"
  }
  set directions($type/$base) $found
  return $found
}

# Connection of one pin, or of one bit of a bus pin, as {first last}
proc pin_range {text pins pin} {
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $pin -> pin bit
  foreach entry $pins {
    lassign $entry name first last
    if {$name ne $pin} {
      continue
    }
    if {$bit eq ""} {
      return [list $first $last]
    }
    set parts [elements $text $first $last]
    if {$bit >= [llength $parts]} {
      return -code error "pin $pin\[$bit\] is not connected"
    }
    return [lindex $parts end-$bit]
  }
  return -code error "no pin $pin on the instance"
}

# Insert one fault into the text of the netlist
# An input pin gets the constant in place of its net. An output pin is left
# open and its net is driven by the constant. A port's net gets the constant
# at every reader, and an output port is also cut from its driver.
proc insert_fault {text site pin stuck} {
  set value "1'b$stuck"
  set edits {}
  set assigns {}
  if {$site ne "port"} {
    lassign [find_instance $text $site] type pins
    lassign [pin_range $text $pins $pin] first last
    set net [string range $text $first $last]
    if {[direction $type $pin] eq "input"} {
      lappend edits [list $first $last $value]
      set note "$type input $pin, net '[string trim $net]' replaced by $value"
    } elseif {[string trim $net] eq ""} {
      set note "$type output $pin drives nothing"
    } else {
      set open ""
      if {[string match {*\[*\]} $pin]} {
        set open fault_open
      }
      lappend edits [list $first $last $open]
      lappend assigns "assign $net = $value;"
      set note "$type output $pin opened, net '[string trim $net]' driven by $value"
    }
  } else {
    set form $pin
    set base [regsub {\[[0-9]+\]$} $pin ""]
    if {![regexp "\\m(input|output)\\s*(\\\[\[^\]\]*\\\])?\\s*$base\\s*;" $text -> port_direction]} {
      return -code error "no port $base in the netlist"
    }
    set readers 0
    set drivers 0
    set start 0
    while {[set at [string first $form $text $start]] >= 0} {
      set start [expr {$at + 1}]
      set before [string index $text [expr {$at - 1}]]
      set after [string index $text [expr {$at + [string length $form]}]]
      if {$before ni [list ( \{ , = " " \n] || ($after ni [list ) \} , \; " " \n] && ![string is space $after])} {
        continue
      }
      set statement_start [expr {[string last ";" $text $at] + 1}]
      set statement [string range $text $statement_start [expr {$at - 1}]]
      regsub -all {//[^\n]*} $statement "" statement
      if {[regexp {^\s*(module|input|output|wire)\M} $statement]} {
        continue
      }
      set last [expr {$at + [string length [string trimright $form]] - 1}]
      if {[regexp {^\s*assign\M} $statement]} {
        if {[string first = $statement] >= 0} {
          lappend edits [list $at $last $value]
          incr readers
        } else {
          set assign_end [string first ";" $text $at]
          set equal [string first = $text $at]
          lappend edits [list [expr {$equal + 1}] [expr {$assign_end - 1}] " $value"]
          incr drivers
        }
        continue
      }
      if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s} $statement -> type]} {
        return -code error "unreadable statement before port $pin: [string range $statement 0 80]"
      }
      if {![regexp {\.([A-Za-z_][A-Za-z0-9_]*)\s*\([^()]*$} $statement -> cell_pin]} {
        return -code error "no pin found for port $pin in: [string range $statement 0 80]"
      }
      if {[direction $type $cell_pin] eq "input"} {
        lappend edits [list $at $last $value]
        incr readers
      } else {
        lappend edits [list $at $last ""]
        lappend assigns "assign $form = $value;"
        incr drivers
      }
    }
    if {$readers + $drivers == 0} {
      return -code error "port $pin is connected to nothing"
    }
    set note "$port_direction port $pin, $readers readers and $drivers drivers changed"
  }

  # Apply the edits from the end, so the earlier indices stay valid
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last replacement
    set text [string replace $text $first $last $replacement]
  }
  set added ""
  foreach line $assigns {
    append added " $line\n"
  }
  set module_end [string last endmodule $text]
  set text [string cat [string range $text 0 [expr {$module_end - 1}]] $added [string range $text $module_end end]]

  # Declare the open net ahead of the first wire, before anything uses it
  if {[string first fault_open $text] >= 0} {
    if {![regexp -indices {\n\s*wire\s} $text wire]} {
      return -code error "no wire declaration to place fault_open beside"
    }
    set at [expr {[lindex $wire 0] + 1}]
    set text [string cat [string range $text 0 [expr {$at - 1}]] " wire fault_open;\n" [string range $text $at end]]
  }
  return [list $text $note]
}

# Verdict of a report, NOT-EQUIVALENT only with a difference named
proc report_verdict {report} {
  set channel [open $report r]
  set data [json::json2dict [read $channel]]
  close $channel
  set verdict [dict get $data verdict]
  if {$verdict eq "NOT-EQUIVALENT" && [dict get $data comparison differences_found] == 0} {
    return "NOT-EQUIVALENT without a difference"
  }
  return $verdict
}

# Reasons to distrust a pass in the report of a job
# A pass counts only when every point was compared and nothing was let off
# beyond the held scan_en, the macros at their pins and the dropped fill.
proc let_offs {report} {
  if {[catch {read_let_offs $report} reasons]} {
    return [list "unreadable report ($reasons)"]
  }
  return $reasons
}

proc read_let_offs {report} {
  set channel [open $report r]
  set data [json::json2dict [read $channel]]
  close $channel
  set reasons {}
  set comparison [dict get $data comparison]
  if {[dict get $comparison compare_points_compared] != [dict get $comparison compare_points_comparable]} {
    lappend reasons "points left uncompared"
  }
  foreach design [dict get $data designs] {
    set points [dict get $design compare_points]
    foreach key {one_sided open broken} {
      if {[dict get $points $key] != 0} {
        lappend reasons "[dict get $design role]: $key points [dict get $points $key]"
      }
    }
    dict for {key value} [dict get $points skipped] {
      if {$value != 0} {
        lappend reasons "[dict get $design role]: $value points skipped as $key"
      }
    }
  }
  if {![dict exists $data registers unpaired] || [dict get $data registers unpaired] ne {0 0}} {
    lappend reasons "registers not paired one to one"
  }
  if {[dict get $data counted sinks_let_off] != 0 || [dict get $data sink_only_pins_ignored] != 0} {
    lappend reasons "sink pins let off"
  }
  foreach assumption [dict get $data assumes] {
    if {$assumption ne "inputs held at constants: scan_en=0"
        && ![string match "boxes, compared at their pins alone: *" $assumption]
        && ![string match "instances dropped: *" $assumption]} {
      lappend reasons "assumes $assumption"
    }
  }
  return $reasons
}

# Work in the real folder, because eqcheck refuses a path through a link
set work_dir build/eqcheck
if {[info exists env(EQCHECK_DIR)]} {
  set work_dir $env(EQCHECK_DIR)
}
file mkdir $work_dir
set work [exec realpath $work_dir]
file delete -force $work/$name
file mkdir $work/$name
file copy $netlist $work/$name/good.v
puts "eqcheck_fault: $name in $work, [llength $faults] faults against $netlist"

# Prove each fault
set verdicts {0 equivalent 1 {not equivalent} 2 {no answer} 3 {netlist refused} 4 {job refused}}
set expected [expr {$test ? 1 : 0}]
set quoted [lmap library $libraries {string cat ' [file normalize $library] '}]
cd $work
set results {}
set number 0
foreach fault $faults {
  incr number
  lassign $fault site pin stuck row
  puts "eqcheck_fault: fault $number of [llength $faults]: $site $pin stuck-at $stuck (row $row)"

  # Write the faulty copy
  if {[catch {insert_fault $text $site $pin $stuck} inserted]} {
    puts "eqcheck_fault:   cannot insert: $inserted"
    lappend results [list $site $pin $stuck $row - - "not inserted" 0]
    continue
  }
  lassign $inserted faulty note
  puts "eqcheck_fault:   $note"
  set channel [open $work/$name/fault_$number.v w]
  puts -nonewline $channel $faulty
  close $channel

  # Write the job
  # Registers are paired one to one, so each register input, each output
  # and each macro pin is compared in a single frame. Only scan_en is held,
  # because the proof must hold with scan_mode free.
  set job $name/proof_$number
  set channel [open $work/$job.yaml w]
  puts $channel "input_paths: \['$name/good.v', '$name/fault_$number.v'\]"
  puts $channel "verilog_design1_top: '$top'"
  puts $channel "verilog_design2_top: '$top'"
  puts $channel "liberty_files: \[[join $quoted {, }]\]"
  puts $channel "registers: paired"
  puts $channel "clock: \[clk_det, clk_sys\]"
  puts $channel "constants: {scan_en: 0}"
  puts $channel "threads: 4"
  puts $channel "budget_wall_s: $budget"
  puts $channel "report_json: '$job.json'"
  puts $channel "log_file: '$job.log'"
  close $channel

  # Run the proof from the real folder
  set start [clock milliseconds]
  set status [catch {exec -ignorestderr timeout --kill-after=10 [expr {$budget + 120}] \
    {*}$eqcheck --config $job.yaml >& $work/$job.out} message options]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set code 0
  if {$status} {
    set code 5
    set error [dict get $options -errorcode]
    if {[lindex $error 0] eq "CHILDSTATUS"} {
      set code [lindex $error 2]
    }
  }
  set verdict "did not run"
  if {[dict exists $verdicts $code]} {
    set verdict [dict get $verdicts $code]
  } elseif {$code == 124} {
    set verdict "timed out"
  }
  set channel [open $work/$job.out r]
  set shown 0
  foreach line [split [read $channel] \n] {
    if {[regexp {Found difference for .*} $line found] && [incr shown] <= 3} {
      puts "eqcheck_fault:   $found"
    } elseif {[regexp {Verdict: .*} $line found]} {
      puts "eqcheck_fault:   $found"
    }
  }
  close $channel

  # Judge the report as well, so a pass that let points off fails, and a
  # difference counts only where the report names one
  if {$code in {0 1}} {
    if {![file isfile $work/$job.json]} {
      set verdict "$verdict without a report"
    } elseif {[catch {report_verdict $work/$job.json} reported] || $reported ne [lindex {EQUIVALENT NOT-EQUIVALENT} $code]} {
      set verdict "$verdict, but the report says '$reported'"
    } elseif {$code == 0 && [llength [set reasons [let_offs $work/$job.json]]]} {
      set verdict "equivalent with [join $reasons {, }]"
    }
  }
  set met [expr {$verdict eq [dict get $verdicts $expected]}]
  puts "eqcheck_fault:   [format %.1f $seconds] s, exit $code, $verdict"
  lappend results [list $site $pin $stuck $row [format %.1f $seconds] $code $verdict $met]

  # Keep the faulty copy only where the outcome is not the expected one
  if {$met} {
    file delete $work/$name/fault_$number.v
  }
}

# Write the table and the verdict
set channel [open $work/$name/results.tsv w]
puts $channel "site\tpin\tstuck\trow\tseconds\texit\tverdict"
set misses 0
foreach result $results {
  puts $channel [join [lrange $result 0 end-1] \t]
  if {![lindex $result end]} {
    incr misses
  }
}
close $channel
puts "eqcheck_fault: results in $work/$name/results.tsv"
set total [llength $results]
if {$test} {
  if {$misses} {
    fail "test: $misses of $total detectable faults were not proved different"
  }
  puts "eqcheck_fault: PASS (test: all $total detectable faults proved different)"
} else {
  if {$misses} {
    fail "$misses of $total faults not proved equivalent"
  }
  puts "eqcheck_fault: PASS (all $total faults proved equivalent)"
}
