# Limiting paths of the routed layout

source [file join [file dirname [info script]] config.tcl]

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set out_file $::env(PATHS_OUT)
set sdc_file [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $SDC_FILE}]

proc fail {message} {
  puts "limiting_paths: FAIL $message"
  exit 1
}

# Load the corner
read_liberty $SC_LIB_DIR/sky130_fd_sc_hd__$corner.lib
foreach lib $SRAM_LIBS {
  read_liberty $lib
}

# Read the routed netlist with extracted parasitics, or a placed DEF with
# wires estimated from the placement (openroad only)
if {[info exists ::env(PATHS_DEF)]} {
  foreach path [list $::env(PATHS_DEF) $sdc_file] {
    if {![file isfile $path]} {
      fail "missing $path"
    }
  }
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
  read_def $::env(PATHS_DEF)
  set ::clock_tree_built [setting_from_env PATHS_TREE 1]
  read_sdc $sdc_file
  source $RC_FILE
  estimate_parasitics -placement
  puts "limiting_paths: [file tail $::env(PATHS_DEF)] with wires estimated from the placement"
} else {
  set netlist [setting_from_env PATHS_NETLIST $RESULTS_DIR/final.v]
  set spef_file [setting_from_env PATHS_SPEF $RESULTS_DIR/final_$corner.spef]
  foreach path [list $netlist $spef_file $sdc_file] {
    if {![file isfile $path]} {
      fail "missing $path"
    }
  }
  read_verilog $netlist
  link_design $DESIGN_NAME
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set out [open $out_file w]
puts "limiting_paths: $mode at $corner, writing $out_file"

# Name the unit of a path's start or end
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port [get_full_name $pin]"
  }
  set name [get_full_name [$pin instance]]
  if {[regexp {^(u_[a-z_0-9]+)} $name -> unit]} {
    return $unit
  }
  return $name
}

proc is_macro_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  string match sky130_sram_* [get_property [$pin instance] ref_name]
}

# Sort a path into the kinds of the budget table: a crossing between the
# clocks, reset recovery, a port path, an SRAM read or write, the ACS
# recursion, the adaptation sum into the expected table, or other
proc path_kind {start end launch capture role} {
  if {$launch ne $capture} {
    return crossing
  }
  if {[string match recovery* $role] || [string match removal* $role]} {
    return recovery
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return port
  }
  if {[is_macro_pin $start]} {
    return sram_read
  }
  if {[is_macro_pin $end]} {
    return sram_write
  }
  if {[unit_of $start] eq "u_acs_array" && [unit_of $end] eq "u_acs_array"} {
    return acs
  }
  if {[unit_of $start] eq "u_target_adapt" && [unit_of $end] eq "u_expected_table"} {
    return adaptation
  }
  return other
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

# Write one path end as a line of fields
proc path_fields {path_end} {
  set path [$path_end path]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  set role [$path_end check_role]
  list [format %.3f [get_property $path_end slack]] [path_kind $start $end $launch $capture $role] \
    [unit_of $start] [unit_of $end] $launch $capture \
    [get_full_name $start] [get_full_name $end]
}

proc emit {section args} {
  puts $::out [join [list $section {*}$args] \t]
  flush $::out
}

# Worst setup endpoints of each clock
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set ends [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    emit setup_$clock {*}[path_fields $path_end]
  }
}

# Worst register-to-register setup path of each clock
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set registers [all_registers -clock $clock -clock_pins]
  set ends [find_timing_paths -path_delay max -from $registers -to [all_registers -clock $clock -data_pins] -group_path_count 1 \
    -sort_by_slack]
  foreach path_end $ends {
    emit internal_$clock {*}[path_fields $path_end]
  }
}

# Worst setup path of each kind into either clock
set kinds {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set fields [path_fields $path_end]
  set kind [lindex $fields 1]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind 1
    emit worst_kind {*}$fields
  }
}

# Clock arrival at the registers of each clock: earliest, mean and latest
# late arrival, and their spread, which bounds the skew
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    fail "no register clock pins of $clock"
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  emit clock_arrival $clock [llength $arrivals] [format %.3f [lindex $arrivals 0]] [format %.3f $mean] \
    [format %.3f [lindex $arrivals end]] [format %.3f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Worst hold endpoints of each clock
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set ends [find_timing_paths -path_delay min -to [get_clocks $clock] -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    emit hold_$clock {*}[path_fields $path_end]
  }
}

# SRAM read paths, by instance
# The growth factor is the multiple of the typical view's clock-to-output
# delay that leaves zero slack with every other delay unchanged.
set sram_derate 1.10
# The memory derivative has six SRAMs, every other level eight
set sram_count [expr {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) eq "gimlet_vd_m" ? 6 : 8}]
set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $srams] != $sram_count} {
  fail "[llength $srams] SRAMs found, not $sram_count"
}
foreach inst $srams {
  set outputs [get_pins -of $inst -filter "direction == output"]
  set ends [find_timing_paths -path_delay max -from $outputs -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no read path from [get_full_name $inst]"
  }
  set path_end [lindex $ends 0]

  # Take every figure of the path first, since a pin query below can update
  # the timing and free the path
  set start [get_property $path_end startpoint]
  set slack [get_property $path_end slack]
  set fall_edge [expr {[lindex [[get_property $path_end startpoint_clock] waveform] 1] * 1e9}]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  set end_name [get_full_name [get_property $path_end endpoint]]
  set start_name [get_full_name $start]

  # The read data leaves on the falling edge of its port's clock
  if {![regexp {/dout(\d)\[\d+\]$} $start_name -> port]} {
    fail "the worst read path of [get_full_name $inst] starts at $start_name"
  }
  set clock_pin [get_pins [get_full_name $inst]/clk$port]
  set start_arrival [expr {max([get_property $start arrival_max_rise], [get_property $start arrival_max_fall])}]
  set sram_delay [expr {$start_arrival - [get_property $clock_pin arrival_max_rise] - $fall_edge}]
  if {$sram_delay <= 0 || $sram_delay > 3.0} {
    fail "no clock-to-output delay on the worst read path of [get_full_name $inst]"
  }
  set factor [expr {($sram_delay + $slack) / ($sram_delay / $sram_derate)}]
  emit sram_read [format %.3f $slack] [format %.3f $sram_delay] [format %.2f $factor] \
    [get_full_name $inst] $capture $start_name $end_name
}

# Hold at the inputs of each SRAM, with its port clocks behind their gates
foreach inst $srams {
  set inputs [get_pins -of $inst -filter "direction == input"]
  set ends [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no hold check at the inputs of [get_full_name $inst]"
  }
  emit sram_hold [get_full_name $inst] {*}[path_fields [lindex $ends 0]]
}

# Setup of each clock gate's enable
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  set ends [find_timing_paths -path_delay max -to [get_pins -of $gate -filter "lib_pin_name == GATE"] \
    -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no setup check at the enable of [get_full_name $gate]"
  }
  emit gate_setup [get_full_name $gate] {*}[path_fields [lindex $ends 0]]
}

# Worst port path of each interface, setup and hold
set interfaces {
  samples      input  {sample_valid sample_start sample_a* sample_b*}
  stream_in    input  {stream_valid stream_data*}
  bus_in       input  {bus_in_data* bus_in_ctrl*}
  scan_in      input  {scan_in*}
  decisions    output {decision_*}
  stream_ready output {stream_ready}
  bus_out      output {bus_out_data* bus_out_ctrl*}
  scan_out     output {scan_out*}
}
foreach {name side patterns} $interfaces {
  set ports [get_ports $patterns]
  foreach delay {max min} {
    if {$side eq "input"} {
      set ends [find_timing_paths -from $ports -path_delay $delay -sort_by_slack]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $delay -sort_by_slack]
    }
    if {![llength $ends]} {
      emit port_$delay $name none
      continue
    }
    emit port_$delay $name {*}[path_fields [lindex $ends 0]]
  }
}

close $out
puts "limiting_paths: done"
