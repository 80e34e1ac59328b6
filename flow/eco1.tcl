# ECO 1 on a routed base

source [file join [file dirname [info script]] config.tcl]
source $FLOW_ROOT/flow/stages.tcl
set_thread_count $THREADS

set BASE_DIR $::env(BASE_RESULTS_DIR)
set ECO_REPORT $REPORTS_DIR/eco1.txt
file mkdir $REPORTS_DIR
set report [open $ECO_REPORT w]
proc note {text} {
  puts "eco1: $text"
  puts $::report $text
  flush $::report
}

# Read the base's final database in both modes
define_scenes
read_db $BASE_DIR/final.odb
set ::clock_tree_built 1
read_modes
source $RC_FILE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "base [file normalize $BASE_DIR/final.odb]"

# Longest spare-to-spare segment and the layers of the new wiring
set SEGMENT_LIMIT 650
# rev_valid's register is weak and loaded, so a mux farther than this takes
# rev_valid through a spare buf_4 beside the register
set VALID_RELAY_LIMIT 50
set ECO_TOP_LAYER met3

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc register_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Logic function of a cell's output pin, as a Tcl expression over its inputs
proc pin_function {inst pin} {
  set master [[$inst getMaster] getName]
  set lib_pin [get_lib_pins */$master/$pin]
  set function [get_property [lindex $lib_pin 0] function]
  if {$function eq ""} {
    error "eco1: $master/$pin has no function"
  }
  return [string map {* & + |} $function]
}

# Value of NET under the leaf values in LEAVES (a dict of net names), or
# "open" where the cone reaches another leaf or a register
proc evaluate {net leaves depth} {
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  set output [driver $net]
  if {$output eq "NULL" || $depth == 0} {
    return open
  }
  set inst [$output getInst]
  if {[is_register $inst] || [[$inst getMaster] isBlock]} {
    return open
  }
  set values {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set value [evaluate [$iterm getNet] $leaves [expr {$depth - 1}]]
      if {$value eq "open"} {
        return open
      }
      lappend values [[$iterm getMTerm] getName] $value
    }
  }
  set function [pin_function $inst [[$output getMTerm] getName]]
  set pins [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $values]]
  set mapping {}
  foreach pin $pins {
    lappend mapping $pin [dict get $values $pin]
  }
  return [expr [string map $mapping $function]]
}

# Nets of a cone, driven by gates within DEPTH of NET
proc cone_nets {net depth} {
  set nets [list $net]
  set output [driver $net]
  if {$output eq "NULL" || $depth == 0} {
    return $nets
  }
  set inst [$output getInst]
  if {[is_register $inst] || [[$inst getMaster] isBlock]} {
    return $nets
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets {*}[cone_nets [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $nets]
}

source $FLOW_ROOT/flow/netlist.tcl

# Find the error flag's register and its zero test
set zero_flag [register_named u_target_adapt.sign_zero_a*]
set zero_net [[$zero_flag findITerm D] getNet]
note "sign_zero_a: [$zero_flag getName], input net [$zero_net getName]"

# Find the pair's no-neighbor bit. Synthesis merges the decision_no_neighbor
# register's enable into the gates ahead of it, and with it rev_valid, which
# the bit itself contains. The bit with rev_valid high is the cut of that
# cone that the register takes when rev_valid is high; with rev_valid low the
# bit is no_neighbor_state. A spare mux rebuilds the whole bit from the two.
set flag_register [register_named u_decision_output.decision_no_neighbor*]
set state_register [register_named u_decision_output.no_neighbor_state*]
set valid_register [register_named u_output_reversal.rev_valid*]
set flag_input [[$flag_register findITerm D] getNet]
set flag_output [[$flag_register findITerm Q] getNet]
set state_output [[$state_register findITerm Q] getNet]
set valid_output [[$valid_register findITerm Q] getNet]
set matches {}
foreach candidate [cone_nets $flag_input 4] {
  if {[$candidate getId] in [list [$flag_input getId] [$flag_output getId] [$valid_output getId]]} {
    continue
  }
  set fits 1
  foreach valid {0 1} {
    foreach held {0 1} {
      foreach bit {0 1} {
        set leaves [dict create [$candidate getName] $bit [$valid_output getName] $valid [$flag_output getName] $held]
        set value [evaluate $flag_input $leaves 6]
        if {$value eq "open" || $value != ($valid ? $bit : $held)} {
          set fits 0
        }
      }
    }
  }
  if {$fits} {
    lappend matches $candidate
  }
}

# Find a gate of the cone that takes rev_valid on one input. Some netlists
# merge rev_valid into the gate that forms the bit, so that no net carries
# the bit: the register then takes NOR(G, NOR(flag, rev_valid)), and the bit
# is G with that input at 1, inverted. The copy is rebuilt from the gate's
# other inputs.
proc through_buffers {net} {
  while 1 {
    set output [driver $net]
    if {$output eq "NULL"} {
      return $net
    }
    set master [[[$output getInst] getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master]} {
      return $net
    }
    set net [[[$output getInst] findITerm A] getNet]
  }
}
proc gate_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $inputs
}
set merged {}
if {![llength $matches]} {
  foreach candidate [cone_nets $flag_input 4] {
    set output [driver $candidate]
    if {$output eq "NULL" || [is_register [$output getInst]] || [[[$output getInst] getMaster] isBlock]} {
      continue
    }
    set gate [$output getInst]
    set valid_pins {}
    set others {}
    dict for {pin net} [gate_inputs $gate] {
      if {[[through_buffers $net] getId] == [$valid_output getId]} {
        lappend valid_pins $pin
      } else {
        lappend others $net
      }
    }
    if {[llength $valid_pins] != 1 || [llength $others] > 5} {
      continue
    }
    set fits 1
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
      set leaves [dict create]
      set bit 0
      foreach net $others {
        dict set leaves [$net getName] [expr {($code >> $bit) & 1}]
        incr bit
      }
      dict set leaves [$valid_output getName] 1
      set gate_high [evaluate $candidate $leaves 2]
      foreach valid {0 1} {
        foreach held {0 1} {
          dict set leaves [$valid_output getName] $valid
          dict set leaves [$flag_output getName] $held
          set value [evaluate $flag_input $leaves 6]
          if {$gate_high eq "open" || $value eq "open" || $value != ($valid ? !$gate_high : $held)} {
            set fits 0
          }
        }
      }
    }
    if {$fits} {
      lappend merged $candidate [lindex $valid_pins 0]
    }
  }
}
if {![llength $matches] && [llength $merged] != 2} {
  error "eco1: no net of the decision_no_neighbor register's cone is the pair's no-neighbor bit, and [expr {[llength $merged] / 2}] gates take rev_valid as the bit's enable"
}
note "rev_valid: [$valid_output getName], no_neighbor_state: [$state_output getName]"
if {[llength $matches]} {
  set pair_net [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $matches] 0]
  set valid_pin ""
  note "pair_no_neighbor with rev_valid high: [join [lmap net $matches {$net getName}] {, }]; taken [$pair_net getName]"
} else {
  lassign $merged pair_net valid_pin
  note "pair_no_neighbor with rev_valid high: no net; [$pair_net getName] with its $valid_pin at 1, inverted"
}
set pair_driver [driver $pair_net]
note "pair_no_neighbor: net [$pair_net getName], driven by [[$pair_driver getInst] getName] ([[[$pair_driver getInst] getMaster] getName])"

# Time both paths before the change, on extracted wires
proc extract_corners {} {
  foreach corner $::CORNERS {
    extract_parasitics -ext_model_file $::RCX_RULES($corner)
    write_spef $::RESULTS_DIR/eco1_$corner.spef
  }
  foreach {mode sdc} $::MODES {
    foreach corner $::CORNERS {
      read_spef -corner ${mode}_$corner $::RESULTS_DIR/eco1_$corner.spef
    }
  }
}
proc path_slack {when paths_through} {
  foreach corner $::CORNERS {
    set scene func_$corner
    foreach {path through} $paths_through {
      foreach {side kind} {max setup min hold} {
        set paths [find_timing_paths -path_delay $side -through [get_nets [$through getName]] -scenes $scene -sort_by_slack]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        set endpoint [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : ""}]
        note "slack $when $path $kind $corner: $slack ns at $endpoint"
      }
    }
  }
}
extract_corners
path_slack before [list error $zero_net no_neighbor $pair_net]

# Take free spares: an OR beside the register, a mux beside the bit's driver,
# the free buf_4 nearest the mux that is no farther from the OR, and more
# toward the OR, no two more than a segment apart
proc free_spares {role} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_(\[0-9\]+)_$role\$" [$inst getName] -> group]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend found $inst
    }
  }
  return $found
}
proc nearest {candidates point} {
  set best ""
  set best_distance 1e9
  foreach inst $candidates {
    set d [distance [center $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

set or_gate [nearest [free_spares or] [center $zero_flag]]
set target [center $or_gate]
set buffers_free [free_spares buf]

# Rebuild the bit's driver in the nearest spare group that holds the gates
# for it and a free mux, from the driver's own inputs. The driver keeps its
# loads and its wire as they are, and the copy drives only the mux beside it.
# A weak driver cannot take a stub to a spare group: an o211ai_1 of the
# derivative reached 0.950 ns of slew at ss driving the mux 104 um away, and
# 0.860 ns driving a relief buf_4 116 um away (0.75 allowed). The recipes
# are by master; each is checked below against the driver's Liberty function.
set driver_inst [$pair_driver getInst]
set driver_master [[$driver_inst getMaster] getName]
# role of the spare, its pins and what each connects to: a pin of the driver,
# or the output of an earlier role of the recipe
# A gate that takes rev_valid is rebuilt without that input and inverted.
set RECIPES {
  {^sky130_fd_sc_hd__o211ai_[0-9]+$} "" {and {A B1 B C1} o21ai {A1 A1 A2 A2 B1 and}}
  {^sky130_fd_sc_hd__o21ai_[0-9]+$} "" {o21ai {A1 A1 A2 A2 B1 B1}}
  {^sky130_fd_sc_hd__o2111a_[0-9]+$} B1 {and {A C1 B D1} o21ai {A1 A1 A2 A2 B1 and}}
  {^sky130_fd_sc_hd__o2111a_[0-9]+$} C1 {and {A B1 B D1} o21ai {A1 A1 A2 A2 B1 and}}
  {^sky130_fd_sc_hd__o2111a_[0-9]+$} D1 {and {A B1 B C1} o21ai {A1 A1 A2 A2 B1 and}}
  {^sky130_fd_sc_hd__o211a_[0-9]+$} B1 {o21ai {A1 A1 A2 A2 B1 C1}}
  {^sky130_fd_sc_hd__o211a_[0-9]+$} C1 {o21ai {A1 A1 A2 A2 B1 B1}}
}
set recipe ""
foreach {pattern pin steps} $RECIPES {
  if {[regexp $pattern $driver_master] && $pin eq $valid_pin} {
    set recipe $steps
  }
}
if {$recipe eq ""} {
  error "eco1: no spare recipe rebuilds the bit's driver, a $driver_master[expr {$valid_pin eq {} ? {} : { without its $valid_pin}}]"
}
proc group_of {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  return $group
}
set roles [list {*}[dict keys $recipe] mux]
set groups_free {}
foreach role $roles {
  foreach inst [free_spares $role] {
    dict lappend groups_free [group_of $inst] $role
  }
}
set rebuild_group ""
set rebuild_distance 1e9
dict for {group free_roles} $groups_free {
  if {[llength [lsort -unique $free_roles]] != [llength $roles]} {
    continue
  }
  set d [distance [center [$block findInst spare_${group}_mux]] [center $driver_inst]]
  if {$d < $rebuild_distance} {
    set rebuild_group $group
    set rebuild_distance $d
  }
}
if {$rebuild_group eq ""} {
  error "eco1: no spare group holds free [join $roles {, }]"
}
set mux [$block findInst spare_${rebuild_group}_mux]
set rebuild_cells [lmap role [dict keys $recipe] {$block findInst spare_${rebuild_group}_$role}]
set start [center $mux]
note [format "spare group %s at %.1f %.1f, %.1f um from the bit's driver: %s rebuild the %s, and its mux2_2" \
  $rebuild_group {*}$start $rebuild_distance [join [lmap inst $rebuild_cells {[$inst getMaster] getName}] { and }] $driver_master]
set chain {}
set toward {}
foreach inst $buffers_free {
  if {[distance [center $inst] $target] <= [distance $start $target]} {
    lappend toward $inst
  }
}
set first [nearest $toward $start]
lappend chain $first
set here [center $first]
while {[distance $here $target] > $SEGMENT_LIMIT} {
  set next ""
  set next_distance [distance $here $target]
  foreach inst $buffers_free {
    if {$inst in $chain} {
      continue
    }
    set place [center $inst]
    if {[distance $here $place] <= $SEGMENT_LIMIT && [distance $place $target] < $next_distance} {
      set next $inst
      set next_distance [distance $place $target]
    }
  }
  if {$next eq ""} {
    error [format "eco1: no free buf_4 within %d um of %.1f %.1f toward the OR" $SEGMENT_LIMIT {*}$here]
  }
  lappend chain $next
  set here [center $next]
}
note [format "spare or2_2 %s at %.1f %.1f, %.1f um from sign_zero_a" [$or_gate getName] {*}$target [distance $target [center $zero_flag]]]
set previous $start
foreach inst $chain {
  note [format "spare buf_4 %s at %.1f %.1f, %.1f um from the previous stage" [$inst getName] {*}[center $inst] [distance [center $inst] $previous]]
  set previous [center $inst]
}
note [format "last segment %.1f um to the OR" [distance $previous $target]]

# Connect the spares: lift each used input off its tie, and chain the bit
# through the buffers into the OR beside the zero test
global_route -start_incremental
set touched [dict create]
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# Release the used spares and their tie nets from dont_touch while they are
# wired, and hold them again after
set valid_reach [distance [center $valid_register] [center $mux]]
set relay ""
if {$valid_reach > $VALID_RELAY_LIMIT} {
  set relay_free {}
  foreach inst $buffers_free {
    if {$inst ni $chain} {
      lappend relay_free $inst
    }
  }
  set relay [nearest $relay_free [center $valid_register]]
  if {$relay eq ""} {
    error "eco1: no free buf_4 for rev_valid, [format %.1f $valid_reach] um from the mux"
  }
  note [format "rev_valid is %.1f um from the mux: spare buf_4 %s, %.1f um from its register, drives the mux" \
    $valid_reach [$relay getName] [distance [center $relay] [center $valid_register]]]
}
set used_spares [list {*}$rebuild_cells $mux {*}$chain $or_gate {*}$relay]
proc hold_spares {state} {
  foreach inst $::used_spares {
    $inst setDoNotTouch $state
    [$::block findNet spare_[group_of $inst]_low] setDoNotTouch $state
  }
}
hold_spares 0
set rebuilt_net ""
foreach {role pins} $recipe {
  set inst [$block findInst spare_${rebuild_group}_$role]
  foreach {pin from} $pins {
    if {[dict exists $recipe $from]} {
      reconnect [$inst findITerm $pin] [$block findNet eco1_pair_$from]
    } else {
      reconnect [$inst findITerm $pin] [[$driver_inst findITerm $from] getNet]
    }
  }
  set rebuilt_net [odb::dbNet_create $block eco1_pair_$role]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      reconnect $iterm $rebuilt_net
    }
  }
}

# The copy must compute the driver's function of the driver's inputs. The
# comparison runs once more against the copy's first input alone, which it
# must find different, so that a comparison that cannot fail is caught.
proc same_function {net reference inputs {fixed {}} {invert 0}} {
  set count [llength $inputs]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set leaves $fixed
    set bit 0
    foreach input $inputs {
      dict set leaves [$input getName] [expr {($code >> $bit) & 1}]
      incr bit
    }
    set value [evaluate $net $leaves 3]
    set expected [evaluate $reference $leaves 3]
    if {$value eq "open" || $expected eq "open"} {
      error "eco1: [$net getName] or [$reference getName] is not a function of the driver's inputs"
    }
    if {$invert} {
      set expected [expr {!$expected}]
    }
    if {$value != $expected} {
      return 0
    }
  }
  return 1
}
set driver_inputs {}
set fixed {}
foreach iterm [$driver_inst getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    if {[[$iterm getMTerm] getName] eq $valid_pin} {
      dict set fixed [[$iterm getNet] getName] 1
    } else {
      lappend driver_inputs [$iterm getNet]
    }
  }
}
if {![same_function $rebuilt_net $pair_net $driver_inputs $fixed [expr {$valid_pin ne ""}]]} {
  error "eco1: the spare copy [$rebuilt_net getName] differs from [$pair_net getName]"
}
if {[same_function $rebuilt_net [lindex $driver_inputs 0] $driver_inputs $fixed]} {
  error "eco1: the function comparison finds [$rebuilt_net getName] equal to [[lindex $driver_inputs 0] getName]"
}
note "[$rebuilt_net getName] computes [$pair_net getName] over [join [lmap net $driver_inputs {$net getName}] {, }]: all [expr {1 << [llength $driver_inputs]}] input codes agree"
set source_net [odb::dbNet_create $block eco1_pair_no_neighbor]
if {$relay eq ""} {
  reconnect [$mux findITerm S] $valid_output
} else {
  set relay_net [odb::dbNet_create $block eco1_rev_valid]
  reconnect [$relay findITerm A] $valid_output
  reconnect [$relay findITerm X] $relay_net
  reconnect [$mux findITerm S] $relay_net
}
reconnect [$mux findITerm A0] $state_output
reconnect [$mux findITerm A1] $rebuilt_net
reconnect [$mux findITerm X] $source_net
set stage 0
foreach inst $chain {
  reconnect [$inst findITerm A] $source_net
  set source_net [odb::dbNet_create $block eco1_no_neighbor_$stage]
  reconnect [$inst findITerm X] $source_net
  incr stage
}
set flag_net [odb::dbNet_create $block eco1_sign_zero_a_d]
reconnect [$zero_flag findITerm D] $flag_net
reconnect [$or_gate findITerm A] $zero_net
reconnect [$or_gate findITerm B] $source_net
reconnect [$or_gate findITerm X] $flag_net
hold_spares 1
set used [open $RESULTS_DIR/spares_used.txt w]
puts $used "# Spares that flow/eco1.tcl took from the base"
foreach inst $used_spares {
  puts $used [$inst getName]
}
close $used

# Route the touched nets again on met1 to met3, leaving every other wire
set routed {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $name
}
note "nets routed again: [join [lsort $routed] { }]"
set_routing_layers -signal $MIN_ROUTING_LAYER-$ECO_TOP_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -verbose

# Route in detail, then bridge on met4 just before an input where the
# antenna rule needs it. met5 is frozen, so no bridge can go higher.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -bridge_antennas \
  -output_drc $REPORTS_DIR/eco1_drc.rpt -verbose 1
set antenna_violations [check_antennas -verbose -report_file $REPORTS_DIR/eco1_antennas_first.rpt]
note "antenna violations after the first detailed route: $antenna_violations"
if {$antenna_violations > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -bridge_antennas \
    -output_drc $REPORTS_DIR/eco1_drc.rpt -verbose 1
  set antenna_violations [check_antennas -verbose -report_file $REPORTS_DIR/eco1_antennas.rpt]
  note "antenna violations after the met4 bridges: $antenna_violations"
}

# Report the new wiring by layer, and the worst antenna ratio on it
foreach name [lsort [dict keys $touched]] {
  tee -variable lengths [list report_wire_length -net $name -detailed_route -verbose]
  note [string trim $lengths]
  tee -variable antenna [list check_antennas -verbose -net $name]
  foreach line [split $antenna \n] {
    if {[regexp -nocase {ratio} $line]} {
      note "antenna $name: [string trim $line]"
    }
  }
}

# Time both paths after the change
extract_corners
path_slack after [list error $zero_net no_neighbor [$block findNet eco1_pair_no_neighbor]]
foreach name [lsort [dict keys $touched]] {
  set output [driver [dict get $touched $name]]
  if {$output ne "NULL"} {
    set pin [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]
    note [format "slew at %s, driving %s: %.3f ns" [get_full_name $pin] $name [get_property $pin slew_max]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/eco1_electrical.rpt

# Save the routed ECO for the final views
write_db $RESULTS_DIR/route.odb
write_def $RESULTS_DIR/route.def
close $report

if {[file size $REPORTS_DIR/eco1_drc.rpt] > 0} {
  error "eco1: the router left violations, listed in eco1_drc.rpt"
}
if {$antenna_violations > 0} {
  error "eco1: $antenna_violations antenna violations, listed in eco1_antennas.rpt"
}
puts "eco1: no router or antenna violations"
