# Post-route timing ECO on extracted parasitics, one mode per session
# The L, R and SL flavours of a cell share their footprint and pin shapes in the kit's LEFs (only
# the threshold-voltage layer of the OBS differs), so a swap between them keeps every wire. The
# swaps are made on the database directly. Through the resizer they would wake the global router,
# which then drops the wires of every net on a swapped cell.

set mode $::env(MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_db $input
source flow/kit.tcl

# Parasitics of the routed database, from flow/extract.tcl. Flavour swaps change no wire, so
# they serve every session.
set spef $::env(BUILD)/9_eco.spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# The SDC must come after the parasitics. Its port budgets count from the register nearest the
# mean clock arrival, and that register is picked while the SDC is read. Picked on pin loads alone
# in run rel-1.0, it launched the scan inputs 8 ps later at FF than sign-off's, and hold read
# +8.2 ps where sign-off read +0.1 ps.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Targets in ps
# Setup is taken to 15 ps, about release 1.0's margin at SS, and hold to 4 ps. At a 5 ps target the
# routed database of release 1.1 (+5.0 ps) got no swap. The data pins of the control registers are
# taken to one spare stage (54.0 ps at SS, the slowest gate of the spare mix into 5 um of M2) and
# 4 ps more, so that a metal-only fix there still closes. A hold swap keeps 20 ps of setup through
# the cell, and a setup swap keeps 4 ps of hold. SLVT stays under 20% of the cells, below the 25%
# limit.
# Hold aims at 3 ps at sign-off. The extra 1 ps covers the port paths, because one reference
# register serves both corners here where sign-off picks one for each. On the rel-1.0 database
# this read them up to 0.2 ps (FF) and 0.4 ps (SS) better than sign-off.
set setup_target 15.0
set hold_target 4.0
set control_target 58.0
set setup_floor 20.0
set hold_floor 4.0
set slew_limit 320.0
set slew_target 310.0
set slvt_limit 0.20

set block [ord::get_db_block]
set db [ord::get_db]
set log [open $::env(BUILD)/9_eco_$mode.changes w]

set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
}

# A cell that may change flavour: not on a clock net, not a clock gate, latch or spare
proc swappable {inst} {
  if {[is_spare $inst]} { return 0 }
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master]} { return 0 }
  if {[string match ICG* $master] || [string match DLL* $master] || [string match TAPCELL* $master]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc next_flavour {master direction} {
  regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour
  set order [expr {$direction eq "faster" ? {R L SL} : {SL L R}}]
  set index [lsearch $order $flavour]
  if {$index < 0 || $index == [llength $order] - 1} { return {} }
  return $stem[lindex $order [expr {$index + 1}]]
}

# Incremental timing after a swap can read wrong (-387 ps of setup once, against +5.4 ps in a
# fresh session on the same database), so every query after swaps follows sta::delays_invalid.
proc swap {inst master} {
  global slvt_cells db
  set before [[$inst getMaster] getName]
  if {[string match *_SL $before]} { incr slvt_cells -1 }
  if {[string match *_SL $master]} { incr slvt_cells }
  $inst swapMaster [$db findMaster $master]
  return $before
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [get_pins [$iterm getName]] }
  }
  return {}
}

# Cells on the data part of a path, launch flop included
# OpenSTA lists a path's pins from the endpoint back. With propagated clocks they end with the
# clock network up to the launch flop or the input delay's reference pin, so the data part starts
# after the last pin on a clock net.
proc path_cells {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[$pin is_top_level_port]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set start [expr {$index + 1}] }
  }
  set cells {}
  foreach pin [lrange $pins [expr {max(0, $start - 1)}] end] {
    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[swappable $inst] && $inst ni $cells} { lappend cells $inst }
  }
  return $cells
}

proc report_state {label} {
  global log
  set line [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $line
  puts $log "# $line"
}

report_state "$mode before"

# Swaps to a faster flavour are taken back where hold through the cell falls under its floor
proc keep_unless_hold_fails {kind entries} {
  global hold_floor log
  sta::delays_invalid
  set kept 0
  foreach entry $entries {
    lassign $entry inst before
    set pin [output_pin $inst]
    if {$pin ne {} && [get_property $pin slack_min] < $hold_floor} {
      swap $inst $before
      continue
    }
    puts $log "$kind [$inst getName] $before [[$inst getMaster] getName]"
    incr kept
  }
  return $kept
}

# Cells that func setup needs fast, written by the func session for the shift session
set protected_file $::env(BUILD)/9_eco_protected.txt
set protected {}
if {$mode eq "func"} {
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 5000 -endpoint_path_count 1] {
    foreach inst [path_cells $path_end] { dict set protected [$inst getName] 1 }
  }
} else {
  set file [open $protected_file]
  foreach name [split [string trim [read $file]] \n] { dict set protected $name 1 }
  close $file
}

# Every cell of the given paths one flavour faster; returns {inst old_master} for each swap
proc swap_faster {path_ends} {
  global slvt_cells slvt_limit logic_cells
  set swapped {}
  foreach path_end $path_ends {
    foreach inst [path_cells $path_end] {
      if {[dict exists $swapped [$inst getName]]} continue
      set master [next_flavour [[$inst getMaster] getName] faster]
      if {$master eq {}} continue
      if {[string match *_SL $master] && $slvt_cells + 1 > $slvt_limit * $logic_cells} continue
      dict set swapped [$inst getName] [list $inst [swap $inst $master]]
    }
  }
  return [dict values $swapped]
}

# setup by faster flavours
# Each round moves every cell of each failing path one flavour faster, then takes back the swaps
# that cost hold. The control registers' data pins come first, to their own target.
source flow/control_regions.tcl
set control_pins {}
dict for {region insts} [control_registers] {
  foreach inst $insts {
    if {[is_spare $inst]} continue
    set pin [$inst findITerm D]
    if {$pin ne "NULL"} { lappend control_pins [get_pins [$pin getName]] }
  }
}
set setup_swaps 0
if {$mode eq "func"} {
  for {set round 1} {$round <= 12} {incr round} {
    if {$round <= 6} {
      set path_ends [find_timing_paths -path_delay max -to $control_pins -slack_max $control_target -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set path_ends [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1]
    }
    set swapped [swap_faster $path_ends]
    if {![llength $swapped]} {
      if {$round <= 6} { set round 6 } else break
      continue
    }
    set kept [keep_unless_hold_fails setup $swapped]
    incr setup_swaps $kept
    report_state "$mode setup round $round, $kept swaps"
    if {$kept == 0} {
      if {$round <= 6} { set round 6 } else break
    }
  }
}

# Request inputs
# The parser launches a request at our mean register latency, and the parent's model check times
# the path without derates, so a request path keeps about 50 ps more there than in our own timing
# at SS (release 1.1: +23.1 ps at sign-off and 73.3 ps in the parent on req_data[63]). These paths
# are taken to 40 ps here, about 90 ps in the parent against 86.5 ps in release 1.0, and their
# cells are kept from the hold swaps.
set request_target 40.0
set request_swaps 0
if {$mode eq "func"} {
  set requests [get_ports {req_valid req_data[*]}]
  for {set round 1} {$round <= 4} {incr round} {
    set swapped [swap_faster [find_timing_paths -from $requests -path_delay max -slack_max $request_target -group_path_count 100 -endpoint_path_count 1]]
    if {![llength $swapped]} break
    set kept [keep_unless_hold_fails request $swapped]
    incr request_swaps $kept
    report_state "$mode request round $round, $kept swaps"
    if {$kept == 0} break
  }
  foreach path_end [find_timing_paths -from $requests -path_delay max -slack_max [expr {$request_target + $setup_floor}] -group_path_count 100 -endpoint_path_count 1] {
    foreach inst [path_cells $path_end] { dict set protected [$inst getName] 1 }
  }
}

# slew by faster drivers
set slew_swaps 0
if {$mode eq "func"} {
  set_max_transition $slew_target [current_design]
  set report [with_output_to_variable text { report_check_types -max_slew -violators }]
  set drivers {}
  set slew_swapped {}
  foreach {all pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    # The report's names are plain. The database escapes the brackets of instance names but not
    # those of bus pins.
    set slash [string last / $pin]
    if {$slash < 0} {
      set term [$block findBTerm $pin]
    } else {
      set term [$block findITerm [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]][string range $pin $slash end]]
    }
    if {$term eq "NULL"} { error "slew report names a pin that is not found: $all" }
    set net [$term getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $drivers [$inst getName]] || ![swappable $inst]} continue
    dict set drivers [$inst getName] 1
    set master [next_flavour [[$inst getMaster] getName] faster]
    if {$master eq {}} continue
    lappend slew_swapped [list $inst [swap $inst $master]]
  }
  set_max_transition $slew_limit [current_design]
  set slew_swaps [keep_unless_hold_fails slew $slew_swapped]
  report_state "$mode slew, $slew_swaps swaps"
}

# hold by slower flavours
# A cell on a failing hold path moves one flavour slower while setup through it keeps 20 ps.
# Flops are left alone, because a launch flop starts other paths too.
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  # candidates first, since a swap while path ends are held makes OpenSTA crash
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1] {
    foreach inst [path_cells $path_end] {
      if {[[$inst getMaster] isSequential] || [dict exists $protected [$inst getName]]} continue
      if {[next_flavour [[$inst getMaster] getName] slower] eq {}} continue
      if {$inst ni $candidates} { lappend candidates $inst }
      break
    }
  }
  set moved 0
  foreach inst $candidates {
    set before_master [[$inst getMaster] getName]
    swap $inst [next_flavour $before_master slower]
    sta::delays_invalid
    set pin [output_pin $inst]
    if {$pin eq {} || [get_property $pin slack_max] < $setup_floor} {
      swap $inst $before_master
      continue
    }
    puts $log "hold [$inst getName] $before_master [[$inst getMaster] getName]"
    incr moved
  }
  incr hold_swaps $moved
  report_state "$mode hold round $round, $moved swaps"
  if {$moved == 0} break
}

# Hold misses that are left, for the buffer session, with the setup slack at the same pin
set hold_pins [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1] {
  $path_end pin
}]
set file [open $::env(BUILD)/9_eco_$mode.hold w]
foreach pin $hold_pins {
  puts $file [format "%s %.2f %.2f" [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
}
close $file

if {$mode eq "func"} {
  set file [open $protected_file w]
  puts $file [join [dict keys $protected] \n]
  close $file
}

puts $log "# $setup_swaps setup, $request_swaps request, $slew_swaps slew and $hold_swaps hold swaps, SLVT $slvt_cells of $logic_cells cells"
puts "ECO $mode: $setup_swaps setup, $request_swaps request, $slew_swaps slew and $hold_swaps hold swaps, SLVT $slvt_cells of $logic_cells cells"
report_state "$mode after"
close $log
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
write_db $output
