# Gimlet-VD register clock arrival of one mode and corner

source [file join [file dirname [info script]] config.tcl]
source $FLOW_ROOT/flow/stages.tcl

# Keep to four threads beside the other jobs on the machine
set_thread_count 4

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc_file [dict get $MODES $mode]
set arrival_file $::env(ARRIVAL_FILE)
set HANDOFF_DIR [setting_from_env HANDOFF_DIR $FLOW_ROOT/build/handoff]

# Find the clocks whose port budgets count from the mean arrival
set channel [open $sdc_file r]
set calls [regexp -all -inline -- {at_mean_arrival\s+\w+} [read $channel]]
close $channel
set clocks [lsort -unique [lmap call $calls {lindex $call 1}]]
if {![llength $clocks]} {
  puts "handoff_arrival: FAIL [file tail $sdc_file] measures no clock arrival"
  exit 1
}

# Read the hand-off netlist and this corner's parasitics. The abstracts tell
# at_mean_arrival which instances are macros, which it leaves out of the
# mean.
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_liberty $SC_LIB_DIR/sky130_fd_sc_hd__$corner.lib
foreach lib $SRAM_LIBS {
  read_liberty $lib
}
read_verilog $HANDOFF_DIR/$DESIGN_NAME.v
link_design $DESIGN_NAME
read_spef $HANDOFF_DIR/${DESIGN_NAME}_$corner.spef

# Read the constraints as sign-off does, one corner alone and after the tree
set ::clock_tree_built 1
read_sdc $sdc_file

# Write the constraints as the timer holds them, with each reference pin
# that at_mean_arrival picked in place of its call
file mkdir [file dirname $arrival_file]
set resolved_file [file rootname $arrival_file].sdc
write_sdc -no_timestamp $resolved_file
set channel [open $resolved_file r]
set references [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
      $line -> side clock pin]} {
    dict set references $clock $pin 1
  }
}
close $channel

# Record the early and late arrival after the clock's rising edge at the
# one reference pin of each clock
set channel [open $arrival_file.new w]
puts $channel [list mode $mode corner $corner]
foreach clock $clocks {
  if {![dict exists $references $clock]} {
    puts "handoff_arrival: FAIL no port delay of $clock has a reference pin"
    exit 1
  }
  set names [dict keys [dict get $references $clock]]
  if {[llength $names] != 1} {
    puts "handoff_arrival: FAIL the port delays of $clock count from [llength $names] pins: $names"
    exit 1
  }
  set name [lindex $names 0]
  set pin [get_pins $name]
  set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  set early [expr {[get_property $pin arrival_min_rise] - $edge}]
  set late [expr {[get_property $pin arrival_max_rise] - $edge}]
  puts $channel [list $clock $name [format %.4f $early] [format %.4f $late]]
  puts [format "handoff_arrival: %s %s %s early %.4f late %.4f ns at %s" $mode $corner $clock $early $late $name]
}
close $channel
file rename -force $arrival_file.new $arrival_file
