source [file join [file dirname [info script]] setup.tcl]

open_stage 02_floorplan

# Rows end a halo short of each SRAM, and a tap every 25 um keeps every cell well inside the
# tap distance.
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

save_stage 03_tapcell
