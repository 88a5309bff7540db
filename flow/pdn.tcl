# Power grid: M1 and M2 rails, M5 and M6 straps, M7 to M9 mesh fed by the bumps

read_db $::env(BUILD)/2_floorplan.odb
source flow/kit.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 and M9 at a 10 um pitch, with VDD centred on multiples of 10 um and VSS 5 um further on, so
# that two straps of each rail run under every bump pad of that rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 8.92 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset 8.92 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules, hence the cut pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 bars across the macro, reached by the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(BUILD)/3_pdn.odb
