# Pin order from a DEF

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/pin_order.tcl LAYOUT.def PINS.csv"
  exit 2
}
lassign $argv def_file csv_file

proc fail {message} {
  puts "pin_order: FAIL $message"
  exit 1
}

# Read the units, the die and the pin shapes
source [file join [file dirname [info script]] def_pins.tcl]
if {[catch {def_pins_read $def_file} layout]} {
  fail $layout
}
set units [dict get $layout units]
lassign [dict get $layout die] die_x0 die_y0 die_x1 die_y1

# Find the edge that a shape touches, and the place of its center along that
# edge
proc edge_of {x0 y0 x1 y1} {
  global die_x0 die_y0 die_x1 die_y1
  set gaps [list \
    north [expr {$die_y1 - $y1}] east [expr {$die_x1 - $x1}] \
    south [expr {$y0 - $die_y0}] west [expr {$x0 - $die_x0}]]
  set nearest [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
  set along [expr {$nearest in {north south} ? ($x0 + $x1) / 2.0 - $die_x0 : ($y0 + $y1) / 2.0 - $die_y0}]
  list $nearest [dict get $gaps $nearest] $along
}

# One row for every shape of every port
set rows {}
set edge_limit [expr {$units / 2}]
dict for {name pin} [dict get $layout pins] {
  foreach shape [dict get $pin shapes] {
    lassign [pin_shape_box $shape] x0 y0 x1 y1
    lassign [edge_of $x0 $y0 $x1 $y1] edge gap along
    if {$gap > $edge_limit} {
      fail "port $name lies [format %.2f [expr {$gap / double($units)}]] um inside the $edge edge"
    }
    lappend rows [list $name [string tolower [dict get $pin direction]] [string tolower [dict get $pin use]] \
      $edge [lindex $shape 0] \
      [expr {$along / double($units)}] [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
  }
}

# Order the rows by edge (north, east, south, west), and along each edge
# from its west or south end
set rows [lsort -command {apply {{a b} {
  set rank {north 0 east 1 south 2 west 3}
  set order [expr {[dict get $rank [lindex $a 3]] - [dict get $rank [lindex $b 3]]}]
  if {$order == 0} {
    set order [expr {[lindex $a 5] < [lindex $b 5] ? -1 : [lindex $a 5] > [lindex $b 5]}]
  }
  return $order
}}} $rows]

# Write the table
file mkdir [file dirname $csv_file]
set channel [open $csv_file w]
puts $channel "port,direction,use,edge,layer,position_um,x_um,y_um"
set counts [dict create north 0 east 0 south 0 west 0]
foreach row $rows {
  lassign $row name direction use edge layer along x y
  puts $channel [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f" $name $direction $use $edge $layer $along $x $y]
  dict incr counts $edge
}
close $channel
puts "pin_order: [dict size [dict get $layout pins]] ports, [llength $rows] shapes to $csv_file"
dict for {edge count} $counts {
  puts "pin_order: $edge $count"
}
