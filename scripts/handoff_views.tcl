source [file join [file dirname [info script]] handoff_setup.tcl]

set parasitics $::env(HANDOFF_PARASITICS)
if {$parasitics ni {extracted global_route}} {
  error "HANDOFF_PARASITICS is '$parasitics', not extracted or global_route"
}

# The platform's RC settings are in the libraries' units, so one corner is read first.
read_corners [lindex $corners 0]
read_db $::env(HANDOFF_DB)

# abstract
# Every layer that holds a shape is obstructed over the whole block, so the top routes
# neither signals nor supplies across it and joins the supply pins on M9 from above.
# The views come ahead of extraction, which drops the router's patches from the database.
write_abstract_lef -bloat_occupied_layers $views/mmcs.lef

# netlists
# The physical netlist keeps fill, taps and decap and wires their supply pins, for LVS
# and physical integration. The logic netlist leaves them out, for timing and simulation.
write_verilog -include_pwr_gnd $views/mmcs_physical.v
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL*] $views/mmcs.v

# parasitics
# The kit has one set of extraction rules, so every corner reads the same SPEF. The rules
# hold no via resistance: the platform's values are set on the cut layers first.
source $platform/setRC.tcl
if {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file delete $work/mmcs.spef
  write_spef $work/mmcs.spef
  if {![file exists $work/mmcs.spef]} {
    error "extraction found no routed net in $::env(HANDOFF_DB)"
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing -spef_file $work/mmcs.spef
}
