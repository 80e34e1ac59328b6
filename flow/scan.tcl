# Scan insertion

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] netlist.tcl]

set scan_en_net [[$block findBTerm scan_en] getNet]

# The floorplan sources this file with SCAN_STEP swap, and placement with
# SCAN_STEP stitch once the cells have places
if {$SCAN_STEP eq "swap"} {
  # Swap every flop for its scan twin, keeping name and connections
  set swapped 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [is_scan_flop $inst]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    regexp {^(.*__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix kind size
    set scan_master [$db findMaster ${prefix}s${kind}_$size]
    if {$scan_master eq "NULL"} {
      set scan_master [$db findMaster ${prefix}s${kind}_1]
    }
    if {$scan_master eq "NULL"} {
      error "scan: no scan cell for $master_name ([$inst getName])"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return
}

# Sort the scan flops by clock domain, then along the floor
set domains {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    error "scan: [$inst getName] has no clock from a port"
  }
  dict lappend domains $domain [list [floor_index $inst] $inst]
  incr scan_flops
}
# Put clk_sys first so that every chain ends on a clk_det flop, the clock
# against which the scan outputs are timed in func.
set order {}
foreach domain [lsort -decreasing [dict keys $domains]] {
  foreach entry [lsort -integer -index 0 [dict get $domains $domain]] {
    lappend order [lindex $entry 1]
  }
  puts "scan: [llength [dict get $domains $domain]] flops on $domain"
}

# Start a chain's leading clock domain at its flop nearest the scan_in pin
# A chain that begins on clk_sys takes scan_in in func as a crossing, whose
# bound leaves the path only 13.157 - 6.6 ns less the clk_det insertion
# delay, so its first flop is best near the pin. The run is rotated, which
# costs two long hops in shift only.
proc start_near_pin {members port} {
  set pin_box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set domain [clock_domain [lindex $members 0]]
  set run 0
  while {$run < [llength $members] && [clock_domain [lindex $members $run]] eq $domain} {
    incr run
  }
  if {$run == [llength $members]} {
    return $members
  }
  set nearest 0
  set best ""
  for {set i 0} {$i < $run} {incr i} {
    set box [[lindex $members $i] getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $i
    }
  }
  puts "scan: $port starts at [[lindex $members $nearest] getName], [expr {$best / 1000.0}] um away"
  concat [lrange $members $nearest [expr {$run - 1}]] [lrange $members 0 [expr {$nearest - 1}]] \
    [lrange $members $run end]
}

# Cut the order into chains of equal length
set chains {}
set start 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set end [expr {($chain + 1) * $scan_flops / $SCAN_CHAINS}]
  set members [lrange $order $start [expr {$end - 1}]]
  set start $end
  for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
    if {![hazardous_end [lindex $members $i]]} {
      break
    }
  }
  if {$i < 0} {
    error "scan: chain $chain has no flop that may end it"
  }
  set last [lindex $members $i]
  set members [linsert [lreplace $members $i $i] end $last]
  if {$SCAN_START_NEAR_PIN} {
    set members [start_near_pin $members "scan_in\[$chain\]"]
  }
  lappend chains $members
}

# Scan output of a flop, given a net if it has none
proc output_net {inst} {
  set pin [$inst findITerm Q]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q_N]
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Put a new cell halfway between two others
proc place_between {inst a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  $inst setLocation [expr {([$box_a xMin] + [$box_b xMin]) / 2}] [expr {([$box_a yMin] + [$box_b yMin]) / 2}]
  $inst setPlacementStatus PLACED
}

# Take out a net that nothing reads any more, with the buffers and tie
# cells that only drove it
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[$net getBTermCount] > 0} {
    return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  if {![regexp {__(buf_[0-9]+|conb_1)$} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Stitch each chain from scan_in to scan_out
set lockup_master [$db findMaster $LOCKUP_CELL]
set lockups 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach inst [lindex $chains $chain] {
    # Hold the bit for half a cycle where the chain changes clock domain
    if {$previous ne "" && [clock_domain $previous] ne [clock_domain $inst]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous_net
      place_between $latch $previous $inst
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst]
    set previous $inst
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  remove_unloaded $tied_net
  puts "scan: chain $chain has [llength [lindex $chains $chain]] flops, ends at [$previous getName]"
}
puts "scan: $lockups lockup latches"

# Gather the enable pins behind any buffers and inverters that placement
# has put on scan_en, and take those cells out
proc enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)_[0-9]+$} $master_name -> - kind]} {
      set output_net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      lappend loads {*}[enable_loads $output_net [expr {$inverted ^ ($kind eq "inv")}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    } elseif {$inverted} {
      error "scan: [$inst getName] takes scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffer scan_en by location: leaves near their loads, then a trunk level
proc buffer_loads {pins master prefix fanout} {
  set block [ord::get_db_block]
  set source_net [[lindex $pins 0] getNet]
  set sorted [lmap pin $pins {list [floor_index [$pin getInst]] $pin}]
  set sorted [lsort -integer -index 0 $sorted]
  set buffers {}
  for {set first 0} {$first < [llength $sorted]} {incr first $fanout} {
    set group [lrange $sorted $first [expr {$first + $fanout - 1}]]
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_${index}_net"]
    set x 0
    set y 0
    foreach entry $group {
      set pin [lindex $entry 1]
      $pin disconnect
      $pin connect $net
      set box [[$pin getInst] getBBox]
      incr x [expr {[$box xMin] / [llength $group]}]
      incr y [expr {[$box yMin] / [llength $group]}]
    }
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

set loads [enable_loads $scan_en_net 0]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_en_net
}
set leaves [buffer_loads $loads [$db findMaster $SCAN_EN_LEAF_CELL] scan_en_leaf $SCAN_EN_LEAF_FANOUT]
set trunk_fanout [expr {int(ceil(sqrt([llength $leaves])))}]
set trunk [buffer_loads [lmap buffer $leaves {$buffer findITerm A}] [$db findMaster $SCAN_EN_TRUNK_CELL] scan_en_trunk $trunk_fanout]
puts "scan: scan_en drives [llength $trunk] trunk buffers, [llength $leaves] leaf buffers and [llength $loads] pins"
