# Taps and timing-driven global placement

read_db $::env(BUILD)/3_pdn.odb
source flow/kit.tcl
read_sdc constraints/func.sdc

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1
global_connect

# global placement
# The standard cells fill about 42% of the free rows once the tree and repair are in. A target
# near that spreads them over the whole core, where 0.60 packed the stash and the merge into
# clumps that the router could not serve. With the spare cells fixed in the band as well, 0.45
# put more of the stash and its logic into the south macro row, and 525 nets then crossed that
# row over bank 6, against 376 in release 1.1. M4 and M6 are the only horizontal layers over a
# macro, and they overflowed there at global route. At 0.50, 399 nets cross.
global_placement -timing_driven -density 0.50 -pad_left 1 -pad_right 1

# Spare cells go in at the control registers' trial places, fixed, and placement carries on
# from there around them.
source flow/spares.tcl
global_placement -incremental -timing_driven -density 0.50 -pad_left 1 -pad_right 1

# Port buffers go back beside their pins, just inside the core, before legalisation
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 0.6]
dict for {port inst} [port_buffers] {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$x <= [$die xMin]} { set x [expr {[$core xMin] + $inset}] }
  if {$x >= [$die xMax]} { set x [expr {[$core xMax] - $inset - [[$inst getMaster] getWidth]}] }
  if {$y <= [$die yMin]} { set y [expr {[$core yMin] + $inset}] }
  if {$y >= [$die yMax]} { set y [expr {[$core yMax] - $inset}] }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
write_db $::env(BUILD)/4_place.odb
