source [file join [file dirname [info script]] setup.tcl]

open_stage 03_tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 feed M5 and M6 straps every 5.4 um, which join M7 straps every 10.8 um.
# M8 and M9 carry no signals, so they are a dense mesh of 1.6 um straps at the widest spacing
# that the deck allows for long edges (1 um). Every stack is between two crossing straps, so
# no via array builds a pad wider than the layers' width limits. M9 straps come every 50/9 um
# for each net, which puts a VDD strap at 25 um plus each multiple of 50 um from the die's
# west edge and a VSS strap half a pitch away, under the chip's bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set m9_pitch [expr {50.0 / 9}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$m9_pitch / 2 - 1.6}] -pitch $m9_pitch \
  -offset [expr {25.0 - 4 * $m9_pitch - $core_left}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via arrays at pdngen's default pitch break the V6 to V8 spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins run across each macro on M4 and join the M5 straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies

save_stage 04_pdn
