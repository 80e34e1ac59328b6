# Reset trees

# Timing-driven placement buffers each reset as one net, and slew repair
# later strings repeaters along its long wires, which left the detector
# reset 57 buffers deep and its recovery paths limiting. Each large reset
# therefore gets a tree of its own after global placement: one buffer for
# the registers of each region of the core, one for each group of regions,
# and one at the synchronizer.
set RESET_TREE_MIN_SINKS 200
set RESET_TREE_BINS {10 8}
set RESET_TREE_GROUPS {3 2}
set RESET_LEAF_BUFFER sky130_fd_sc_hd__buf_8
set RESET_BRANCH_BUFFER sky130_fd_sc_hd__buf_16
set RESET_ROOT_BUFFER sky130_fd_sc_hd__buf_16

# Collect the loads behind the buffers of a net
proc reset_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [reset_loads [$output getNet]] more_loads more_buffers
          lappend loads {*}$more_loads
          lappend buffers {*}$more_buffers
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

# Group pins by the region of the core that their cells lie in
proc reset_regions {iterms columns rows} {
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {double([$core xMax] - [$core xMin]) / $columns}]
  set height [expr {double([$core yMax] - [$core yMin]) / $rows}]
  set regions {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $height)))}]
    dict lappend regions "$column $row" $iterm
  }
  return $regions
}

# Put a buffer at the centre of its loads
proc reset_buffer {cell iterms name} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [sta::db_to_sta_pin $iterm]
  }
  set count [llength $iterms]
  set location [list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
    -buffer_name $name -net_name $name]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# Input pin of a new buffer
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "reset tree: [$inst getName] has no input"
}

set block [ord::get_db_block]
foreach synchronizer {u_reset_det u_reset_sys} {
  # Find the synchronizer's output net
  set root ""
  foreach inst [$block getInsts] {
    if {![string match $synchronizer.* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [reset_loads [$iterm getNet]] loads buffers
      if {$root eq "" || [llength $loads] > [llength [lindex $root 1]]} {
        set root [list [$iterm getNet] $loads $buffers]
      }
    }
  }
  if {$root eq ""} {
    error "reset tree: no output of $synchronizer found"
  }
  lassign $root net loads buffers
  if {[llength $loads] < $RESET_TREE_MIN_SINKS} {
    puts "reset tree: $synchronizer drives [llength $loads] loads, left as placed"
    continue
  }

  # Take out the buffers that placement put in
  set driver [$net getFirstOutput]
  set driver_name [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
  }
  set net [[[$block findInst [lindex $driver_name 0]] findITerm [lindex $driver_name 1]] getNet]
  set loads [lindex [reset_loads $net] 0]

  # Build the leaves, the branches and the root
  set leaves {}
  dict for {region iterms} [reset_regions $loads {*}$RESET_TREE_BINS] {
    lappend leaves [buffer_input [reset_buffer $RESET_LEAF_BUFFER $iterms ${synchronizer}_reset_leaf]]
  }
  set branches {}
  dict for {region iterms} [reset_regions $leaves {*}$RESET_TREE_GROUPS] {
    lappend branches [buffer_input [reset_buffer $RESET_BRANCH_BUFFER $iterms ${synchronizer}_reset_branch]]
  }
  reset_buffer $RESET_ROOT_BUFFER $branches ${synchronizer}_reset_root
  puts "reset tree: $synchronizer drives [llength $loads] loads through [llength $leaves] leaves\
    and [llength $branches] branches, [llength $buffers] placement buffers removed"
}
