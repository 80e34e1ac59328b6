# Hand-off constraints check of one mode and corner

source [file join [file dirname [info script]] config.tcl]
source $FLOW_ROOT/flow/stages.tcl

# Keep to four threads beside the other jobs on the machine
sta::set_thread_count 4

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
set HANDOFF_DIR [setting_from_env HANDOFF_DIR $FLOW_ROOT/build/handoff]
set CHECK_DIR [setting_from_env CHECK_DIR $RESULTS_DIR/handoff_check/sdc]
set figures_file $CHECK_DIR/${view}_${mode}_$corner.txt
file mkdir $CHECK_DIR

# Port paths that are compared, each with its ports and the side they lie
# on. The scan ports are compared in shift mode, where they shift.
set PORT_PATHS {
  samples         input  {sample_valid sample_start sample_a* sample_b*}
  stream_in       input  {stream_valid stream_data*}
  bus_in          input  {bus_in_data* bus_in_ctrl*}
  decisions       output {decision_*}
  stream_ready    output {stream_ready}
  bus_out         output {bus_out_data* bus_out_ctrl*}
}
if {$mode eq "shift"} {
  lappend PORT_PATHS scan_in input {scan_in*} scan_out output {scan_out*}
}

proc fail {message} {
  puts "check_handoff_sdc: FAIL $message"
  exit 1
}

proc require_file {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

# Worst setup and hold slack of the paths through a group of ports, or none
# where an exception removes the check
proc port_slacks {side patterns} {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    fail "no port matches $patterns"
  }
  set slacks {}
  foreach delay {max min} {
    if {$side eq "input"} {
      set ends [find_timing_paths -from $ports -path_delay $delay -sort_by_slack]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $delay -sort_by_slack]
    }
    if {[llength $ends]} {
      lappend slacks [format %.4f [get_property [lindex $ends 0] slack]]
    } else {
      lappend slacks none
    }
  }
  if {[lindex $slacks 0] eq "none"} {
    fail "no setup path through $patterns"
  }
  return $slacks
}

# Refuse hand-off constraints that need the build machine, before timing
# them: a source command, or any absolute path, even in a comment
if {$view eq "handoff"} {
  set sdc_file $HANDOFF_DIR/$mode.sdc
  require_file $sdc_file
  set channel [open $sdc_file r]
  set lines [split [read $channel] \n]
  close $channel
  set refused 0
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {(?:^|[;\[\{])\s*source\M} $line]} {
      puts "check_handoff_sdc: [file tail $sdc_file] line $number runs source: [string trim $line]"
      incr refused
    }
    if {[regexp {(?:^|[\s\{\[\"=])(/[^\s\}\]\";]+)} $line -> path]} {
      puts "check_handoff_sdc: [file tail $sdc_file] line $number names the absolute path $path"
      incr refused
    }
  }
  if {$refused} {
    fail "[file tail $sdc_file] depends on the build machine in $refused lines"
  }
  puts "check_handoff_sdc: [file tail $sdc_file] has no source command and no absolute path"
} else {
  set sdc_file [dict get $MODES $mode]
  require_file $sdc_file
}

# Read the hand-off netlist with this corner's parasitics. The flat session
# reads the abstracts too, because at_mean_arrival leaves out the instances
# that they name as macros.
set netlist $HANDOFF_DIR/$DESIGN_NAME.v
set spef_file $HANDOFF_DIR/${DESIGN_NAME}_$corner.spef
set cell_lib $SC_LIB_DIR/sky130_fd_sc_hd__$corner.lib
foreach path [list $netlist $spef_file $cell_lib {*}$SRAM_LIBS] {
  require_file $path
}
if {$view eq "flat"} {
  foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
    require_file $lef
    read_lef $lef
  }
}
read_liberty $cell_lib
foreach lib $SRAM_LIBS {
  read_liberty $lib
}
read_verilog $netlist
link_design $DESIGN_NAME
read_spef $spef_file
puts "check_handoff_sdc: $view $mode $corner read [file tail $netlist] and [file tail $spef_file]"

# Read the constraints: the flat session with the sign-off procedures after
# the tree, as sign-off does, and the hand-off session with the corner that
# it times
if {$view eq "flat"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
} else {
  set ::gimlet_vd_corner $corner
  read_sdc $sdc_file
  if {[llength [info commands *mean_arrival]] || [namespace exists ::clock_arrival]} {
    fail "[file tail $sdc_file] loaded the sign-off procedures"
  }
}
set_propagated_clock [all_clocks]
puts "check_handoff_sdc: $view $mode $corner read [file tail $sdc_file]"

# Write the worst slack of each group of port paths
set channel [open $figures_file.new w]
puts $channel "view $view mode $mode corner $corner"
foreach {label side patterns} $PORT_PATHS {
  lassign [port_slacks $side $patterns] setup hold
  puts $channel "$label $setup $hold"
  puts [format "check_handoff_sdc: %-6s %-5s %-12s %-12s setup %8s hold %8s" \
    $view $mode $corner $label $setup $hold]
}
close $channel
file rename -force $figures_file.new $figures_file
puts "check_handoff_sdc: wrote $figures_file"
