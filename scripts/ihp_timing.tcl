# IHP reference timing

set netlist $env(IHP_NETLIST)
set corner $env(IHP_CORNER)
set out $env(IHP_TIMING_DIR)
file mkdir $out
puts "ihp_timing: $netlist at the $corner corner, reports in $out"

# Pick the Liberty views of the corner. The SRAMs have no fast view at the
# cells' -40 C, so the fast corner takes their -55 C view.
switch -- $corner {
  slow {
    set cell_view slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_view fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    puts "ihp_timing: FAIL (unknown corner $corner)"
    exit 1
  }
}

# Read the cells and the SRAMs
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}

# Read the netlist
read_verilog $netlist
link_design gimlet_vd

# Read the functional constraints with the kit's own port driver. They are
# sourced rather than read with read_sdc, so that port_driver is seen.
set port_driver sg13g2_buf_4
source constraints/func.sdc

# Report the worst setup and hold path of each path group. Data paths are
# grouped by the clock of their end, the crossings that set_max_delay bounds
# stand in "path delay", and reset recovery and removal in "asynchronous".
set summary [open $out/summary_$corner.tsv w]
puts $summary "corner\tcheck\tgroup\tslack_ns\tfailing_endpoints\tstartpoint\tendpoint"
set report $out/paths_$corner.txt
file delete $report
foreach check {max min} {
  set check_name [expr {$check eq "max" ? "setup" : "hold"}]
  foreach group [list clk_det clk_sys "path delay" asynchronous] {
    set ends [find_timing_paths -path_delay $check -path_group [list $group] -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $summary "$corner\t$check_name\t$group\tnone\t0\t\t"
      puts "ihp_timing: $check_name $group: no path"
      continue
    }
    set end [lindex $ends 0]
    set slack [format %.3f [get_property $end slack]]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set failing [llength [find_timing_paths -path_delay $check -path_group [list $group] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]]
    puts $summary "$corner\t$check_name\t$group\t$slack\t$failing\t$start\t$finish"
    puts "ihp_timing: $check_name $group: slack $slack, $failing failing endpoints, from $start to $finish"
    report_checks -path_delay $check -path_group [list $group] -fields {slew cap fanout} -digits 3 >> $report
  }
}
close $summary

# Count the pins over the slew, load and fan-out limits
set limit_report $out/limit_pins_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limit_report
set channel [open $limit_report r]
set section ""
set counts [dict create "max slew" 0 "max capacitance" 0 "max fanout" 0]
foreach line [split [read $channel] \n] {
  if {[dict exists $counts $line]} {
    set section $line
  } elseif {$section ne "" && [string match "*(VIOLATED)" $line]} {
    dict incr counts $section
  }
}
close $channel
set limits [open $out/limits_$corner.txt w]
dict for {limit count} $counts {
  puts $limits "[string map {{ } _} $limit]\t$count"
  puts "ihp_timing: $count pins over the $limit limit"
}
close $limits
puts "ihp_timing: done"
