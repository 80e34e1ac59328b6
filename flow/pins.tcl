# Pin placement

source $FLOW_ROOT/scripts/def_pins.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set release [pin_list_read $PIN_LIST]

# Hold the die to the list's
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[$block getDefUnits] != [dict get $release units] || $die_box ne [dict get $release die]} {
  error "pins: die $die_box in [$block getDefUnits] units per um differs from the list's\
    [dict get $release die] in [dict get $release units]"
}

# Match the netlist's signal ports with the list
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
set listed {}
dict for {name pin} [dict get $release pins] {
  if {[dict get $pin use] eq "SIGNAL"} {
    lappend listed $name
  }
}
set unlisted {}
foreach name $ports {
  if {$name ni $listed} {
    lappend unlisted $name
  }
}
set absent {}
foreach name $listed {
  if {$name ni $ports} {
    lappend absent $name
  }
}
if {[llength $unlisted] || [llength $absent]} {
  error "pins: ports missing from $PIN_LIST: [join $unlisted ", "]; listed pins missing from the netlist: [join $absent ", "]"
}

# Put each signal pin on its listed shape
foreach name $listed {
  set pin [dict get $release pins $name]
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne [dict get $pin direction]} {
    error "pins: $name is [$bterm getIoType] in the netlist and [dict get $pin direction] in the list"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach shape [dict get $pin shapes] {
    set layer [$tech findLayer [lindex $shape 0]]
    if {$layer eq "NULL"} {
      error "pins: $name lies on [lindex $shape 0], which the technology does not have"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}[pin_shape_box $shape]
    $bpin setPlacementStatus [lindex $shape end]
  }
}
puts "pins: [llength $listed] signal pins placed from $PIN_LIST"
