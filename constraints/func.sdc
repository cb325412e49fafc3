create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan and test held off
# Only sign-off holds them. The flow leaves both free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] mmcs.sdc]
