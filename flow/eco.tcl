source [file join [file dirname [info script]] setup.tcl]

open_stage 13_detail_route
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

# parasitics of the routed wires
# The kit has one set of extraction rules, so one extraction serves both corners. Placement
# estimates are made first, so that repair estimates only the nets that it changes and keeps
# the extracted values of every other net. The extraction is dropped from the database once
# written, so that the saved block carries none.
define_process_corner -ext_model_index 0 X
proc read_parasitics {spef} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  $block destroyParasitics [$block getNets]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_parasitic_annotation
}

# Worst slack in ps: setup at SS and hold at SS and FF in mode func, and hold at the scan
# inputs for mode shift. Shift is timed with scan_en and test_mode free, because OpenSTA
# stops the clock at every clock gate whose SE is held at 1 and would leave the gated flops
# of every chain untimed. Hold does not depend on the period, so the shift clock's 10 ns
# makes no difference.
proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc slack_figures {} {
  set figures {}
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach {corner check name} {slow max setup slow min hold fast min hold} {
    set scene [sta::find_scene $corner]
    dict set figures "func $name $corner" [picoseconds [sta::worst_slack_scene $scene $check]]
  }
  dict set figures "func setup TNS slow" [picoseconds [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set scan_inputs [get_pins -hierarchical */SI]
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -to $scan_inputs -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
      error "no hold path ends at a scan input at $corner"
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    dict set figures "shift hold $corner (scan inputs)" [format %.1f $worst]
  }
  dict set figures "max slew violations" [sta::max_slew_violation_count]
  dict set figures "max capacitance violations" [sta::max_capacitance_violation_count]
  return $figures
}

read_parasitics $build/13_eco.spef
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
repair_design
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

# detailed route
# On a routed block the router can stop with DRT-1231 on a pin without an access point, on
# a net that the ECO did not touch. The wires of the nets that it names are removed and the
# route is run again.
proc access_nets {log} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {![string match {*DRT-1231*} $line]} continue
    foreach word [regexp -all -inline {[^\s()'",]+} $line] {
      foreach name [list $word [string map {\\ {}} $word]] {
        set found [$block findNet $name]
        if {$found eq "NULL"} {
          set iterm [$block findITerm $name]
          set inst [$block findInst $name]
          if {$iterm ne "NULL"} {
            set found [$iterm getNet]
          } elseif {$inst ne "NULL"} {
            set found [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
          }
        }
        foreach net $found {
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  close $file
  dict values $nets
}

set route_log $build/reports/13_eco_route.log
set round 1
set route [list detailed_route -output_drc $build/reports/13_eco_drc.rpt \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1]
while {[catch {tee -file $route_log $route} message]} {
  set nets [access_nets $route_log]
  if {![llength $nets]} {
    error "detailed route failed: $message"
  }
  if {$round >= $::env(ECO_ROUTE_ROUNDS)} {
    error "detailed route still stops on pin access after $round rounds"
  }
  puts "detailed route round $round stopped on pin access, wires removed from [llength $nets] nets:\
    [join [lrange [lmap net $nets {$net getName}] 0 9]]"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr round
}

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
      set sources [lsort $sources]
    } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
      lappend violations [list $type $layer {*}$sources]
    }
  }
  close $file
  return $violations
}

set routed_violations [route_violations $build/reports/13_route_drc.rpt]
set eco_violations [route_violations $build/reports/13_eco_drc.rpt]
set known {}
foreach violation $routed_violations {
  dict set known $violation 1
}
set new_violations [lmap violation $eco_violations {expr {[dict exists $known $violation] ? [continue] : $violation}}]
puts "router violations: [llength $routed_violations] after detailed route, [llength $eco_violations] after ECO,\
  [llength $new_violations] new"

# timing after the ECO, on the new wires
read_parasitics $build/13_eco.spef
set after [slack_figures]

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
  lappend failures "the ECO removed [llength $lost] cells (first: [lrange $lost 0 4])"
}
if {[llength $new_violations]} {
  lappend failures "the ECO route left [llength $new_violations] violations that the routed block did not have\
    (first: [lindex $new_violations 0])"
}
if {$slvt_share > $::env(SLVT_SHARE_MAX)} {
  lappend failures "SLVT share [format %.2f $slvt_share]% is above $::env(SLVT_SHARE_MAX)%"
}

set report [open $build/reports/13_eco.rpt w]
foreach line [list \
    "cells: $added added, $resized resized, $moved moved by legalization, [llength $lost] lost" \
    "nets: [dict size $touched] touched, $rerouted wires removed" \
    "detailed route: $round round(s), [llength $eco_violations] violations, [llength $new_violations] new\
      ([llength $routed_violations] after detailed route)" \
    "cells added by master: $added_masters" \
    "SLVT: $slvt of $cells cells ([format %.2f $slvt_share]%, limit $::env(SLVT_SHARE_MAX)%)" \
    "" \
    "Before is the routed block, extracted. Repaired is after repair and legalization, with the" \
    "changed nets estimated from placement. After is the ECO's route, extracted." \
    "" \
    [format "%-34s %10s %10s %10s" "slack, ps" before repaired after]] {
  puts $report $line
  puts $line
}
dict for {name value} $before {
  set line [format "%-34s %10s %10s %10s" $name $value [dict get $repaired $name] [dict get $after $name]]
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

check_antennas -verbose
global_connect
check_supplies
save_stage 13_eco

timing_report $build/reports/13_eco_timing.rpt
