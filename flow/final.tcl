source [file join [file dirname [info script]] setup.tcl]

open_stage 13_eco_swap

# filler
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
save_stage 14_final

# hand-over views
# The DEF feeds the GDS merge. The netlist leaves out cells without logic.
write_def $build/14_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL*] $build/mmcs_final.v
