# Pins of a DEF

# Read the units, the die and every pin shape of a DEF's PINS section. Each
# shape is the list {layer x0 y0 x1 y1 x y orientation status}: the rectangle
# relative to the location, as the DEF writes it.
proc def_pins_read {def_file} {
  set channel [open $def_file r]
  set units ""
  set die {}
  set statements {}
  set statement ""
  set in_pins 0
  while {[gets $channel line] >= 0} {
    if {!$in_pins} {
      if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
        continue
      }
      if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
      }
      if {[regexp {^\s*PINS\s+\d+} $line]} {
        set in_pins 1
      }
      continue
    }
    if {[regexp {^\s*END\s+PINS} $line]} {
      break
    }
    append statement " $line"
    if {[regexp {;\s*$} $line]} {
      lappend statements $statement
      set statement ""
    }
  }
  close $channel
  if {$units eq "" || [llength $die] != 4} {
    error "no UNITS or DIEAREA in $def_file"
  }
  if {![llength $statements]} {
    error "no PINS section in $def_file"
  }

  set pins [dict create]
  foreach text $statements {
    if {![regexp {^\s*-\s+(\S+)} $text -> name]} {
      error "unreadable pin statement: [string range $text 0 80]"
    }
    if {[regexp {\+\s+(POLYGON|VIA)\M} $text -> kind]} {
      error "port $name has a $kind shape, which is not read"
    }
    set direction INPUT
    regexp {\+\s+DIRECTION\s+(\S+)} $text -> direction
    set use SIGNAL
    regexp {\+\s+USE\s+(\S+)} $text -> use
    set rectangles [regexp -all -inline \
      {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text]
    set places [regexp -all -inline \
      {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text]
    if {![llength $rectangles] || [llength $rectangles] / 6 != [llength $places] / 5} {
      error "port $name is not placed"
    }
    set shapes {}
    foreach {- layer x0 y0 x1 y1} $rectangles {- status x y orientation} $places {
      lappend shapes [list $layer $x0 $y0 $x1 $y1 $x $y $orientation $status]
    }
    dict set pins $name [dict create direction $direction use $use shapes $shapes]
  }
  return [dict create units $units die $die pins $pins]
}

# Rotate a corner of a shape by the pin's orientation
proc pin_oriented {orientation x y} {
  switch -- $orientation {
    N  { list $x $y }
    S  { list [expr {-$x}] [expr {-$y}] }
    W  { list [expr {-$y}] $x }
    E  { list $y [expr {-$x}] }
    FN { list [expr {-$x}] $y }
    FS { list $x [expr {-$y}] }
    FW { list $y $x }
    FE { list [expr {-$y}] [expr {-$x}] }
    default { error "unknown orientation $orientation" }
  }
}

# Find the rectangle of a shape on the die
proc pin_shape_box {shape} {
  lassign $shape - x0 y0 x1 y1 x y orientation
  lassign [pin_oriented $orientation $x0 $y0] ax ay
  lassign [pin_oriented $orientation $x1 $y1] bx by
  list [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] \
    [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]
}

# Write a shape for a message
proc pin_shape_text {shape} {
  lassign $shape layer x0 y0 x1 y1 x y orientation
  return "$layer ( $x0 $y0 ) ( $x1 $y1 ) at ( $x $y ) $orientation"
}

# Read a pin list that release_pins.tcl wrote, into the form of def_pins_read
proc pin_list_read {csv_file} {
  set channel [open $csv_file r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set units ""
  set die {}
  set pins [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^# DEF units (\d+), die \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> units x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      continue
    }
    if {[string match "#*" $line] || [string match "port,*" $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 12} {
      error "$csv_file line $number: [llength $fields] fields, not 12"
    }
    lassign $fields name direction use layer x0 y0 x1 y1 x y orientation status
    foreach value [list $x0 $y0 $x1 $y1 $x $y] {
      if {![string is integer -strict $value]} {
        error "$csv_file line $number: $value is not a whole number of DEF units"
      }
    }
    if {![dict exists $pins $name]} {
      dict set pins $name [dict create direction $direction use $use shapes {}]
    }
    dict with pins $name {
      lappend shapes [list $layer $x0 $y0 $x1 $y1 $x $y $orientation $status]
    }
  }
  if {$units eq "" || [llength $die] != 4} {
    error "no units and die line in $csv_file"
  }
  if {![dict size $pins]} {
    error "no pins in $csv_file"
  }
  return [dict create units $units die $die pins $pins]
}
