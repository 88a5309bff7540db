# Clock tree figures and hold at the SRAM pins, one mode and one corner

read_db $::env(BUILD)/8_cts.odb
source flow/kit.tcl
set_wire_rc -clock -layer M4
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
estimate_parasitics -placement
puts "mode $::env(MODE), corner $corners"

# Clock arrival at every sink
# The latest arrival at each register or SRAM clock pin, against the mean over the registers
set register_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set sram_pins [get_pins *u_ram/clk]
set sum 0.0
set latest 0.0
set earliest 1e9
set clocked {}
foreach pin $register_pins {
  set time [get_property $pin arrival_max_rise]
  # spare flops behind their shut gates have no arrival in func and mbist
  if {[string match -nocase *inf* $time]} continue
  lappend clocked $pin
  set sum [expr {$sum + $time}]
  set latest [expr {max($latest, $time)}]
  set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
}
set mean [expr {$sum / [llength $clocked]}]
puts [format "core_clk registers: %d, earliest %.1f ps, latest %.1f ps, mean %.1f ps" \
  [llength $clocked] $earliest $latest $mean]
set slew 0.0
foreach pin [concat $register_pins [get_pins *u_ram/clk] [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]] {
  set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts [format "clock pins: worst slew %.1f ps" $slew]
foreach pin $sram_pins {
  set time [get_property $pin arrival_max_rise]
  puts [format "%s: %.1f ps, lead %.1f ps" [get_full_name $pin] $time [expr {$mean - $time}]]
}
report_clock_skew

# hold at the SRAM inputs
set sram_inputs [get_pins -of_objects [get_cells *u_ram] -filter "direction == input"]
report_checks -path_delay min -to $sram_inputs -group_path_count 1000 -endpoint_path_count 1 -format end
report_checks -path_delay min -to $sram_inputs -group_path_count 2 -format full_clock_expanded

# gating checks
# A gate's clock pin arrives ahead of its registers by the tree below it, so its enable has less
# time than their data.
set worst_gate 1e9
set worst_enable {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"] {
  set slack [get_property $pin slack_max]
  if {$slack < $worst_gate} {
    set worst_gate $slack
    set worst_enable [get_full_name $pin]
  }
}
puts [format "clock-gate enables: worst setup slack %.1f ps at %s" $worst_gate $worst_enable]

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
