source [file join [file dirname [info script]] setup.tcl]

open_stage 03_tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 feed M5 and M6 straps every 5.4 um. M8 straps run in the gaps between M6
# strap pairs and join the M5 straps through stacked vias, so M7 carries no strap and stays
# free for signals. M9 straps stand where the chip's bumps land, 50 um apart for each net with
# VSS offset by half a pitch, and carry the block's supply pins. Offsets give strap centres
# from the core's lower left corner. Straps start with VSS, but on M9 with VDD, which so
# stands 25 um plus a multiple of 50 um from the die's west edge.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 27.0 -offset 2.749
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset [expr {25.0 - $core_left}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via arrays at pdngen's default pitch break the V5 to V8 spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins run across each macro on M4 and join the M5 straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies

save_stage 04_pdn
