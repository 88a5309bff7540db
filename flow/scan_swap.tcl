# Scan flops by master swap: DFFHQN to SDFH, DFFLQN to SDFL, with SE on scan_en and SI tied low

read_db $::env(BUILD)/4_place.odb
source flow/kit.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# plain flops with no scan twin must not be here
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Qx4_} [[$inst getMaster] getName]]} {
    error "[$inst getName] is a [[$inst getMaster] getName], which has no scan twin"
  }
}

# scan enable, after its port buffer
set scan_enable [[[dict get [port_buffers] scan_en] findITerm Y] getNet]

# One tie cell holds every SI low until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net
set core [$block getCoreArea]
$tie setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$tie setPlacementStatus PLACED

# master swap, each flop made again under its own name
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    lappend flops $inst SDF${edge}x${drive}_ASAP7_75t_$vt
  }
}
foreach {inst twin} $flops {
  set master [$db findMaster $twin]
  if {$master eq "NULL"} { error "no scan twin $twin for [$inst getName]" }
  set inst [remake_as $inst $master]
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $tie_net
}
set swapped [expr {[llength $flops] / 2}]
puts "scan flops: $swapped"

# The spare flops were placed as SDFHx1 with SI open, and keep their fixed places
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} continue
  [$inst findITerm SI] connect $tie_net
  incr spares
}
puts "spare scan flops: $spares"

global_connect
detailed_placement
check_placement
report_design_area
write_db $::env(BUILD)/5_scan_swap.odb
