# Floorplan: outline, SRAM rows, pins and port buffers

read_db $::env(BUILD)/1_synth.odb
source flow/kit.tcl

# outline
initialize_floorplan -die_area {0 0 151 152} -core_area {1.08 1.08 149.92 150.92} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# SRAM banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "SRAM [$inst getName] has no bank index"
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected SRAM banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

set master [[dict get $banks 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set site 0.054
set row 0.27

# Each row is two facing pairs. The left macro of a pair is mirrored (MY) so that both pin edges
# face the 20 um channel between them. Pairs and the three gaps around them share the width.
set channel 20.0
set pair_width [expr {2 * $macro_width + $channel}]
set gap [expr {($core_right - $core_left - 2 * $pair_width) / 2}]
set pair_left [list [expr {$core_left + $gap / 2}] [expr {$core_left + 1.5 * $gap + $pair_width}]]

# Table 0 along the north edge, table 1 along the south, 2 um inside the core and on the row grid.
# place_macro moves a macro onto the M4 track grid, by up to 0.05 um, hence 2.1 at the north.
set south_y [expr {$core_bottom + ceil(2.0 / $row) * $row}]
set north_y [expr {$core_bottom + floor(($core_top - 2.1 - $macro_height - $core_bottom) / $row) * $row}]

dict for {bank inst} $banks {
  set table [expr {$bank / 4}]
  set way [expr {$bank % 4}]
  set left [lindex $pair_left [expr {$way / 2}]]
  if {$way % 2 == 0} {
    set x [expr {floor($left / $site) * $site}]
    set orientation MY
  } else {
    set x [expr {ceil(($left + $macro_width + $channel) / $site) * $site}]
    set orientation R0
  }
  set y [expr {$table == 0 ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# 1 um halo, no standard-cell rows there
cut_rows -halo_width_x 1 -halo_width_y 1

# pins
# Requests on the west and results on the east face the band between the rows. TAP and test pins
# go into the three gaps between table 1's macros, half the chains in each channel.
set south_row {}
foreach bank {4 5 6 7} {
  set box [[dict get $banks $bank] getBBox]
  lappend south_row [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set south_row [lsort -real -index 0 $south_row]
set south_gaps {}
foreach left [lrange $south_row 0 2] right [lrange $south_row 1 3] {
  lappend south_gaps [format %.2f-%.2f [expr {[lindex $left 1] + 1}] [expr {[lindex $right 0] - 1}]]
}
lassign $south_gaps west_channel middle_gap east_channel
set band [format %.2f-%.2f [expr {$south_y + $macro_height + 2}] [expr {$north_y - 2}]]

set west_chains {}
set east_chains {}
for {set i 0} {$i < 8} {incr i} {
  lappend west_chains scan_in\[$i\] scan_out\[$i\]
  lappend east_chains scan_in\[[expr {$i + 8}]\] scan_out\[[expr {$i + 8}]\]
}

set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $die_middle 0] -pin_size {0.024 0.24} -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports {req_valid req_data[*] req_ready rst_n}] -region left:$band
set_io_pin_constraint -pin_names [get_ports {res_valid res_data[*]}] -region right:$band
set_io_pin_constraint -pin_names [get_ports {tck tms tdi tdo tdo_en trst_n test_mode scan_en}] -region bottom:$middle_gap
set_io_pin_constraint -pin_names [get_ports $west_chains] -region bottom:$west_channel
set_io_pin_constraint -pin_names [get_ports $east_chains] -region bottom:$east_channel
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5

# Port buffers. buffer_ports drops them on the pins, outside the rows, so they are left unplaced
# here and put beside their pins after global placement.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
dict for {port inst} [port_buffers] {
  $inst setPlacementStatus NONE
}

report_design_area
write_db $::env(BUILD)/2_floorplan.odb
