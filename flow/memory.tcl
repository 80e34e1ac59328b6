# Memory derivative settings

# Select the memory floorplan
set FLOORPLAN memory
set SRAM_OWNERS {
  u_neighbor_ram0 u_neighbor_ram1 u_survivor_ram0 u_survivor_ram1
  u_delay_ram_a u_delay_ram_b
}

# Outline
# The core is solved from the derivative's own netlist after the scan swap
# and fixed here, so that a netlist that moves shows as a utilization off
# 46 %.
set FROZEN_CORE_SIZE {2224.10 1852.32}

# Pins
# Until the derivative's own list exists, flow/pins_compact.tcl places the
# pins in release 1.0.1's order on each edge, in the groups that
# flow/macros.tcl gives for this floorplan.
set PIN_TEMPLATE $PIN_LIST
set MEMORY_PIN_LIST $FLOW_ROOT/flow/pins_m.csv
if {[file exists $MEMORY_PIN_LIST]} {
  set PIN_LIST $MEMORY_PIN_LIST
  set PIN_SCRIPT pins.tcl
} else {
  set PIN_LIST ""
  set PIN_SCRIPT pins_compact.tcl
}

# Bus stage regions
# The regions stand in the corridor clear of the survivor column's halo,
# 52 rows deep, so that each keeps about 150 x 140 um and its registers
# stay within 150 um of their pins.
set BUS_STAGE_DEPTH 142

# Routed slew repair
# The corridor's 1,650 um net from stage 1 to bus_out_ctrl[0] read 0.701 ns
# on the flow's extracted wires and 0.761 ns in sign-off (place_m_0), so
# the repair after detailed routing keeps 15 % of each limit in hand.
set ROUTED_SLEW_MARGIN 15
