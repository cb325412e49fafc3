# Rule check of the ECO's route
# The ECO route holds every unchanged net as a special net, whose shapes the router takes as
# fixed. Its own check then misses corner spacing where a new via, or the patch on it, ends
# within a few nm of a held net's line end on the next M2 or M3 track: on release 1.0's
# routed block drt::check_drc found 17 such violations of the first round with every net
# routed, and none with the other nets held. The block is therefore checked again in a
# session of its own (eco_check.tcl), where every net is an ordinary routed net, in windows
# around the wires of the nets that a round routed.

set ::eco_check_script [file join [file dirname [file normalize [info script]]] eco_check.tcl]

# Violations are keyed by type, layer and nets. A key that the detail route stage's own
# report does not hold is new.
proc route_violations {report} {
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set violations {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set sources [lsort [regexp -all -inline {\S+} $sources]]
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      lappend violations [list $type $layer {*}$sources "box:$box"]
    } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
      error "router report $report: unread marker line '$line'"
    }
  }
  close $file
  return $violations
}

# The windows are the tiles of a grid of ECO_CHECK_TILE um that hold a shape of one of the
# nets, within margin: a window over a long net's bounding box took 48 GB on this block.
proc wire_windows {nets margin} {
  set block [ord::get_db_block]
  set tile [expr {int($::env(ECO_CHECK_TILE) * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set shapes [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set tiles {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        for {set x [expr {([$shape xMin] - $margin) / $tile}]} {$x <= ([$shape xMax] + $margin) / $tile} {incr x} {
          for {set y [expr {([$shape yMin] - $margin) / $tile}]} {$y <= ([$shape yMax] + $margin) / $tile} {incr y} {
            dict set tiles [list $x $y] 1
          }
        }
      }
    }
  }
  foreach object [list $shapes $path $path_shape] {
    $object -delete
  }
  lmap key [lsort [dict keys $tiles]] {
    lassign $key x y
    list [expr {max($x * $tile, [$die xMin])}] [expr {max($y * $tile, [$die yMin])}] \
      [expr {min(($x + 1) * $tile, [$die xMax])}] [expr {min(($y + 1) * $tile, [$die yMax])}]
  }
}

proc rule_check {nets} {
  global build
  set windows [wire_windows $nets [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 5}]]
  set check_db $build/13_eco_check.odb
  write_db $check_db
  set file [open $build/reports/13_eco_check_windows.txt w]
  puts $file [join $windows \n]
  close $file
  set ::env(ECO_CHECK_DB) $check_db
  set ::env(ECO_CHECK_BOXES) $build/reports/13_eco_check_windows.txt
  set ::env(ECO_CHECK_REPORT) $build/reports/13_eco_check_$::env(ECO_ROUND).rpt
  set ::env(ECO_CHECK_NETS) $build/reports/13_eco_check_nets.txt
  set file [open $::env(ECO_CHECK_NETS) w]
  puts $file [join [lmap net $nets {$net getName}] \n]
  close $file
  set log $build/logs/13_eco_check_$::env(ECO_ROUND).log
  file delete $::env(ECO_CHECK_REPORT)
  set failed [catch {exec openroad -no_init -exit -threads [ord::thread_count] $::eco_check_script >& $log} message]
  file delete $check_db
  if {$failed || ![file exists $::env(ECO_CHECK_REPORT)]} {
    error "the rule check after the ECO route failed (log $log): $message"
  }
  puts "rule check: [llength $windows] windows around [llength $nets] routed nets"
  route_violations $::env(ECO_CHECK_REPORT)
}

proc violation_nets {violation} {
  set block [ord::get_db_block]
  set nets {}
  foreach source [lrange $violation 2 end] {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} {
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
        break
      }
    }
  }
  return $nets
}

