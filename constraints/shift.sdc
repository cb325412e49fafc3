create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift
# scan_en selects the scan inputs of every flop and opens every clock gate, and test_mode
# takes the resets straight from their ports past the synchronizers.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

source [file join [file dirname [info script]] mmcs.sdc]
