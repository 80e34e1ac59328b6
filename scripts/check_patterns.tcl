# Replay of the test patterns on a routed netlist

source [file join [file dirname [info script]] check_common.tcl]
set name check-patterns
set bench $repository/tests/patterns/replay_tb.sv
set reader $repository/scripts/stil_vectors.py
set timeout 7200
set poll_ms 30000

# Read the arguments
set usage "usage: tclsh scripts/check_patterns.tcl ?--patterns all|chain|N,N..? ?--chunks 1-4? ?--level NAME?\
  ?--work FOLDER? ?--chains NETLIST? STIL NETLIST"
set selection all
set chunks 1
set level ""
set work $verify_root/patterns
set chains_netlist ""
set files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    --patterns {set selection [lindex $argv [incr index]]}
    --chunks {set chunks [lindex $argv [incr index]]}
    --level {set level [lindex $argv [incr index]]}
    --work {set work [file normalize [lindex $argv [incr index]]]}
    --chains {set chains_netlist [file normalize [lindex $argv [incr index]]]}
    default {lappend files $word}
  }
}
if {[llength $files] != 2 || ![string is integer -strict $chunks] || $chunks < 1 || $chunks > 4 ||
    ![regexp {^(all|chain|[0-9]+(,[0-9]+)*)$} $selection]} {
  puts $usage
  finish $name 0 "wrong arguments"
}
lassign [lmap path $files {file normalize $path}] stil netlist
# A faulty copy of the netlist is compared with the chains of the intact one
if {$chains_netlist eq ""} {
  set chains_netlist $netlist
}
foreach path [list $stil $netlist $chains_netlist $bench $reader] {
  require_file $name $path
}
if {![info exists env(SIMULATE)] || $env(SIMULATE) eq ""} {
  finish $name 0 "no simulator command in SIMULATE"
}

# Check the protocol and write the vectors of each chunk
set vectors_dir $work/vectors
file delete -force $vectors_dir
file mkdir $work
set command [list python3 $reader write $stil $vectors_dir --netlist $chains_netlist --patterns $selection --chunks $chunks]
if {$level ne ""} {
  lappend command --level $level
}
puts "$name: reading $stil"
set channel [open |[concat $command [list 2>@1]] r]
set refusal ""
while {[gets $channel line] >= 0} {
  puts "  $line"
  if {[string match "stil: error: *" $line]} {
    set refusal [string range $line 13 end]
  }
}
if {[catch {close $channel} message]} {
  if {$refusal eq ""} {
    set refusal $message
  }
  finish $name 0 "the pattern file is refused: $refusal"
}
set runs [lsort -dictionary [glob -nocomplain -directory $vectors_dir -type d chunk*]]
if {[llength $runs] == 0} {
  finish $name 0 "the reader wrote no vectors"
}

# Gather each simulator's exit code
proc collect {chunk} {
  global pipe output status finished_ms
  append output($chunk) [read $pipe($chunk)]
  if {![eof $pipe($chunk)]} {
    return
  }
  fconfigure $pipe($chunk) -blocking 1
  set status($chunk) 0
  if {[catch {close $pipe($chunk)} message options]} {
    set code [dict get $options -errorcode]
    set status($chunk) [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 2}]
  }
  set finished_ms($chunk) [clock milliseconds]
}

proc running {} {
  global status
  set left {}
  foreach chunk [array names status] {
    if {$status($chunk) eq ""} {
      lappend left $chunk
    }
  }
  return $left
}

# Start one simulation per chunk, side by side
set views [sky130_views $name $work/views #0.1]
set total_vectors 0
set start [clock milliseconds]
foreach run $runs {
  set chunk [file tail $run]
  set counts [dict create]
  set channel [open $run/run.txt r]
  foreach {key value} [read $channel] {
    dict set counts $key $value
  }
  close $channel
  set vectors($chunk) [dict get $counts vectors]
  incr total_vectors $vectors($chunk)
  set log($chunk) $work/$chunk.log
  set arguments [list -log $log($chunk) -top replay_tb -netlist -timeout $timeout {*}$views $netlist $bench \
    +vectors=$run/vectors.hex +vector_count=$vectors($chunk) +frames=$run/frames.hex \
    +frame_count=[dict get $counts frames]]
  set pipe($chunk) [open |[concat $env(SIMULATE) $arguments [list 2>@1]] r]
  fconfigure $pipe($chunk) -blocking 0
  set output($chunk) ""
  set status($chunk) ""
  fileevent $pipe($chunk) readable [list collect $chunk]
  puts "$name: $chunk started, $vectors($chunk) vectors, log $log($chunk)"
}

# Report each chunk's last progress line while they run
proc report_progress {} {
  global name log start poll_ms
  foreach chunk [lsort [running]] {
    set lines [log_lines $log($chunk) {^replayed }]
    set last [expr {[llength $lines] ? [lindex $lines end] : "compiling"}]
    puts "$name: $chunk [expr {([clock milliseconds] - $start) / 1000}] s: $last"
  }
  after $poll_ms report_progress
}
after $poll_ms report_progress
while {[llength [running]] > 0} {
  vwait status
}

# Read each chunk's verdict and name its mismatches
set passed 1
set reasons {}
set first_mismatches {}
set table $work/mismatches.tsv
file delete -force $table
foreach run $runs {
  set chunk [file tail $run]
  set seconds [expr {max(1, $finished_ms($chunk) - $start) / 1000.0}]
  foreach line [split [string trim $output($chunk)] \n] {
    if {$line ne ""} {
      puts "  $chunk: $line"
    }
  }
  foreach line [log_lines $log($chunk) {^(ERROR|replay: \d+ vectors, \d+ bits)}] {
    puts "  $chunk: $line"
  }
  puts [format "%s: %s ran %d vectors in %.0f s, %.0f vectors per second" $name $chunk $vectors($chunk) $seconds \
    [expr {$vectors($chunk) / $seconds}]]
  if {$status($chunk) != 0} {
    set passed 0
    lappend reasons "$chunk: simulator exit code $status($chunk)"
    continue
  }
  if {[llength [log_lines $log($chunk) {^MISMATCH }]] > 0} {
    set explained [exec python3 $reader explain $run $log($chunk) $work/${chunk}_mismatches.tsv 2>@1]
    foreach line [split $explained \n] {
      puts "  $chunk $line"
    }
    if {$first_mismatches eq ""} {
      set first_mismatches [lindex [split $explained \n] 0]
    }
    set channel [open $work/${chunk}_mismatches.tsv r]
    set rows [split [string trim [read $channel]] \n]
    close $channel
    set channel [open $table a]
    if {[file size $table] == 0} {
      puts $channel [lindex $rows 0]
    }
    puts $channel [join [lrange $rows 1 end] \n]
    close $channel
  }
  if {[llength [log_lines $log($chunk) {^BENCH PASS$}]] == 1} {
    continue
  }
  set passed 0
  set summary [log_lines $log($chunk) {^replay: \d+ vectors, \d+ bits compared}]
  if {[llength [log_lines $log($chunk) {^BENCH FAIL$}]] == 1 && [llength $summary] == 1} {
    regexp {(\d+) bits compared, (\d+) mismatches \((\d+) unknown\), (\d+) protocol errors} [lindex $summary 0] -> \
      compared count unknown errors
    if {$compared == 0} {
      lappend reasons "$chunk: compares nothing"
    } else {
      lappend reasons "$chunk: $count mismatches ($unknown unknown) and $errors protocol errors"
    }
  } else {
    lappend reasons "$chunk: no verdict in $log($chunk)"
  }
}
set seconds [expr {max(1, [clock milliseconds] - $start) / 1000.0}]
puts [format "%s: %d vectors in %.0f s on %d chunks" $name $total_vectors $seconds [llength $runs]]
if {$passed} {
  finish $name 1 "$total_vectors vectors replayed without a mismatch"
}
if {$first_mismatches ne ""} {
  lappend reasons "first [string range $first_mismatches [string length "mismatch: "] end]"
}
finish $name 0 [join $reasons "; "]
