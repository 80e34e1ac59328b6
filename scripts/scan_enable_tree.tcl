# Scan enable tree delay

# The timer runs this file again for each level, with the netlist and
# parasitics in the environment, and prints one result line.
if {[info commands read_liberty] ne ""} {
  set corner ss_100C_1v60
  foreach lib [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
    {*}[lsort [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]]] {
    read_liberty $lib
  }
  read_verilog $::env(SCAN_ENABLE_NETLIST)
  link_design gimlet_vd
  read_spef $::env(SCAN_ENABLE_SPEF)

  # Drive the port as the constraints do, with the late OCV derate
  set port [get_ports $::env(SCAN_ENABLE_PORT)]
  create_clock -name tester -period 40.0
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $port
  set_input_delay 0.0 -clock tester $port
  set_timing_derate -late -cell_delay -net_delay 1.05

  # Refuse parasitics of another layout
  # Only a driver that has loads must be annotated. Tie cells, spares and
  # antenna loads drive nothing.
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set stray 0
  foreach {- name} [regexp -all -inline -line {^\s+(\S+)$} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr stray
    }
  }
  if {$stray} {
    puts "scan_enable_tree: $stray loaded drivers have no parasitics"
    exit 1
  }

  # Take the latest arrival from the port at every scan enable pin
  # The SRAM port clock gates tie their test enable low, so that shift never
  # clocks an SRAM. Their pins are counted apart.
  set pins [get_pins */SCE]
  set arrival {}
  foreach end [sta::find_timing_paths -path_delay max -unconstrained -from $port -to $pins \
      -group_path_count [llength $pins] -endpoint_path_count 1] {
    dict set arrival [get_full_name [$end pin]] [sta::time_sta_ui [$end data_arrival_time]]
  }
  set reached 0
  set tied 0
  set unreached {}
  set worst -1.0
  set worst_pin ""
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied
    } elseif {![dict exists $arrival $name]} {
      lappend unreached $name
    } else {
      incr reached
      if {[dict get $arrival $name] > $worst} {
        set worst [dict get $arrival $name]
        set worst_pin $name
      }
    }
  }
  puts "unreached_pins [llength $unreached] [lrange $unreached 0 4]"
  puts "result $worst $reached $tied $worst_pin"
  exit 0
}

# Arguments
set usage "usage: tclsh scripts/scan_enable_tree.tcl \[--test\] \[--allowed NS\] LEVEL NETLIST SPEF ..."
set test 0
set allowed 55.0
set levels {}
for {set at 0} {$at < [llength $argv]} {incr at} {
  set word [lindex $argv $at]
  if {$word eq "--test"} {
    set test 1
  } elseif {$word eq "--allowed"} {
    set allowed [lindex $argv [incr at]]
    if {![string is double -strict $allowed]} {
      puts stderr $usage
      exit 2
    }
  } else {
    lappend levels $word
  }
}
if {![llength $levels] || [llength $levels] % 3} {
  puts stderr $usage
  exit 2
}

# Measure one level; a missing file or result line is an error
proc measure {level netlist spef port} {
  foreach file [list $netlist $spef] {
    if {![file isfile $file]} {
      error "$level: missing $file"
    }
  }
  set ::env(SCAN_ENABLE_NETLIST) $netlist
  set ::env(SCAN_ENABLE_SPEF) $spef
  set ::env(SCAN_ENABLE_PORT) $port
  if {[catch { exec sta -no_init -no_splash -exit [info script] 2>@1 } output]} {
    error "$level: the timer stopped: [join [lrange [split $output \n] end-1 end] { }]"
  }
  if {![regexp -line {^unreached_pins (\d+)(.*)$} $output -> count names]
      || ![regexp -line {^result (\S+) (\d+) (\d+) (\S*)$} $output -> delay pins tied pin]} {
    error "$level: no result line in the timer's output"
  }
  if {$pins == 0} {
    error "$level: $port reaches no scan enable pin"
  }
  if {$count} {
    error "$level: $count scan enable pins are not reached from $port:$names"
  }
  return [list $delay $pins $tied $pin]
}

# Judge the figures against the protocol
# scan_en is forced at 5 ns of the vector before the one whose clocks rise at
# 20 ns, so it has 55 ns to settle at every scan enable pin.
proc judge {figures allowed} {
  set failed 0
  puts [format "%-20s %9s %9s %7s %5s  %s" level delay_ns margin_ns pins tied "latest pin"]
  dict for {level figure} $figures {
    lassign $figure delay pins tied pin
    set margin [expr {$allowed - $delay}]
    puts [format "%-20s %9.3f %9.3f %7d %5d  %s" $level $delay $margin $pins $tied $pin]
    if {$margin < 0} {
      set failed 1
    }
  }
  return $failed
}

set figures {}
foreach {level netlist spef} $levels {
  puts "scan_enable_tree: timing $level"
  if {[catch { measure $level $netlist $spef scan_en } figure]} {
    puts "scan_enable_tree: FAIL $figure"
    exit 1
  }
  dict set figures $level $figure
}

if {!$test} {
  puts "scan_enable_tree: allowed $allowed ns at ss_100C_1v60"
  if {[judge $figures $allowed]} {
    puts "scan_enable_tree: FAIL the scan enable tree is slower than the protocol allows"
    exit 1
  }
  puts "scan_enable_tree: PASS"
  exit 0
}

# Test: the check must fail with the allowed time just below the largest
# figure, and on a port that reaches no scan enable pin
set largest [tcl::mathfunc::max {*}[lmap figure [dict values $figures] { lindex $figure 0 }]]
set tight [format %.3f [expr {$largest - 0.01}]]
puts "scan_enable_tree: test with $tight ns allowed"
if {![judge $figures $tight]} {
  puts "scan_enable_tree: FAIL the test passed a tree slower than the allowed time"
  exit 1
}
puts "scan_enable_tree: fails as it must"
lassign [lrange $levels 0 2] level netlist spef
puts "scan_enable_tree: test with scan_mode in place of scan_en on $level"
if {![catch { measure $level $netlist $spef scan_mode } message]} {
  puts "scan_enable_tree: FAIL the test found a figure from scan_mode"
  exit 1
}
puts "scan_enable_tree: $message"
puts "scan_enable_tree: PASS the check fails on both bad inputs"
exit 0
