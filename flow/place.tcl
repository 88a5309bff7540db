# Taps and timing-driven global placement

read_db $::env(BUILD)/3_pdn.odb
source flow/kit.tcl
read_sdc constraints/func.sdc

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1
global_connect

# Pin channels
# Each pair of SRAMs in a row faces its pin edges across a 20 um channel, which holds the banks'
# own logic beside their pins. At 0.50 the stash's entries spilled into the channel of banks 2
# and 3 as well: 37% of its area in cells after placement in trial fab-t6 against 21% in release
# 1.1, and 56% after the clock tree, whose buffers for those entries went into the rows under
# bank 2 (82% of a 5 um strip, 54% in release 1.1). The global route there needed the reserve
# on M2 and M4 that the detailed router then missed across the stash. Global placement therefore
# counts 70% of each channel as blocked, which left 10 to 12% of the channels in cells in trial
# fab-t13 (placement setup +43.1 ps against +16.3 ps), and the blockages go before legalization,
# which would take them as hard.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach a $macros {
  foreach b $macros {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$a getOrient] ne "MY" || [$b getOrient] ne "R0" || [$box_a yMin] != [$box_b yMin]} continue
    set gap [ord::dbu_to_microns [expr {[$box_b xMin] - [$box_a xMax]}]]
    if {$gap < 19 || $gap > 21} continue
    create_blockage -region [list [ord::dbu_to_microns [$box_a xMax]] [ord::dbu_to_microns [$box_a yMin]] \
      [ord::dbu_to_microns [$box_b xMin]] [ord::dbu_to_microns [$box_a yMax]]] -max_density 30
  }
}
set channels [llength [[ord::get_db_block] getBlockages]]
if {$channels != 4} { error "expected 4 pin channels, found $channels" }
puts "pin channels 70% blocked in global placement: $channels"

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
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }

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
