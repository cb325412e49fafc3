source [file join [file dirname [info script]] setup.tcl]

open_stage 05_scan_swap
read_constraints
set_dont_use $::env(PLACE_DONT_USE)
source $platform/fastroute.tcl

# Placement is not timing driven. The buffers that the timing-driven mode adds join no lane
# group, so the placer keeps them out of every lane column, far from their loads. Electrical
# repair follows once the chains are stitched, and its buffers join the lane they stand in.
global_placement -density $::env(PLACE_DENSITY)

save_stage 06_global_place
