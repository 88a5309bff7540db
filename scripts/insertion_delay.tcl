# Clock insertion delay at every sink, for one mode and one corner

set database $::env(DATABASE)
set mode $::env(MODE)
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set platform $::env(PLATFORM_DIR)

read_db $database

# corner views
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
# The macro has a typical view only, and it serves every corner.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The tree's own delay is wanted, so the SDC's OCV derates are taken off again.
unset_timing_derate

# parasitics
if {$parasitics eq "estimate"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

sta::worst_slack_cmd max

# clock pins of each master, from Liberty, as {port kind}
proc clock_ports {master} {
  global clock_ports_of
  if {![info exists clock_ports_of($master)]} {
    set clock_ports_of($master) {}
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
      if {[get_property $lib_pin direction] ne "input" || ![get_property $lib_pin is_clock]} continue
      if {[$master isBlock]} {
        set kind macro
      } elseif {[get_property $lib_pin is_register_clock]} {
        set kind register
      } else {
        set kind gate
      }
      lappend clock_ports_of($master) [list [get_property $lib_pin name] $kind]
    }
  }
  return $clock_ports_of($master)
}

# sinks
set block [ord::get_db_block]
set sinks {}
set no_view {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} continue
  if {![llength [get_lib_cells -quiet */[$master getName]]]} {
    lappend no_view [$master getName]
    continue
  }
  foreach port [clock_ports $master] {
    lassign $port name kind
    lappend sinks [list [$inst getName]/$name $kind]
  }
}
if {[llength $no_view]} {
  puts "INSERTION ERROR no $corner view of [lsort -unique $no_view]"
  exit 1
}

# arrival of each clock edge at each sink
set unclocked {}
set ideal {}
foreach sink $sinks {
  lassign $sink name kind
  set pin [sta::find_pin $name]
  set vertex [lindex [$pin vertices] 0]
  set found 0
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if {$path eq "NULL"} continue
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> clock mark timing]} continue
    if {$timing ne "prop"} {
      lappend ideal $name
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
    if {![info exists latest($clock,$name)] || $latency > $latest($clock,$name)} {
      set latest($clock,$name) $latency
      set kind_of($name) $kind
    }
    set found 1
  }
  if {!$found} {
    lappend unclocked $name
  }
}

if {[llength $ideal]} {
  puts "INSERTION ERROR [llength $ideal] sinks see an ideal clock, for example [lindex $ideal 0]"
  exit 1
}

# summary by clock
# A sink's figure is the later of its rise and fall edges.
foreach key [lsort [array names latest]] {
  lassign [split $key ,] clock name
  dict lappend by_clock $clock [list $latest($key) $name $kind_of($name)]
}
if {![info exists by_clock]} {
  puts "INSERTION ERROR no sink is reached by a propagated clock"
  exit 1
}
# Sinks behind a clock gate that its tie and scan_en hold shut
# The spare groups and their root gate have the test enable on a tie-low cell and the enable on
# scan_en, which func and mbist hold low, so no clock reaches their flops and gates there. Such a
# sink is counted apart; any other sink without a clock fails the check, and in shift every sink
# must have one.
proc held_gate {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL"} { return {} }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set tie [[$inst findITerm SE] getNet]
      set tie_driver [expr {$tie eq "NULL" ? "NULL" : [$tie getFirstOutput]}]
      if {$tie_driver eq "NULL" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]]} { return {} }
      set enable [[$inst findITerm ENA] getNet]
      while {$enable ne "NULL" && [$enable getBTerms] eq {}} {
        set enable_driver [$enable getFirstOutput]
        if {$enable_driver eq "NULL" || ![string match BUF* [[[$enable_driver getInst] getMaster] getName]]} { return {} }
        set enable [[[$enable_driver getInst] findITerm A] getNet]
      }
      if {$enable eq "NULL" || [[lindex [$enable getBTerms] 0] getName] ne "scan_en"} { return {} }
      return [$inst getName]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} { return {} }
    set net [[lindex [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
  }
  return {}
}
set held {}
set held_gates {}
if {$mode ne "shift"} {
  foreach name $unclocked {
    set gate [held_gate $name]
    if {$gate ne {}} {
      lappend held $name
      lappend held_gates $gate
    }
  }
}
set others [lmap name $unclocked {expr {$name in $held ? [continue] : $name}}]
puts "mode $mode, corner $corner, [llength $sinks] clock sinks, [llength $held] held by [llength [lsort -unique $held_gates]] shut spare gates, [llength $others] reached by no clock"
foreach name [lrange $others 0 4] {
  puts "  no clock at $name"
}

dict for {clock entries} $by_clock {
  set ranked [lsort -real -index 0 $entries]
  lassign [lindex $ranked 0] low low_pin
  lassign [lindex $ranked end] high high_pin
  set registers {}
  set macros {}
  set gates 0
  foreach entry $entries {
    lassign $entry latency name kind
    switch $kind {
      register { lappend registers $latency }
      macro { lappend macros [list $latency $name] }
      gate { incr gates }
    }
  }

  set mean [expr {[llength $registers] ? [tcl::mathop::+ {*}$registers] / [llength $registers] : 0.0}]
  set leads {}
  foreach macro $macros {
    lappend leads [expr {$mean - [lindex $macro 0]}]
  }
  set lead_min -
  set lead_max -
  if {[llength $leads]} {
    set lead_min [format %.1f [tcl::mathfunc::min {*}$leads]]
    set lead_max [format %.1f [tcl::mathfunc::max {*}$leads]]
  }

  puts [format "INSERTION %s %s %s sinks %d max %.1f min %.1f mean %.1f lead_min %s lead_max %s" \
          $mode $corner $clock [llength $entries] $high $low $mean $lead_min $lead_max]
  puts [format "  %s: %d registers, %d clock gates, %d macros, register mean %.1f ps, earliest %.1f ps at %s" \
          $clock [llength $registers] $gates [llength $macros] $mean $low [string map {\\ {}} $low_pin]]
  foreach entry [lrange [lreverse $ranked] 0 2] {
    lassign $entry latency name
    puts [format "  %s: %.1f ps at %s" $clock $latency [string map {\\ {}} $name]]
  }
}
