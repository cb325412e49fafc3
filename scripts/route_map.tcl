# Tables of the detailed router's violations by rule and layer, by place in the floorplan,
# by the cell masters under them and against placed cell density in 10 um bins.
read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin 10.0
set near 6.0
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set band_bottom [expr {$die_top - $::env(CORE_MARGIN) - $::env(NORTH_BAND)}]

# violations
set markers {}
set file [open $::env(MAP_REPORT)]
set type ""
while {[gets $file line] >= 0} {
  if {[regexp {violation type:\s*(.*\S)} $line -> type]} continue
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list $type $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {bbox} $line]} {
    error "unparsed report line: $line"
  }
}
close $file
if {[llength $markers] == 0} {
  error "no violation in $::env(MAP_REPORT)"
}

# cells in bins, and an index of their boxes
array set area {}
array set index {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$master isBlock]} {
    set pins_x {}
    foreach term [$inst getITerms] {
      foreach pin [[$term getMTerm] getMPins] {
        foreach pin_box [$pin getGeometry] {
          lappend pins_x [expr {0.5 * ([$pin_box xMin] + [$pin_box xMax]) / $dbu}]
        }
      }
    }
    # pin geometry is in the master's frame: the edge is the one nearer the pins
    set pin_edge [expr {[tcl::mathfunc::min {*}$pins_x] < 1.0 ? "west" : "east"}]
    if {[$inst getOrient] in {MY R180}} {
      set pin_edge [expr {$pin_edge eq "west" ? "east" : "west"}]
    }
    lappend srams [list [$inst getName] $x0 $y0 $x1 $y1 $pin_edge]
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set cx [expr {int(($x0 + $x1) / 2 / $bin)}]
  set cy [expr {int(($y0 + $y1) / 2 / $bin)}]
  if {![info exists area($cx,$cy)]} {set area($cx,$cy) 0}
  set area($cx,$cy) [expr {$area($cx,$cy) + ($x1 - $x0) * ($y1 - $y0)}]
  lappend index([expr {int($x0)}],[expr {int($y0)}]) [list $name $x0 $y0 $x1 $y1 [$inst getName]]
}

proc place_of {x y} {
  global srams near band_bottom
  foreach sram $srams {
    lassign $sram name x0 y0 x1 y1 edge
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {return "over SRAM"}
    set edge_x [expr {$edge eq "west" ? $x0 : $x1}]
    if {abs($x - $edge_x) <= $near && $y >= $y0 - $near && $y <= $y1 + $near} {return "SRAM pin edge"}
  }
  if {$y >= $band_bottom} {return "north band"}
  return "lane logic"
}

proc lane_of {name} {
  if {[regexp {^g_lane\\?\[(\d)\\?\]} $name -> lane]} {return "lane $lane"}
  if {[regexp {^u_arm[./]} $name]} {return "arm"}
  if {[regexp {^(hold|rebuffer|clkbuf|clkload|split|wire|input|output)} $name]} {return "added"}
  return "other"
}

# counts
array set by_rule {}
array set by_place {}
array set by_master {}
array set by_owner {}
array set per_bin {}
foreach marker $markers {
  lassign $marker type layer x0 y0 x1 y1
  set rule "$type on $layer"
  incr by_rule($rule)
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  incr by_place([place_of $x $y])
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  incr per_bin($key)
  set found {}
  for {set i [expr {int($x) - 2}]} {$i <= int($x) + 1} {incr i} {
    for {set j [expr {int($y) - 1}]} {$j <= int($y) + 1} {incr j} {
      if {![info exists index($i,$j)]} continue
      foreach cell $index($i,$j) {
        lassign $cell master cx0 cy0 cx1 cy1 instance
        if {$cx0 <= $x1 + 0.02 && $cx1 >= $x0 - 0.02 && $cy0 <= $y1 && $cy1 >= $y0} {
          lappend found $master
          incr by_owner([lane_of $instance])
        }
      }
    }
  }
  foreach master [lsort -unique $found] {incr by_master($master)}
}

proc table {title var {limit 25}} {
  upvar $var counts
  puts "\n$title"
  set rows {}
  foreach key [array names counts] {lappend rows [list $key $counts($key)]}
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 [expr {$limit - 1}]] {
    puts [format "  %-46s %7d" {*}$row]
  }
}

puts "violations: [llength $markers]"
table "by rule and layer" by_rule
table "by place" by_place
table "by owner of the cells under them" by_owner
table "by cell master under them" by_master 30

# against density
array set density_count {}
array set density_bins {}
foreach key [array names area] {
  set density [expr {min(9, int($area($key) / ($bin * $bin) * 10))}]
  incr density_bins($density)
  if {[info exists per_bin($key)]} {
    incr density_count($density) $per_bin($key)
  }
}
puts "\nby placed cell density of the 10 um bin"
puts "  density   bins  violations  per bin"
foreach density [lsort -integer [array names density_bins]] {
  set count [expr {[info exists density_count($density)] ? $density_count($density) : 0}]
  puts [format "  %3d-%3d%% %6d %11d %8.1f" [expr {$density * 10}] [expr {$density * 10 + 10}] \
    $density_bins($density) $count [expr {double($count) / $density_bins($density)}]]
}

# worst bins
set rows {}
foreach key [array names per_bin] {lappend rows [list $key $per_bin($key)]}
puts "\nworst 10 um bins (x y in um, violations, cell density)"
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 14] {
  lassign $row key count
  lassign [split $key ,] i j
  set density [expr {[info exists area($key)] ? $area($key) / ($bin * $bin) : 0}]
  puts [format "  %6.0f %6.0f %6d %6.0f%%  %s" [expr {$i * $bin}] [expr {$j * $bin}] $count [expr {100 * $density}] \
    [place_of [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}]]]
}

# marker boxes for the picture
if {[info exists ::env(MAP_BOXES)]} {
  set out [open $::env(MAP_BOXES) w]
  puts $out [format "die 0 0 %.3f %.3f" $die_right $die_top]
  foreach sram $srams {puts $out [format "sram %.3f %.3f %.3f %.3f" {*}[lrange $sram 1 4]]}
  foreach key [array names area] {
    lassign [split $key ,] i j
    puts $out [format "density%d %.3f %.3f %.3f %.3f" [expr {min(9, int($area($key) / ($bin * $bin) * 10))}] \
      [expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}]]
  }
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1
    puts $out [format "marker %.3f %.3f %.3f %.3f" $x0 $y0 [expr {max($x1, $x0 + 0.2)}] [expr {max($y1, $y0 + 0.2)}]]
  }
  close $out
}
