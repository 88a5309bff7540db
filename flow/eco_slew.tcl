# Post-route data-slew repair: buffers on the nets whose extracted slew comes near the limit, and
# the trims of the mean latency of tck and core_clk (flow/eco_latency.tcl), routed together
# Estimates at placement and global route read the broadcast nets across the stash far below
# extraction (150 ps against 396 ps on one drain-select load), as the router takes them low and
# round congestion. So the nets are chosen here, on the routed database's own parasitics, and the
# new buffers are routed incrementally. The session runs before the flavour swaps, which then
# see the new buffers in a fresh extraction.

# The session runs twice: first on the routed database with the latency trims, and last on the
# ECO's result (ECO_SESSION slew_late), because the incremental routes of the later sessions can
# lengthen a net that was under the limit. The late session makes no trims.
set session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : "slew"}]
set spef [expr {$session eq "slew" ? "$::env(BUILD)/9_route.spef" : "$::env(BUILD)/9_eco_late.spef"}]

read_db $::env(ECO_INPUT)
source flow/kit.tcl
source flow/eco_route.tcl
foreach corner $corners {
  read_spef -corner $corner $spef
}
# constraints after the parasitics, so that the port budgets count from sign-off's register
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set log [open $::env(BUILD)/9_eco_$session.changes w]

# Limits in ps and um
# A net is repaired when a pin reads over 300 ps at either corner (the limit is 320 ps). Its loads
# over 285 ps are moved to new buffers, with the loads near them. A driver whose own output is over
# 250 ps is too weak for the net: its far loads get a buffer beside it. Otherwise the wire sets the
# slew, and each group of far loads gets a buffer at its centre, or half way to it from the driver
# when that is more than 25 um away. A group keeps 30 ps of setup through its loads for the buffer.
set slew_limit 320.0
set slew_select 300.0
set slew_group 285.0
set driver_slow 250.0
set group_radius 12.0
set near_driver 5.0
set far_group 25.0
set setup_floor 30.0

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} { error "no position for pin [get_full_name $pin]" }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc buffer_for {loads} {
  if {$loads <= 8} { return BUFx4_ASAP7_75t_R }
  if {$loads <= 24} { return BUFx6f_ASAP7_75t_R }
  return BUFx10_ASAP7_75t_R
}

# Pins over the group level at either corner, read from the checker's report. Every line of the
# report must be read.
set_max_transition $slew_group [current_design]
with_output_to_variable text { report_check_types -max_slew -violators }
set_max_transition $slew_limit [current_design]
set nets {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq {} || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} continue
  if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $line -> name slew]} {
    error "unread line in the slew report: $line"
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    # a port: left to the port budgets
    puts $log "left port $name slew $slew"
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set nets [get_full_name $net] $net
}

# The latency trims are chosen before the incremental route begins and made after the slew
# buffers (flow/eco_latency.tcl). An attempt after a router stop takes the first attempt's choice.
source flow/eco_latency.tcl
if {$session eq "slew"} {
  lassign [latency_trims $log $::env(BUILD)/9_eco_slew.trims \
             [list $::env(ECO_INPUT) $::env(BUILD)/9_route.spef flow/kit.tcl flow/clock_pads.tcl \
                flow/eco_latency.tcl constraints/func.sdc constraints/host_lookup.sdc]] tck_choice core_choice
}

set count 0
set added {}
set touched_nets {}
eco_route_begin
dict for {net_name net} $nets {
  set driver {}
  set loads {}
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
      set driver_slew $slew
    } else {
      lappend loads [list $pin $slew [pin_xy $pin]]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst <= $slew_select && ($driver eq {} || $driver_slew <= $slew_select)} continue
  if {$driver eq {}} {
    puts $log "left $net_name: driven by a port, worst load [format %.1f $worst] ps"
    continue
  }
  set driver_inst [[sta::sta_to_db_pin $driver] getInst]
  if {[[$driver_inst getMaster] isBlock]} {
    puts $log "left $net_name: driven by macro [$driver_inst getName], worst load [format %.1f $worst] ps"
    continue
  }
  set origin [pin_xy $driver]
  puts $log "net $net_name driver [get_full_name $driver] [[$driver_inst getMaster] getName] slew [format %.1f $driver_slew] ps, [llength $loads] loads, worst [format %.1f $worst] ps"

  # groups of loads, each a list of pins and the buffer's place
  set groups {}
  set far {}
  foreach load $loads {
    if {[distance [lindex $load 2] $origin] > $near_driver} { lappend far $load }
  }
  if {$driver_slew > $driver_slow} {
    if {$far eq {}} { set far $loads }
    lappend groups [list [lmap load $far {lindex $load 0}] $origin]
  } else {
    set left [lsort -real -decreasing -index 1 $far]
    while {[llength $left] && [lindex $left 0 1] > $slew_group} {
      set seed [lindex $left 0 2]
      set members {}
      set rest {}
      foreach load $left {
        if {[distance [lindex $load 2] $seed] <= $group_radius} { lappend members $load } else { lappend rest $load }
      }
      set left $rest
      set x 0.0
      set y 0.0
      foreach load $members {
        set x [expr {$x + [lindex $load 2 0]}]
        set y [expr {$y + [lindex $load 2 1]}]
      }
      set centre [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
      if {[distance $centre $origin] > $far_group} {
        set centre [list [expr {([lindex $centre 0] + [lindex $origin 0]) / 2.0}] \
                      [expr {([lindex $centre 1] + [lindex $origin 1]) / 2.0}]]
      }
      lappend groups [list [lmap load $members {lindex $load 0}] $centre]
    }
  }

  foreach group $groups {
    lassign $group pins centre
    set setup 1e9
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} { set setup [expr {min($setup, $slack)}] }
    }
    if {$setup < $setup_floor} {
      puts $log "  skipped [llength $pins] loads: setup [format %.1f $setup] ps through them"
      continue
    }
    incr count
    set cell [buffer_for [llength $pins]]
    lappend touched_nets [get_full_name $net]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location $centre \
      -buffer_name eco_${session}_buffer_$count -net_name eco_${session}_net_$count
    set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    if {![string match eco_${session}_buffer_* [$buffer getName]]} {
      error "buffer $count not found before [get_full_name [lindex $pins 0]]"
    }
    lappend added $buffer
    puts $log "  [$buffer getName] $cell at [format {%.1f %.1f} {*}$centre] drives [llength $pins] loads, setup [format %.1f $setup] ps"
  }
}

if {$session eq "slew"} {
  # mean latency of tck, trimmed to release 1.0's (flow/eco_latency.tcl)
  lassign [tck_latency_apply $tck_choice $log] pads pad_nets
  lappend added {*}$pads
  lappend touched_nets {*}$pad_nets
  # and core_clk's (flow/eco_latency.tcl)
  lassign [core_latency_apply $core_choice $log] cells cell_nets
  lappend added {*}$cells
  lappend touched_nets {*}$cell_nets
}

flush $log

if {[llength $added] == 0} {
  puts "ECO $session: no net to repair"
  puts $log "# no net to repair"
  close $log
  write_db $::env(ECO_OUTPUT)
  exit
}
set markers [eco_route_end $added $touched_nets $::env(BUILD)/9_eco_${session}_drc.rpt $log]
puts "ECO $session: $count buffers added, detailed route $markers violations"
puts $log "# $count buffers added, detailed route $markers violations"
close $log
if {$markers > 0} {
  error "ECO $session detailed route ended with $markers violations, see 9_eco_${session}_drc.rpt"
}
write_db $::env(ECO_OUTPUT)
