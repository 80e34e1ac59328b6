# Shared steps of the check scripts

set repository [file normalize [file join [file dirname [info script]] ..]]

# Work in the grade's own folder, which make passes in VERIFY_DIR
set verify_root $repository/build/verify
if {[info exists env(VERIFY_DIR)] && $env(VERIFY_DIR) ne ""} {
  set verify_root [file normalize $env(VERIFY_DIR)]
}

# Print the verdict and stop. A check that cannot run fails.
proc finish {name passed {reason ""}} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {$reason ne ""} {
    puts "$name: $verdict ($reason)"
  } else {
    puts "$name: $verdict"
  }
  exit [expr {$passed ? 0 : 1}]
}

proc require_file {name path} {
  if {![file isfile $path]} {
    finish $name 0 "missing input $path"
  }
}

# Run the simulator through the command that make passes in SIMULATE.
# Returns the exit code, 124 or more after a timeout.
proc simulate {name log args} {
  global env
  if {![info exists env(SIMULATE)] || $env(SIMULATE) eq ""} {
    finish $name 0 "no simulator command in SIMULATE"
  }
  set start [clock seconds]
  set status 0
  if {[catch {exec {*}$env(SIMULATE) -log $log {*}$args 2>@stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      puts "$name: $message"
      set status 2
    }
  }
  puts "$name: simulation finished in [expr {[clock seconds] - $start}] s with exit code $status, log $log"
  return $status
}

# Lines of a log that match a pattern
proc log_lines {log pattern} {
  set channel [open $log r]
  set found [lsearch -all -inline -regexp [split [read $channel] \n] $pattern]
  close $channel
  return $found
}

# Simulation views of the sky130 cells and SRAMs. The SRAM models are
# copied with their access messages off and a time unit added, because they
# would print two lines per read and write. The cells' flops and latches
# take unit_delay (empty or a delay such as #0.1).
proc sky130_views {name folder unit_delay} {
  global env
  if {![info exists env(PDK_ROOT)]} {
    finish $name 0 "PDK_ROOT is not set"
  }
  set kit $env(PDK_ROOT)/sky130A/libs.ref
  set cells $kit/sky130_fd_sc_hd/verilog
  set views [list -define FUNCTIONAL -define UNIT_DELAY=$unit_delay -library $cells/primitives.v \
    -library $cells/sky130_fd_sc_hd.v]
  foreach path [list $cells/primitives.v $cells/sky130_fd_sc_hd.v] {
    require_file $name $path
  }
  file mkdir $folder
  foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    set source $kit/sky130_sram_macros/verilog/$master.v
    require_file $name $source
    set channel [open $source r]
    set text [read $channel]
    close $channel
    if {[regsub {parameter VERBOSE = 1\M} $text {parameter VERBOSE = 0} text] != 1} {
      finish $name 0 "no VERBOSE parameter in $source"
    }
    set copy [file join $folder $master.v]
    set channel [open $copy w]
    puts $channel "`timescale 1ns/1ps"
    puts -nonewline $channel $text
    close $channel
    lappend views $copy
  }
  return $views
}

# Simulation views of the IHP cells and SRAMs
proc ihp_views {name} {
  global env
  if {![info exists env(PDK_ROOT)]} {
    finish $name 0 "PDK_ROOT is not set"
  }
  set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cells $kit/sg13g2_stdcell/verilog
  set memories $kit/sg13g2_sram/verilog
  set views [list -define FUNCTIONAL -library $cells/sg13g2_udp.v -library $cells/sg13g2_stdcell.v]
  foreach path [list $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v] {
    require_file $name $path
  }
  foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x16_c2_bm_bist
      RM_IHPSG13_2P_core_behavioral_bm_bist_ideal} {
    require_file $name $memories/$master.v
    lappend views $memories/$master.v
  }
  return $views
}

# Copy the RTL below COPY, keeping each file's place under the RTL folder,
# the one that holds gimlet_vd.sv, and return the copies' paths. ECO levels
# and the memory derivative read a patched copy outside rtl/.
proc copy_rtl {name rtl_files copy} {
  set top_file [lsearch -inline -glob $rtl_files */rtl/gimlet_vd.sv]
  if {$top_file eq ""} {
    finish $name 0 "no rtl/gimlet_vd.sv among the RTL files"
  }
  set root [file dirname $top_file]
  set copies {}
  foreach path $rtl_files {
    if {![string match $root/* $path]} {
      finish $name 0 "$path lies outside $root"
    }
    set relative rtl/[string range $path [string length $root/] end]
    file mkdir [file dirname $copy/$relative]
    file copy $path $copy/$relative
    lappend copies $copy/$relative
  }
  return $copies
}
