# Compact derivative settings

# Select the compact floorplan
set FLOORPLAN compact

# Outline
# The core was solved once from the release 1.2 netlist's measured area
# (C = 314,106 um2, M = 1,738,474 um2) and is fixed here, so that a netlist
# that moves shows as a utilization off 62 %.
set CORE_UTILIZATION 62
set FROZEN_CORE_SIZE {2005.60 1670.08}

# Macros
# The survivor banks and delay line a keep 40 um from the south edge, which
# the lower banks' write pins and delay line a's read pins face. The channel
# between the neighbor RAMs is 60 um, since at 40 um it was the tightest
# area of global routing (22 gcell edges over, place_c_0).
set MACRO_SCRIPT macros_compact.tcl
set MACRO_EDGE_SPACING 20
set SOUTH_EDGE_SPACING 40
set MACRO_CHANNEL 60
set NORTH_STRIP 60
set SURVIVOR_CHANNEL 120
set BUS_CORRIDOR_WIDTH 120
set FENCE_CHANNEL 60
set SOFT_CHANNEL_LIMIT 70

# Bus stage regions clear of every macro and its halo
# Stage 1's region in the 84 um gap beside delay line b is 64 um wide, so it
# reaches 200 um down to keep about the area of 100 x 150 um. The gap gets
# no soft blockage, which channels under 70 um get.
set BUS_STAGE_DEPTH 150
set BUS_STAGE_ONE_DEPTH 200

# Pins
# Until the derivative's own list exists, flow/pins_compact.tcl places the
# pins in release 1.0.1's order on each edge.
set PIN_TEMPLATE $PIN_LIST
set COMPACT_PIN_LIST $FLOW_ROOT/flow/pins_c.csv
if {[file exists $COMPACT_PIN_LIST]} {
  set PIN_LIST $COMPACT_PIN_LIST
  set PIN_SCRIPT pins.tcl
} else {
  set PIN_LIST ""
  set PIN_SCRIPT pins_compact.tcl
}

# Ties
# Each tie load gets its own tie cell beside it (flow/place.tcl).
set SPLIT_TIES 1

# Routed slew repair
# An address net of u_neighbor_ram1 read 0.772 ns at ss in sign-off, which
# the flow's extracted wires had put under 0.7125 ns, so the repair after
# detailed routing keeps 15 % of each limit in hand, as on gimlet_vd_m.
set ROUTED_SLEW_MARGIN 15

# Clock trees
# Under the 0.20 ns skew limit of the other levels the tree builder kept
# 393 ps back for routing (CTS-0911), so it balanced clk_det to no skew by
# padding: 13 to 16 levels and 5.0 to 5.2 ns at ss, 2.6 ns behind clk_sys.
# In shift mode, where one tester clock drives both ports, the repair then
# put hold cells on the clk_sys to clk_det paths (1,477 in all), and one of
# them, on u_neighbor_aligner's read address, missed setup by 0.062 ns in
# sign-off (signoff_c_8). At 0.25 ns the builder spends skew on timing:
# 8 to 10 levels, 3.39 to 3.96 ns, clk_sys at 2.90 ns and 683 hold cells
# (cts_c_0).
set CTS_MAX_SKEW 0.25

# Scan
# Chain 0 starts on clk_sys, far from scan_in[0] on the south edge. Its
# first flop is taken nearest the pin (bus stage 2), since the crossing
# bound left the path +0.331 ns in place_c_3.
set SCAN_START_NEAR_PIN 1

# Regions of the stream receiver and of the domain crossing's detector side
set STREAM_REGION_DENSITY 40
set CROSSING_REGION_DEPTH 30

