source [file join [file dirname [info script]] setup.tcl]

open_stage 08_scan_stitch
read_constraints
set_dont_use $::env(PLACE_DONT_USE)
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
source $platform/fastroute.tcl

# port buffers and electrical repair
# Ports are buffered only now, after stitching has moved scan_out from its tie cell to the
# last flop of each chain.
buffer_ports
estimate_parasitics -placement

# Synthesis buffers are gone since the floorplan, so repair builds the fanout trees. Left
# free it chose BUFx6f to BUFx16f for them (3,279 buffers in 920 nets), whose input load
# cost about 1.7% of power at default activity. BUFx4f and below are enough for the slew.
set_dont_use [get_lib_cells $::env(TREE_DONT_USE)]
repair_design

# legal placement
# The lane regions have held each lane in its column through global placement. The
# legalizer mishandles regions of several boxes: it pushed cells up to 70 um and doubled the
# wire length. The groups are released first, and the regions stay as the record of the columns.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
check_macros

global_connect
check_supplies
check_constrained
save_stage 09_detail_place

# timing at the slow corner, mode func
# The report holds scan_en and test_mode low as sign-off's mode func does. The database was
# saved above without that case analysis.
file mkdir $build/reports
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set report $build/reports/09_detail_place.rpt

# Paths are grouped by the unit that holds their endpoint. A unit that synthesis flattened
# names its cells with a dot after the instance name, a kept one with a slash.
foreach {group unit} {lanes g_lane sequencer u_seq summer u_summer arm_stage u_arm register_bank u_regbank register_port u_regport} {
  group_path -name $group -to [get_cells "$unit?*"]
}
group_path -name outputs -to [all_outputs]

set block [ord::get_db_block]
set cells 0
set area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    set area [expr {$area + $inst_area}]
    if {[$master isSequential]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

set out [open $report w]
puts $out [format "cells %d (flops %d), cell area %.1f um2, SRAM area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $flops $area $macro_area $core_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $out [format "setup at slow corner: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
close $out
report_checks -corner slow -path_delay max -group_path_count 5 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -2 $report]
