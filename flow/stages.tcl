# Shared steps of the late stages

set SHIFT_SDC_FILE [setting_from_env SHIFT_SDC_FILE $FLOW_ROOT/constraints/shift.sdc]
set MODES [list func $SDC_FILE shift $SHIFT_SDC_FILE]

# Hold repair aims this far past zero, to cover the gap between the
# estimates that it works on and the extracted wires
set HOLD_MARGIN 0.15

# Setup repair aims this far past zero, in ns. The routed and extracted
# wires read up to 0.26 ns slower than the global routes in the 84 MHz grade,
# and the margin that release 1.1 signed off (+0.69 ns and +0.82 ns) came
# from repairs that sized far more than their target asked.
set SETUP_MARGIN 0.5

# Slew and load repair keeps this share of each limit in hand, in percent,
# for the same reason, and a smaller share once the wires are extracted,
# unless the level's settings give their own
set SLEW_MARGIN 25
if {![info exists ROUTED_SLEW_MARGIN]} {
  set ROUTED_SLEW_MARGIN 5
}

# Extraction rules: maximum RC for the slow corner, minimum for the fast one
set RCX_DIR $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set RCX_RULES(ss_100C_1v60) $RCX_DIR/rules.openrcx.sky130A.max.calibre
set RCX_RULES(ff_n40C_1v95) $RCX_DIR/rules.openrcx.sky130A.min.calibre

# Read the libraries and make one scene for each mode at each corner
proc define_scenes {} {
  foreach corner $::CORNERS {
    foreach lib $::LIB_FILES($corner) {
      read_liberty $lib
    }
  }
  foreach {mode sdc} $::MODES {
    set_mode $mode
  }
  foreach {mode sdc} $::MODES {
    foreach corner $::CORNERS {
      define_scene ${mode}_$corner -mode $mode -liberty $::LIB_FILES($corner)
    }
  }
}

# Read the constraints of every mode, with propagated clocks once the trees
# are built
proc read_modes {} {
  foreach {mode sdc} $::MODES {
    read_sdc -mode $mode $sdc
  }

  # Leave scan_en free in shift mode, so that its buffer tree gets slew
  # repair and timing repair keeps its buffers. Under case analysis the net
  # is constant, its slew reads as zero, and repair removes its buffers as
  # free. Sign-off holds it by case analysis in both modes. Functional mode
  # keeps the case, because a free enable times every scan flop's data
  # input against its worse setup arc.
  set_mode shift
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach {mode sdc} $::MODES {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::MODES 0]
}

# Write the worst paths of a stage in every scene and print its slack
proc report_scenes {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay max -scenes $name -group_path_count 5 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 3 > $::REPORTS_DIR/${stage}_setup_$name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 5 -sort_by_slack \
      -digits 3 > $::REPORTS_DIR/${stage}_hold_$name.rpt
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "%s: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $name {*}$figures]
  }
}

# Repair slew and load, then setup, then hold in both modes at both
# corners, then the slew that resizing for timing took back
proc repair_stage {} {
  repair_design -slew_margin $::SLEW_MARGIN -cap_margin $::SLEW_MARGIN
  repair_timing -setup -repair_tns 100 -setup_margin $::SETUP_MARGIN
  repair_timing -hold -hold_margin $::HOLD_MARGIN
  repair_design -slew_margin $::SLEW_MARGIN -cap_margin $::SLEW_MARGIN
}

# Put the cells that the tree or repair added inside a fence into its group.
# They join no group of their own, and legalization would push them out of
# the exclusive region, far from the cells that they serve.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
          continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "fences: $joined new cells joined their fence"
}
