# Abstract and timing model of the final block, one corner per session

read_db $::env(BUILD)/final.odb
source flow/kit.tcl
set corner [lindex $corners 0]

# The port driving cells are left out of the model's SDC. write_timing_model would otherwise
# count the driver into every input arc, and the integrating level adds its own.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell
read_spef $::env(BUILD)/final.spef

write_timing_model -library_name host_lookup_$corner -cell_name host_lookup $::env(BUILD)/host_lookup_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/host_lookup.lef
}
