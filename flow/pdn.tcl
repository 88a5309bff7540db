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
# M6 is the only horizontal signal layer over the macros, and at a 5.4 um pitch its straps took 11%
# of it where global routing overflowed. At the M7 pitch of 10.8 um the drop stays well inside its
# limit.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Bump columns and rows hold pads of both rails, so M8 and M9 alternate rails every 3.125 um at their
# 2 um maximum width, three straps of each rail under every 16 um pad. The offset counts from the core
# edge, 1.08 um inside the die, and centres VDD straps 1.562 um short of each bump centre.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.608 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.608 -starts_with POWER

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
