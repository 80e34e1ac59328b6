# Gimlet-VD floorplan

source [file join [file dirname [info script]] config.tcl]
set_thread_count $THREADS
file mkdir $RESULTS_DIR $REPORTS_DIR

# Read libraries, views and the netlist
define_corners {*}$CORNERS
foreach corner $CORNERS {
  foreach lib $LIB_FILES($corner) {
    read_liberty -corner $corner $lib
  }
}
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_verilog $SYNTH_NETLIST
link_design $DESIGN_NAME
read_sdc $SDC_FILE
set_dont_use $DONT_USE_CELLS

# Swap the flops before the cells are measured
set SCAN_STEP swap
source $FLOW_ROOT/flow/scan.tcl

# Measure the standard cells and the macros
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Solve the core for the target utilization, with the taps taking their
# share of the row area that the macros leave free.
set utilization [expr {$CORE_UTILIZATION / 100.0}]
set core_area [expr {($macro_area * (1 - $TAP_ROW_SHARE) + $cell_area) / ($utilization - $TAP_ROW_SHARE)}]
foreach lib [$db getLibs] {
  if {[$lib findSite $PLACE_SITE] ne "NULL"} {
    set site [$lib findSite $PLACE_SITE]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$site_width * round(sqrt($CORE_ASPECT_RATIO * $core_area) / $site_width)}]
set core_height [expr {$row_height * round(sqrt($core_area / $CORE_ASPECT_RATIO) / $row_height)}]
puts [format "outline: standard cells C = %.0f um2, macros M = %.0f um2" $cell_area $macro_area]
puts [format "outline: A = (M x %.3f + C) / (%.2f - %.3f) = %.0f um2" \
  [expr {1 - $TAP_ROW_SHARE}] $utilization $TAP_ROW_SHARE $core_area]
puts [format "outline: solved core %.2f x %.2f um (%.3f to 1)" \
  $core_width $core_height [expr {$core_width / $core_height}]]

# Keep the frozen outline
# A netlist that has moved from the frozen one shows here as a utilization
# away from the target, which the floorplan check then fails.
lassign $FROZEN_CORE_SIZE core_width core_height
puts [format "outline: frozen core %.2f x %.2f um, utilization %.2f %%" $core_width $core_height \
  [expr {100.0 * ($macro_area * (1 - $TAP_ROW_SHARE) + $cell_area) / ($core_width * $core_height) + 100.0 * $TAP_ROW_SHARE}]]

# Make the die, the rows and the tracks
# Take the fewest whole rows above and below, then the whole sites left and
# right that bring the die nearest the core's ratio.
set margin_y [expr {$row_height * ceil($DIE_MARGIN_MIN / $row_height)}]
set die_height [expr {$core_height + 2 * $margin_y}]
set margin_x [expr {$site_width * round(($CORE_ASPECT_RATIO * $die_height - $core_width) / 2 / $site_width)}]
set die_width [expr {$core_width + 2 * $margin_x}]
puts [format "outline: die %.2f x %.2f um (%.5f to 1), margins %.2f um (%d sites) and %.2f um (%d rows)" \
  $die_width $die_height [expr {$die_width / $die_height}] \
  $margin_x [expr {round($margin_x / $site_width)}] $margin_y [expr {round($margin_y / $row_height)}]]
foreach margin [list $margin_x $margin_y] {
  if {$margin < $DIE_MARGIN_MIN || $margin > $DIE_MARGIN_MAX} {
    error "outline: a die margin of $margin um lies outside $DIE_MARGIN_MIN to $DIE_MARGIN_MAX um"
  }
}
if {abs($die_width / $die_height / $CORE_ASPECT_RATIO - 1) > $RATIO_TOLERANCE} {
  error "outline: no whole number of sites gives the die $CORE_ASPECT_RATIO to 1"
}
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $TRACKS_FILE

# Place the SRAMs and keep the channels
source $FLOW_ROOT/flow/$MACRO_SCRIPT

# Cut the rows around the macros and place end caps and taps
tapcell -distance $TAP_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $ENDCAP_CELL_NAME \
  -halo_width_x $MACRO_PLACE_HALO \
  -halo_width_y $MACRO_PLACE_HALO

source $FLOW_ROOT/flow/fence.tcl
source $FLOW_ROOT/flow/pdn.tcl
source $FLOW_ROOT/flow/$PIN_SCRIPT

# Report and save
report_design_area
write_db $RESULTS_DIR/floorplan.odb
write_def $RESULTS_DIR/floorplan.def
