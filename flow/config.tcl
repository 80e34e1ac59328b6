# Gimlet-VD layout settings

# Design
set DESIGN_NAME gimlet_vd
set FLOW_ROOT [file normalize [file join [file dirname [info script]] ..]]
set THREADS 8

# The netlist, constraints and result folder can be pointed elsewhere for trial runs.
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set RESULTS_DIR [setting_from_env RESULTS_DIR $FLOW_ROOT/build/flow]
set SYNTH_NETLIST [setting_from_env SYNTH_NETLIST $FLOW_ROOT/build/synth/gimlet_vd.v]
set SDC_FILE [setting_from_env SDC_FILE $FLOW_ROOT/constraints/func.sdc]
set REPORTS_DIR $RESULTS_DIR/reports
set VIEWS_DIR $RESULTS_DIR/views

# Platform
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd
set TECH_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef
set SC_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef
set RC_FILE $PLATFORM_DIR/setRC.tcl
set TRACKS_FILE $PLATFORM_DIR/make_tracks.tcl
set SC_LIB_DIR $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set SRAM_DIR $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set SRAM_MASTERS {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
}
set ADDITIONAL_LEFS [lmap master $SRAM_MASTERS {file join $VIEWS_DIR $master.lef}]
set DONT_USE_CELLS {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# Corners
# The SRAMs come with a typical view only, which every corner reads.
set CORNERS {ss_100C_1v60 ff_n40C_1v95}
set SLOW_CORNER ss_100C_1v60
set SRAM_LIB_CORNER TT_1p8V_25C
set SRAM_LIBS [lmap master $SRAM_MASTERS {file join $VIEWS_DIR ${master}_$SRAM_LIB_CORNER.lib}]
foreach corner $CORNERS {
  set LIB_FILES($corner) [list $SC_LIB_DIR/sky130_fd_sc_hd__$corner.lib {*}$SRAM_LIBS]
}

# Floorplan
set CORE_UTILIZATION 46
set CORE_ASPECT_RATIO 1.2
set TAP_ROW_SHARE 0.016
# Die margins: whole sites in x and whole rows in y, sized so that the die
# keeps the core's 1.2 to 1 within 0.1 %
set DIE_MARGIN_MIN 10
set DIE_MARGIN_MAX 14
set RATIO_TOLERANCE 0.001

# Outline fixed at RTL freeze, solved from the frozen netlist's measured area
set FROZEN_CORE_SIZE {2339.56 1950.24}
set PLACE_SITE unithd

# Cells whose implant layer breaks npc.2 when they abut some neighbours: the
# tie cell, and and2_0 beside o21ai_0 (seen by the kit's DRC deck)
set NPC_PADDED_MASTERS {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set ENDCAP_CELL_NAME sky130_fd_sc_hd__decap_3
set TAP_DISTANCE 14

# Macros
set FLOORPLAN released
set MACRO_SCRIPT macros.tcl
set MACRO_EDGE_SPACING 40
set MACRO_CHANNEL 60
set MACRO_PLACE_HALO 10
set SOFT_CHANNEL_LIMIT 100
set NORTH_STRIP 80
set SURVIVOR_CHANNEL 120
set BUS_CORRIDOR_WIDTH 160
set BUS_STAGE_DEPTH 120
set SRAM_ROW_PITCH 6.9
set SRAM_TOP_OFFSET 0.8
set SRAM_OWNERS {
  u_neighbor_ram0 u_neighbor_ram1 u_survivor_ram0 u_survivor_ram1
  u_survivor_ram2 u_survivor_ram3 u_delay_ram_a u_delay_ram_b
}

# Pins
# Every grade keeps the die and the pins of release 1.0.1, whose final DEF
# gave this list.
set PIN_LIST $FLOW_ROOT/flow/release_pins.csv
set PIN_SCRIPT pins.tcl

# Power grid
set PDN_RAIL_WIDTH 0.48
set PDN_MET4_WIDTH 1.6
set PDN_MET4_PITCH 60
set PDN_MET5_WIDTH 3.2
set PDN_MET5_PITCH 60
set PDN_MACRO_HALO 4
set PDN_PIN_LENGTH 10
set POWER_LAYERS {met4 met5}

# Fence
set FENCE_UNITS {u_branch_metric u_acs_array}
set FENCE_UTILIZATION 55

# Scan
set SCAN_CHAINS 8
set SCAN_BALANCE 0.10
set LOCKUP_CELL sky130_fd_sc_hd__dlxtn_1
set SCAN_EN_LEAF_FANOUT 24
set SCAN_EN_LEAF_CELL sky130_fd_sc_hd__buf_4
set SCAN_EN_TRUNK_CELL sky130_fd_sc_hd__buf_8
set ASYNC_INPUTS {rst_det_n rst_sys_n}
set SCAN_START_NEAR_PIN 0

# Placement
set PLACE_DENSITY 0.60

# Routing
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
set MIN_CLK_ROUTING_LAYER met3
set ROUTING_LAYER_ADJUSTMENTS {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Level
# The compact derivative gimlet_vd_c and the memory derivative gimlet_vd_m
# keep every setting above except the outline, the floorplan and the pins,
# which flow/compact.tcl and flow/memory.tcl set.
set LEVEL [setting_from_env FLOW_LEVEL gimlet_vd]
if {$LEVEL eq "gimlet_vd_c"} {
  source $FLOW_ROOT/flow/compact.tcl
} elseif {$LEVEL eq "gimlet_vd_m"} {
  source $FLOW_ROOT/flow/memory.tcl
} elseif {$LEVEL ni {gimlet_vd gimlet_vd_84}} {
  error "config: unknown level $LEVEL"
}
