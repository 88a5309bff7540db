# Power at TT of a trial database by class, on the pin activity of a reference gate-level run
# ESTIMATE_ODB, ESTIMATE_SPEF (optional; placement estimate without it) and ESTIMATE_ACTIVITY, a
# Tcl file that sets ::so::activity(pin) to {transitions per second, duty} with pin names of the
# reference netlist, such as sign-off's activity/activity.tcl of a run. A tree buffer that the
# reference does not have takes the activity of the gate output or root that feeds its branch.

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                  SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ESTIMATE_ODB)
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_propagated_clock [all_clocks]
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
  read_spef $::env(ESTIMATE_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M4
  estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance pF -resistance kOhm

namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)
set block [ord::get_db_block]

# reference activity by pin name
set annotated 0
foreach {name value} [array get ::so::activity] {
  set pin [get_ports -quiet $name]
  if {$pin eq ""} { set pin [get_pins -quiet [regsub {\.([^.]+)$} $name {/\1}]] }
  if {$pin eq ""} continue
  lassign $value density duty
  if {[llength $pin] != 1} continue
  catch { set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty }
  incr annotated
}
puts "annotated pins: $annotated"

# clock branches: each buffer output takes the activity of the net that feeds the buffer
proc net_activity {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set name [$iterm getName .]
    if {[info exists ::so::activity($name)]} { return $::so::activity($name) }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set input [$inst findITerm A]
      if {[$input getNet] ne "NULL"} { return [net_activity [$input getNet]] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[info exists ::so::activity([$bterm getName])]} { return $::so::activity([$bterm getName]) }
  }
  return {}
}
set filled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set value [net_activity $net]
  if {$value eq {}} continue
  lassign $value density duty
  set density [expr {$density * 1e-9}]
  foreach iterm [$net getITerms] {
    if {[info exists ::so::activity([$iterm getName .])]} continue
    catch { set_power_activity -pins [get_pins [$iterm getName]] -density $density -duty $duty }
    incr filled
  }
}
puts "clock pins filled from their branch: $filled"

# classes
array set power {}
foreach class {macro clock_buffer clock_gate register latch logic} { set power($class) 0.0 }
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {[string match fakeram* $cell]} {
    set class macro
  } elseif {[string match ICG* $cell]} {
    set class clock_gate
  } elseif {[string match DLL* $cell]} {
    set class latch
  } elseif {[string match {*DF*} $cell]} {
    set class register
  } else {
    set class logic
    if {[string match BUF* $cell] && [regexp {^(clkbuf|delaybuf|clock_|sram_clock|tap_clock)} $name]} {
      set class clock_buffer
    }
  }
  set power($class) [expr {$power($class) + $total}]
}
set sum 0.0
foreach class {macro clock_buffer clock_gate register latch logic} {
  puts [format "POWER %-13s %8.3f mW" $class [expr {$power($class) * 1e3}]]
  set sum [expr {$sum + $power($class)}]
}
puts [format "POWER %-13s %8.3f mW" total [expr {$sum * 1e3}]]
puts [format "POWER %-13s %8.3f mW" outside_macros [expr {($sum - $power(macro)) * 1e3}]]
