source [file join [file dirname [info script]] setup.tcl]

open_stage 10_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(REPAIR_DONT_USE)
estimate_parasitics -placement

# electrical repair, then setup and hold at both corners
# Scan enable and test mode stay free, so that shift paths get hold repair too.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# SLVT recovery
# Repair swaps cells to SLVT wherever it helps. Cells whose worst slack is largest go back
# to LVT, one at a time with the timer updated, until the share is within its bound.
proc flavour_twin {master suffix} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "_ASAP7_75t_$suffix" name
  [ord::get_db] findMaster $name
}

proc slvt_cells {} {
  set slvt {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  list $slvt $total
}

proc inst_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

lassign [slvt_cells] slvt total
set allowed [expr {int($total * $::env(SLVT_SHARE_MAX) / 100.0)}]
puts "SLVT after repair: [llength $slvt] of $total cells, allowed $allowed"
if {[llength $slvt] > $allowed} {
  set ranked {}
  foreach inst $slvt {
    lappend ranked [list [inst_slack $inst] $inst]
  }
  set excess [expr {[llength $slvt] - $allowed}]
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    if {$excess <= 0} break
    lassign $item slack inst
    set lvt [flavour_twin [$inst getMaster] L]
    if {$lvt eq "NULL"} continue
    $inst swapMaster $lvt
    incr excess -1
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -skip_vt_swap -skip_crit_vt_swap
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_vt_swap -skip_crit_vt_swap
  lassign [slvt_cells] slvt total
  puts "SLVT after recovery: [llength $slvt] of $total cells"
}
if {[llength $slvt] > $total * $::env(SLVT_SHARE_MAX) / 100.0} {
  error "SLVT share [expr {100.0 * [llength $slvt] / $total}]% is above $::env(SLVT_SHARE_MAX)%"
}

detailed_placement
check_placement -verbose
global_connect
check_supplies
save_stage 11_repair_timing

# timing after repair, placement parasitics
file mkdir $build/reports
estimate_parasitics -placement
timing_report $build/reports/11_repair_timing.rpt
