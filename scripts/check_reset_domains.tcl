# Reset domains of a netlist

# The timer runs this file again on the netlist in RESET_DOMAINS_NETLIST and
# prints one line for each register with an asynchronous pin.
if {[info commands read_liberty] ne ""} {
  set kit $::env(PDK_ROOT)/sky130A/libs.ref
  foreach lib [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    {*}[lsort [glob $kit/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]]] {
    read_liberty $lib
  }
  read_verilog $::env(RESET_DOMAINS_NETLIST)
  link_design gimlet_vd

  # Report cells without a library view, which the trace cannot follow
  foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      puts [list unparsed [get_full_name $cell] [get_property $cell ref_name]]
    }
  }

  # Find each register's clocks from the clock ports
  foreach port $::env(RESET_DOMAINS_CLOCKS) {
    create_clock -name $port -period 10.0 [get_ports $port]
  }
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] {}
  }
  set async_pins {}
  foreach pin [all_registers -async_pins] {
    dict lappend async_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  proc register_clocks {name} {
    set clocks {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
    return [lsort -unique $clocks]
  }

  # Trace a net back through combinational cells and through the
  # asynchronous pins of the registers that drive it. Returns the input
  # ports reached, the registers passed with an asynchronous pin and those
  # reached without one, which a reset must not come from.
  set traced {}
  proc trace_net {net} {
    global traced registers async_pins
    set name [get_full_name $net]
    if {[dict exists $traced $name]} {
      return [dict get $traced $name]
    }
    dict set traced $name {ports {} stages {} sources {}}
    set result {ports {} stages {} sources {}}
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        dict lappend result ports [get_full_name $port]
      }
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      set inputs {}
      if {![dict exists $registers $cell_name]} {
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
      } elseif {[dict exists $async_pins $cell_name]} {
        dict lappend result stages [list $cell_name [register_clocks $cell_name]]
        set inputs [dict get $async_pins $cell_name]
      } else {
        dict lappend result sources $cell_name
      }
      foreach pin $inputs {
        set input_net [get_nets -quiet -of_objects $pin]
        if {[llength $input_net] == 0} {
          continue
        }
        set found [trace_net $input_net]
        foreach key {ports stages sources} {
          dict set result $key [lsort -unique [concat [dict get $result $key] [dict get $found $key]]]
        }
      }
    }
    dict set traced $name $result
    return $result
  }

  # Print each register with an asynchronous pin
  puts [list counts [dict size $registers] [dict size $async_pins]]
  dict for {name pins} $async_pins {
    set found {ports {} stages {} sources {}}
    set pin_names {}
    foreach pin $pins {
      lappend pin_names [get_property $pin lib_pin_name]
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      set net_found [trace_net $net]
      foreach key {ports stages sources} {
        dict set found $key [lsort -unique [concat [dict get $found $key] [dict get $net_found $key]]]
      }
    }
    puts [list register $name [register_clocks $name] $pin_names [dict get $found ports] \
      [dict get $found stages] [dict get $found sources]]
  }
  puts done
  exit 0
}

set name check-reset-domains
set repository [file normalize [file join [file dirname [info script]] ..]]
set crossings_file $repository/tests/reset_domains/crossed_resets.tsv

# Clock ports and the reset port of each domain. A reset synchronizer
# passes its port through when scan_mode is high.
set domains {clk_det rst_det_n clk_sys rst_sys_n}
set bypass scan_mode

proc finish {name passed {reason ""}} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts "$name: $verdict[expr {$reason ne "" ? " ($reason)" : ""}]"
  exit [expr {$passed ? 0 : 1}]
}

# Read the arguments
set usage "usage: tclsh scripts/check_reset_domains.tcl ?--test WORK? NETLIST"
set test_work ""
if {[lindex $argv 0] eq "--test"} {
  set test_work [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
if {[llength $argv] != 1} {
  puts $usage
  finish $name 0 "no netlist given"
}
set netlist [file normalize [lindex $argv 0]]
if {![file isfile $netlist]} {
  finish $name 0 "missing netlist $netlist"
}

# Run the timer on a netlist and read its lines. A netlist that the check
# cannot judge raises an error.
proc read_registers {name netlist} {
  global env domains
  puts "$name: tracing the asynchronous pins of $netlist"
  set env(RESET_DOMAINS_NETLIST) $netlist
  set env(RESET_DOMAINS_CLOCKS) [dict keys $domains]
  if {[catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output]} {
    error "the timer stopped: [join [lrange [split $output \n] end-2 end] { }]"
  }
  set registers {}
  set unparsed {}
  set counts {}
  set done 0
  foreach line [split $output \n] {
    switch -- [lindex $line 0] {
      register {dict set registers [lindex $line 1] [lrange $line 2 end]}
      unparsed {lappend unparsed "[lindex $line 1] ([lindex $line 2])"}
      counts {set counts [lrange $line 1 end]}
      done {set done 1}
    }
  }
  if {!$done || [llength $counts] != 2} {
    error "no result from the timer"
  }
  if {[llength $unparsed] > 0} {
    error "[llength $unparsed] cells without a library view, first [lindex $unparsed 0]"
  }
  lassign $counts all with_pins
  if {$all == 0 || $with_pins == 0} {
    error "$all registers, $with_pins with an asynchronous pin"
  }
  puts "$name: $all registers, $with_pins with an asynchronous clear or set"
  return $registers
}

# Judge each register against the reset port of its own clock domain.
# Returns the faults, each a list of register, clock and text.
proc judge {name registers} {
  global domains bypass
  set faults {}
  set counted {}
  set synchronizers {}
  dict for {register found} $registers {
    lassign $found clocks pins ports stages sources
    if {[llength $clocks] == 0} {
      lappend faults [list $register none "no clock reaches its clock pin"]
      continue
    }
    if {[llength $clocks] > 1 || ![dict exists $domains $clocks]} {
      lappend faults [list $register $clocks "clocked by [join $clocks { and }], not by one domain"]
      continue
    }
    set clock $clocks
    set own [dict get $domains $clock]
    dict incr counted $clock
    foreach port $ports {
      if {$port eq $own || $port eq $bypass} {
        continue
      }
      if {$port in [dict values $domains]} {
        lappend faults [list $register $clock "[join $pins {, }] reached by $port"]
      } else {
        lappend faults [list $register $clock "[join $pins {, }] reached by port $port, which is no reset"]
      }
    }
    if {$own ni $ports} {
      lappend faults [list $register $clock "[join $pins {, }] not reached by $own"]
    }
    foreach stage $stages {
      lassign $stage stage_name stage_clocks
      dict set synchronizers $stage_name $stage_clocks
      if {$stage_clocks ne $clock} {
        lappend faults [list $register $clock "[join $pins {, }] passes $stage_name, clocked by [join $stage_clocks { and }]"]
      }
    }
    foreach source $sources {
      lappend faults [list $register $clock "[join $pins {, }] reached from $source, which has no asynchronous pin"]
    }
  }
  dict for {clock count} $counted {
    puts "$name: $count registers on $clock, whose reset port is [dict get $domains $clock]"
  }
  dict for {stage clocks} $synchronizers {
    puts "$name: reset synchronizer stage $stage on [join $clocks { and }]"
  }
  foreach fault $faults {
    lassign $fault register clock text
    puts "$name: register $register on $clock: $text"
  }
  return $faults
}

if {$test_work eq ""} {
  if {[catch {read_registers $name $netlist} registers]} {
    finish $name 0 $registers
  }
  set faults [judge $name $registers]
  if {[llength $faults] > 0} {
    set names [lsort -unique [lmap fault $faults {lindex $fault 0}]]
    finish $name 0 "[llength $names] registers break the reset domain rule"
  }
  finish $name 1 "every asynchronous clear and set comes from its own domain's reset port"
}

# Change one pin or the master of an instance in netlist text. Returns the
# text, or nothing where the instance or pin is not found.
proc edit_instance {text instance pattern replacement} {
  set start [string first "\\$instance " $text]
  if {$start < 0} {
    set start [string first " $instance (" $text]
  }
  if {$start < 0} {
    return ""
  }
  set start [string last "\n" $text $start]
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  if {[regsub $pattern $statement $replacement statement] != 1} {
    return ""
  }
  return [string replace $text $start $end $statement]
}

proc write_copy {name folder file text} {
  file mkdir $folder
  set path [file join [file normalize $folder] $file]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "$name: wrote $path"
  return $path
}

# Test mode: connect the asynchronous pin of one register of each domain to
# the other domain's reset port in a copy of the netlist, as the table in
# tests/ lists them, and expect the check to name each of them. Then expect
# it to refuse a copy with one of them on a master without a library view,
# and one with the other's clock pin tied low.
set test_name "$name test"
if {![file isfile $crossings_file]} {
  finish $test_name 0 "missing $crossings_file"
}
if {[catch {read_registers $test_name $netlist} registers]} {
  finish $test_name 0 "the check cannot run on $netlist: $registers"
}
set channel [open $netlist r]
set original [read $channel]
close $channel
set text $original
set channel [open $crossings_file r]
set crossings {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line clock pattern port
  set chosen ""
  dict for {register found} $registers {
    if {[lindex $found 0] eq $clock && [string match $pattern $register]} {
      set chosen $register
      break
    }
  }
  if {$chosen eq ""} {
    finish $test_name 0 "no register $pattern on $clock"
  }
  set text [edit_instance $text $chosen {\.(RESET_B|SET_B)\(\s*(\\\S+\s|[^()\s]*)\s*\)} ".\\1($port)"]
  if {$text eq ""} {
    finish $test_name 0 "cannot find the asynchronous pin of $chosen"
  }
  lappend crossings [list $chosen $clock $port]
  puts "$test_name: $chosen on $clock now takes $port"
}
close $channel
set broken [write_copy $test_name $test_work crossed_resets.v $text]

if {[catch {read_registers $test_name $broken} registers]} {
  finish $test_name 0 "the check cannot run on $broken: $registers"
}
set faults [judge $test_name $registers]
foreach crossing $crossings {
  lassign $crossing register clock port
  set named 0
  foreach fault $faults {
    if {[lindex $fault 0] eq $register && [lindex $fault 1] eq $clock && [string match "* reached by $port" [lindex $fault 2]]} {
      set named 1
    }
  }
  if {!$named} {
    finish $test_name 0 "the check did not name $register on $clock reached by $port"
  }
}
puts "$test_name: the check named all [llength $crossings] crossed registers"

# Put the first crossed register on a master that no library holds
set unknown [lindex $crossings 0 0]
set text [edit_instance $original $unknown {^(\s*)(\w+)} {\1\2_missing}]
if {$text eq ""} {
  finish $test_name 0 "cannot find the master of $unknown"
}
set copy [write_copy $test_name $test_work unknown_master.v $text]
if {![catch {read_registers $test_name $copy} message]} {
  finish $test_name 0 "the check read $copy with $unknown on an unknown master"
}
if {![string match "*cells without a library view, first $unknown *" $message]} {
  finish $test_name 0 "the check refused $copy for another reason: $message"
}
puts "$test_name: $message"

# Tie the clock pin of the second crossed register low
set clockless [lindex $crossings end 0]
set text [edit_instance $original $clockless {\.CLK\(\s*(\\\S+\s|[^()\s]*)\s*\)} ".CLK(1'b0)"]
if {$text eq ""} {
  finish $test_name 0 "cannot find the clock pin of $clockless"
}
set copy [write_copy $test_name $test_work tied_clock.v $text]
if {[catch {read_registers $test_name $copy} registers]} {
  finish $test_name 0 "the check cannot run on $copy: $registers"
}
set faults [judge $test_name $registers]
if {[lsearch -exact $faults [list $clockless none "no clock reaches its clock pin"]] < 0} {
  finish $test_name 0 "the check did not find $clockless without a clock"
}
finish $test_name 1 "the check named the crossed registers and refused an unknown master and a register without a clock, as it should"
