# Antennas, fill and the final database with its DEF, netlist, SDC and parasitics

read_db $::env(BUILD)/9_eco.odb
source flow/kit.tcl

# The ASAP7 technology LEF has no antenna rules, so this check has nothing to find and no diode
# cell exists to repair with. It stays to catch a change of LEF.
check_antennas -report_file $::env(BUILD)/10_antenna.rpt

# Fill
# Plain fillers of every Vt flavour. Decap cells placed after routing can break spacing to the
# wires, and a flavour without fillers of its own leaves its rows open (DPL-0050). The taps stay
# where placement put them.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILLER_ $fillers
check_placement
global_connect

# The database and DEF go out before extraction, which drops the router's patches
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $::env(BUILD)/final.v

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/final.spef
}

# constraints after the parasitics, so that the port budgets count from sign-off's register
set ::clock_tree_built 1
read_sdc constraints/func.sdc
write_sdc $::env(BUILD)/final.sdc

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
