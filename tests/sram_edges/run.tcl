# Edge proof of the sky130 SRAM wrapper

source [file join [file dirname [info script]] .. .. scripts check_common.tcl]
set test [expr {[lindex $argv 0] eq "--test"}]
set name [expr {$test ? "test-sram-edges-proof" : "prove-sram-edges"}]
set tasks [expr {$test ? {access_only} : {words256 words512 words1024 reach}}]
set script $repository/tests/sram_edges/sram_edges.sby
set fault $repository/tests/sram_gate/access_edges_only.patch
set prefix build/verify/sram_edges/run
set release_dir build/release_1.1
if {[info exists env(RELEASE_RTL_DIR)]} {
  set release_dir $env(RELEASE_RTL_DIR)
}
require_file $name $script
require_file $name $fault
cd $repository

# Break a copy of the wrapper for the test, as the bench's own test does
if {$test} {
  set copy build/verify/sram_edges/access_only
  file delete -force $copy
  file mkdir $copy/rtl/kit/sky130
  file copy rtl/kit/sky130/sram_2p.sv $copy/rtl/kit/sky130/sram_2p.sv
  if {[catch {exec patch -p1 -d $copy --input $fault} message]} {
    puts $message
    finish $name 0 "the deliberate fault no longer applies to the wrapper"
  }
  puts "$name: wrapper copied to $copy with the port gates enabled by the port enables alone"
}

# Run the tasks, three at a time
file mkdir [file dirname $prefix]
puts "$name: running [join $tasks {, }]"
set start [clock seconds]
if {[catch {exec sby -f -j 3 --prefix $prefix $script {*}$tasks >@stdout 2>@stderr} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS"} {
    finish $name 0 "sby did not run: $message"
  }
}
puts "$name: sby finished in [expr {[clock seconds] - $start}] s"

# Read each task's verdict
set verdicts {}
foreach task $tasks {
  set status_file ${prefix}_$task/status
  if {![file isfile $status_file]} {
    finish $name 0 "task $task left no status"
  }
  set channel [open $status_file r]
  set verdict [lindex [read $channel] 0]
  close $channel
  puts "  $task: $verdict"
  dict set verdicts $task $verdict
}

# Judge the verdicts
# The broken wrapper drops the deselected edge, and the rule must fail with
# a trace.
if {$test} {
  if {[dict get $verdicts access_only] ne "FAIL"} {
    finish $name 0 "the proof on the wrapper without deselected edges did not fail"
  }
  set trace ${prefix}_access_only/engine_0/trace.vcd
  require_file $name $trace
  puts "$name: the proof on the wrapper without deselected edges fails, see $trace"
} else {
  dict for {task verdict} $verdicts {
    if {$verdict ne "PASS"} {
      finish $name 0 "task $task ended in $verdict"
    }
  }
}

# Compare every other macro pin with release 1.1's wrapper
# Both wrappers are read with the macro as a black box, whose pins become
# ports of the wrapper, and a miter asks for any input on which one pin
# differs. The clock pins are taken out, since the edge rule above covers
# them. The test keeps them in, and the miter must then find a difference.
set release_wrapper $release_dir/rtl/kit/sky130/sram_2p.sv
require_file $name $release_wrapper
set masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set boxed [join [lmap master $masters {string cat "--blackboxed-module " $master}]]
set sizes [expr {$test ? {256 32 g_256x32} : {256 32 g_256x32 512 32 g_512x32 1024 8 g_1024x8}}]
foreach {words bits block} $sizes {
  set commands {}
  foreach {design files} [list gold [list $release_wrapper] \
      gate {rtl/kit/sky130/sram_2p.sv rtl/kit/sky130/clock_gate.sv rtl/edge_check.sv tests/sram_edges/gate_cell.sv}] {
    lappend commands "read_verilog -sv -lib tests/sram_edges/macros.sv" \
      "read_slang --ignore-assertions -G WORDS=$words -G BITS=$bits --top sram_2p $boxed [join $files]" \
      "proc" "expose -evert sram_2p/c:$block.u_macro" "rename sram_2p $design"
    if {!$test} {
      lappend commands "delete -port $design/$block.u_macro.clk0 $design/$block.u_macro.clk1"
    }
    # Take out the reset and test mode ports, which only the assertions read
    if {$design eq "gate"} {
      lappend commands "delete -port gate/wr_rst_n gate/rd_rst_n gate/scan_en gate/scan_mode"
    }
    lappend commands "opt_clean" "design -stash $design"
  }
  lappend commands "design -copy-from gold -as gold gold" "design -copy-from gate -as gate gate" \
    "miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter" "hierarchy -top miter" "async2sync" \
    "sat -verify -prove-asserts -seq 1 miter"
  set log build/verify/sram_edges/[expr {$test ? "pins_with_clocks" : "pins"}]_$words.log
  set status [catch {exec yosys -l $log -p [join $commands "; "] >/dev/null 2>/dev/null}]
  set proved [llength [log_lines $log {SAT proof finished - no model found: SUCCESS}]]
  set refuted [llength [log_lines $log {SAT proof finished - model found: FAIL}]]
  puts "  pins of the $words-word wrapper: [expr {$proved ? "equal" : ($refuted ? "differ" : "no answer")}], log $log"
  if {$test} {
    if {!$refuted} {
      finish $name 0 "the pin comparison with the clock pins kept found no difference"
    }
  } elseif {$status || !$proved} {
    finish $name 0 "the macro pins of the $words-word wrapper are not proved equal to release 1.1's, see $log"
  }
}
if {$test} {
  finish $name 1 "both proofs fail on their broken input, as they should"
}
finish $name 1 "every task passed, and every macro pin but the clocks equals release 1.1's"
