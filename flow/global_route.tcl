source [file join [file dirname [info script]] setup.tcl]

open_stage 11_repair_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/fastroute.tcl
# M2 and M3 carry the cells' pin access, which global route does not see: leave more of
# them to the detailed router and send the longer wires up.
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $::env(REPAIR_DONT_USE)
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
file mkdir $build/reports

# global route
# Overflow stops the stage: global_route fails unless it routes every net within capacity.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/12_congestion.rpt -verbose

# repair on global-route parasitics
# Cells that repair adds or moves are routed again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_crit_vt_swap
repair_hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/12_congestion_repair.rpt

# antennas
# The kit's technology LEF states no antenna rules, so the check reports what it can.
check_antennas -verbose

check_placement -verbose
global_connect
check_supplies
save_stage 12_global_route

# timing on global-route parasitics
estimate_parasitics -global_routing
timing_report $build/reports/12_global_route.rpt
