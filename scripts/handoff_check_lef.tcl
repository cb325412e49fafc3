source [file join [file dirname [info script]] handoff_check_setup.tcl]

set lef $::env(HANDOFF_LEF)

proc edges {box die} {
  set found {}
  if {[$box xMin] <= [$die xMin]} { lappend found west }
  if {[$box xMax] >= [$die xMax]} { lappend found east }
  if {[$box yMin] <= [$die yMin]} { lappend found south }
  if {[$box yMax] >= [$die yMax]} { lappend found north }
  return $found
}

# {pin {direction use {layer edges} ...}} of the database's block terminals
proc database_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [edges $box [$block getDieArea]]]
      }
    }
    dict set pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
  }
  return $pins
}

proc abstract_pins {master} {
  set pins {}
  set outline [odb::Rect]
  $outline init 0 0 [$master getWidth] [$master getHeight]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [edges $box $outline]]
      }
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
  }
  return $pins
}

# the reference, read apart from the abstract
set reference [odb::dbDatabase_create]
section lef/database {
  require_file $::env(HANDOFF_DB)
  odb::read_db $reference $::env(HANDOFF_DB)
  set block [[$reference getChip] getBlock]
  set expected [database_pins $block]
}

# the abstract, read as the top reads it
section lef/read {
  require_file $lef
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $lef
  set master [[ord::get_db] findMaster mmcs]
  if {$master eq "NULL"} {
    error "$lef holds no macro mmcs"
  }
  set found [abstract_pins $master]
  result [expr {[$master getType] eq "BLOCK"}] lef/class "[$master getType]"
}

section lef/size {
  set die [$block getDieArea]
  set ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
  result $ok lef/size [format "%.3f x %.3f um, database %.3f x %.3f um" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
}

section lef/pins {
  set missing {}
  set extra {}
  set direction {}
  set placement {}
  dict for {name pin} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
      continue
    }
    lassign $pin io use shapes
    lassign [dict get $found $name] found_io found_use found_shapes
    if {$io ne $found_io || $use ne $found_use} {
      lappend direction "$name ($found_io $found_use, database $io $use)"
    }
    if {$shapes ne $found_shapes} {
      lappend placement "$name ($found_shapes, database $shapes)"
    }
  }
  dict for {name pin} $found {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  result [expr {![llength $missing] && ![llength $extra]}] lef/pins \
    "[dict size $found] pins, database [dict size $expected], missing [llength $missing][first $missing], extra [llength $extra][first $extra]"
  result [expr {![llength $direction]}] lef/pin_directions "[llength $direction] differ[first $direction]"
  result [expr {![llength $placement]}] lef/pin_layers_edges "[llength $placement] differ[first $placement]"
}

section lef/pin_sides {
  set sides {}
  dict for {name pin} $found {
    foreach shape [lindex $pin 2] {
      dict incr sides "[lindex $shape 0] [join [lindex $shape 1] +]"
    }
  }
  puts "NOTE lef/pin_sides shapes by layer and edge: $sides"
}

# Supply pins are the M9 straps, where the top's grid lands.
section lef/supply {
  foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
      result 0 lef/supply/$net "no pin $net"
      continue
    }
    set layers {}
    set straps 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
        incr straps
      }
    }
    set database_straps 0
    foreach bpin [[$block findBTerm $net] getBPins] {
      incr database_straps [llength [$bpin getBoxes]]
    }
    set ok [expr {[$mterm getSigType] eq $use && [dict keys $layers] eq "M9" && $straps == $database_straps}]
    result $ok lef/supply/$net "[$mterm getSigType], layers [dict keys $layers], $straps straps, database $database_straps"
  }
}

# Every signal layer is obstructed over the whole core.
section lef/obstructions {
  set core [$block getCoreArea]
  set covers {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {![dict exists $covers $layer]} {
      dict set covers $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $covers $layer] x0 y0 x1 y1
    dict set covers $layer [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $covers $layer]} {
      result 0 lef/obstructions/$layer "none"
      continue
    }
    lassign [dict get $covers $layer] x0 y0 x1 y1
    set ok [expr {$x0 <= [$core xMin] && $y0 <= [$core yMin] && $x1 >= [$core xMax] && $y1 >= [$core yMax]}]
    result $ok lef/obstructions/$layer [format "%.3f %.3f %.3f %.3f um, core %.3f %.3f %.3f %.3f um" \
      {*}[lmap value [list $x0 $y0 $x1 $y1 [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / 1000.0}}]]
  }
  puts "NOTE lef/obstructions on [dict keys $covers]"
}

finish
