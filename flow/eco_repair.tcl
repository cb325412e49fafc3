source [file join [file dirname [info script]] setup.tcl]

open_stage 13_detail_route
source [file join [file dirname [info script]] eco_timing.tcl]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/fastroute.tcl
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $::env(REPAIR_DONT_USE)
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
file mkdir $build/reports
set block [ord::get_db_block]

read_parasitics $build/13_detail_route.odb $build/13_eco_repair.spef
set before [slack_figures]
puts "slack before the ECO: $before"

# netlist and placement before repair
proc inst_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set placed {}
set connected {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [inst_state $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connected [$inst getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
}

# repair on extracted parasitics
# Buffers are never removed, so that every cell of the routed netlist stays.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# legalization of new and resized cells
# Every other cell is locked in place, so that its routing stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [inst_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set repaired [slack_figures]

# changed cells and nets
# A net is routed again when it gained or lost a pin, or when a cell on it was added,
# resized or moved.
set added 0
set added_masters {}
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [inst_state $inst]
  set changed 1
  if {![dict exists $placed $name]} {
    incr added
    dict incr added_masters [[$inst getMaster] getName]
  } elseif {[lindex [dict get $placed $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $placed $name] ne $state} {
    incr moved
  } else {
    set changed 0
  }
  foreach iterm [$inst getITerms] {
    set key $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    set was [expr {[dict exists $connected $key] ? [dict get $connected $key] : ""}]
    if {$changed || $now ne $was} {
      foreach net_name [list $now $was] {
        if {$net_name ne ""} {
          dict set touched $net_name 1
        }
      }
    }
  }
}
puts "ECO cells: $added added, $resized resized, $moved moved by legalization"
puts "ECO cells added: $added_masters"

set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "ECO nets: [dict size $touched] touched, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $build/reports/13_eco_congestion.rpt

# Pin access of the new cells is stored now, while every net is still a regular one. The
# route stage holds the unchanged nets as special nets, on which the router cannot write
# access points back.
pin_access

# cells lost and SLVT share
set lost [lmap name [dict keys $placed] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]

# report
set failures {}
if {[llength $lost]} {
  lappend failures "repair removed [llength $lost] cells (first: [lrange $lost 0 4])"
}
if {$slvt_share > $::env(SLVT_SHARE_MAX)} {
  lappend failures "SLVT share [format %.2f $slvt_share]% is above $::env(SLVT_SHARE_MAX)%"
}

set report [open $build/reports/13_eco_repair.rpt w]
foreach line [list \
    "cells: $added added, $resized resized, $moved moved by legalization, [llength $lost] lost" \
    "cells added by master: $added_masters" \
    "nets: [dict size $touched] touched, $rerouted wires removed" \
    "SLVT: $slvt of $cells cells ([format %.2f $slvt_share]%, limit $::env(SLVT_SHARE_MAX)%)" \
    "" \
    [format "%-34s %10s %10s" "slack, ps" before repaired]] {
  puts $report $line
  puts $line
}
dict for {name value} $before {
  set line [format "%-34s %10s %10s" $name $value [dict get $repaired $name]]
  puts $report $line
  puts $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  error [join $failures "; "]
}

global_connect
check_supplies
save_stage 13_eco_repair
