source [file join [file dirname [info script]] setup.tcl]

# Threshold-voltage swap on the routed block
# The ECO route reroutes every net that repair changed, with every other net held, and
# those nets come out longer than repair estimated them from placement: in run rel24 setup
# read +7.9 ps after repair and -5.9 ps once the ECO route was extracted, on the arm
# stage's full sum. This stage swaps cells of the failing paths to their SLVT twin, which
# has the same outline and pins, so that no wire changes and the extraction still holds.
# Each round swaps, on each path that ends under SETUP_MARGIN at the slow corner, the LVT
# or RVT cell with the largest stage delay. The stage fails if setup stays under the margin
# after ECO_SWAP_ROUNDS rounds, if a port register stays later than PORT_SKEW_TARGET, if a
# cell changes in anything but its master's threshold voltage, or if hold falls under
# HOLD_MARGIN (or under its value before, where that was less).
open_stage 13_eco
source [file join [file dirname [info script]] eco_timing.tcl]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
file mkdir $build/reports
set block [ord::get_db_block]
set db [ord::get_db]

read_parasitics $build/13_eco.odb $build/13_eco_swap.spef
set before [slack_figures]
puts "slack before the swap: $before"

proc inst_state {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
}

set state {}
foreach inst [$block getInsts] {
  dict set state [$inst getName] [list [[$inst getMaster] getName] [inst_state $inst]]
}

# the SLVT twin of an LVT or RVT master, if the kit has one with the same outline and pins
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

proc slvt_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} {
    return ""
  }
  set twin [$::db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [pin_shapes $twin] ne [pin_shapes $master]} {
    error "$name and its SLVT twin differ in outline or pins"
  }
  return $twin
}

# port registers of each clock: the registers that a path from an input ends at or a path to
# an output starts from, with their clock arrival at SS without the late derate, as the
# sign-off's port-register skew reads it (within 2 ps at the two registers over its limit
# in run rel24)
proc port_registers {} {
  set registers {}
  foreach {from_to side} [list -from endpoint -to startpoint] {
    set ports [expr {$from_to eq "-from" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach path [find_timing_paths $from_to $ports -path_delay max -scenes slow \
        -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -of_objects [get_property $path $side]]
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne ""} {
        dict set registers [get_full_name $cell] $clock_pin
      }
    }
  }
  return $registers
}

proc clock_arrival {pin} {
  expr {[get_property $pin arrival_max_rise] / $::env(CLOCK_LATE_DERATE)}
}

# the registers whose clock arrives more than PORT_SKEW_TARGET after their clock's mean,
# latest first
proc late_registers {registers} {
  set by_clock {}
  dict for {name pin} $registers {
    dict lappend by_clock [get_full_name [get_property $pin clocks]] [list [clock_arrival $pin] $name $pin]
  }
  set late {}
  set worst {}
  dict for {clock entries} $by_clock {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
    foreach entry [lsort -real -decreasing -index 0 $entries] {
      lassign $entry arrival name pin
      if {![dict exists $worst $clock]} {
        dict set worst $clock [format "%.1f ps after the mean of %d (%s)" [expr {$arrival - $mean}] [llength $entries] $name]
      }
      if {$arrival - $mean > $::env(PORT_SKEW_TARGET)} {
        lappend late $pin
      }
    }
  }
  list $late $worst
}

# the LVT or RVT buffers of a register's clock path that drive a register clock pin: its own
# clock pin buffer and the tree's leaf above it; the walk stops at the first buffer that
# drives none, since that one clocks whole leaves
proc leaf_buffers {pin} {
  set buffers {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set drives_register 0
    foreach sink [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $sink]] getMaster] isSequential]} {
        set drives_register 1
      }
    }
    if {!$drives_register} break
    if {[slvt_twin [$inst getMaster]] ne ""} {
      lappend buffers $inst
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return $buffers
}

proc worst_setup {} {
  sta::worst_slack_scene [sta::find_scene slow] max
}

proc swap {inst} {
  set twin [slvt_twin [$inst getMaster]]
  replace_cell [$inst getName] [$twin getName]
  dict set ::swapped [$inst getName] [$twin getName]
}

# port-register skew
# The tree stage gives a buffer of its own to each clock pin over CLOCK_PIN_SLEW, which
# delays that register's clock by about 35 ps. At a register on a port path, that can
# break the limit of 50 ps from the mean: in run rel24, lane 2's order_event came 58.7 ps
# after the mean at SS. The clock pin buffer and the leaf buffer above each register later
# than PORT_SKEW_TARGET are swapped to SLVT, the latest register first.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set swapped {}
set registers [port_registers]
lassign [late_registers $registers] late skew_before
foreach pin $late {
  lassign [late_registers $registers] still
  if {$pin ni $still} continue
  foreach inst [leaf_buffers $pin] {
    swap $inst
  }
}
lassign [late_registers $registers] late skew_after
set clock_swaps [dict size $swapped]
puts "port registers: $skew_before; after $clock_swaps clock buffer swaps: $skew_after"

# swap rounds in mode func, with scan and test held off
set margin $::env(SETUP_MARGIN)
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} break
  set chosen {}
  foreach path $paths {
    set best ""
    set best_delay 0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {![$master isSequential] && [slvt_twin $master] ne "" && $arrival - $previous > $best_delay} {
          set best $inst
          set best_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      dict set chosen [$best getName] $best
    }
  }
  if {![dict size $chosen]} break
  dict for {name inst} $chosen {
    swap $inst
  }
  puts [format "swap round %d: %d paths under %s ps, %d cells swapped, worst setup %s ps" $round \
    [llength $paths] $margin [dict size $chosen] [picoseconds [worst_setup]]]
}
unset_case_analysis [get_ports {scan_en test_mode}]
set after [slack_figures]

# nothing but masters changed, each to its SLVT twin
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $state $name]} {
    lappend changed "$name added"
    continue
  }
  lassign [dict get $state $name] master was
  if {[inst_state $inst] ne $was} {
    lappend changed "$name moved or reconnected"
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master && !([dict exists $swapped $name] && [dict get $swapped $name] eq $now)} {
    lappend changed "$name became $now"
  }
}
if {[llength [$block getInsts]] != [dict size $state]} {
  lappend changed "cell count [llength [$block getInsts]] against [dict size $state]"
}

set failures {}
if {[llength $late]} {
  lappend failures "[llength $late] port registers stay over $::env(PORT_SKEW_TARGET) ps from the mean: $skew_after"
}
if {[llength $changed]} {
  lappend failures "[llength $changed] cells changed otherwise (first: [lrange $changed 0 4])"
}
if {[dict get $after "func setup slow"] < $margin} {
  lappend failures "setup [dict get $after {func setup slow}] ps is under the margin of $margin ps"
}
foreach name {"func hold slow" "func hold fast" "shift hold slow (scan inputs)" "shift hold fast (scan inputs)"} {
  set floor [expr {min([dict get $before $name], $::env(HOLD_MARGIN))}]
  if {[dict get $after $name] < $floor} {
    lappend failures "$name fell from [dict get $before $name] to [dict get $after $name] ps, under $floor ps"
  }
}

set report [open $build/reports/13_eco_swap.rpt w]
set counts {}
dict for {name master} $swapped {
  dict incr counts $master
}
foreach line [list "cells swapped to SLVT: [dict size $swapped] ($counts), $clock_swaps of them clock buffers" \
    "latest port register before: $skew_before" "latest port register after: $skew_after" "" \
    [format "%-34s %10s %10s" "slack, ps" before swapped]] {
  puts $report $line
  puts $line
}
dict for {name value} $before {
  set line [format "%-34s %10s %10s" $name $value [dict get $after $name]]
  puts $report $line
  puts $line
}
puts $report ""
dict for {name master} $swapped {
  puts $report "$name $master"
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  error [join $failures "; "]
}

save_stage 13_eco_swap
timing_report $build/reports/13_eco_swap_timing.rpt
