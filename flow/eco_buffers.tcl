# Post-route hold buffers for the misses that flavour swaps left, routed incrementally

read_db $::env(ECO_INPUT)
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/9_eco.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set log [open $::env(BUILD)/9_eco_buffers.changes w]

# Misses from the flavour sessions
# Each line holds an endpoint pin, its hold slack and its setup slack in that session's mode. A
# pin missed in two modes takes the worse hold slack and the smaller setup slack.
set misses {}
foreach mode {func shift} {
  set file [open $::env(BUILD)/9_eco_$mode.hold]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq {}} continue
    if {[llength $line] != 3} { error "unreadable line in 9_eco_$mode.hold: $line" }
    lassign $line pin hold setup
    # Above zero the swaps' 2 ps target is missed by less than a buffer's routing would risk
    if {$hold >= 0.0} continue
    if {[dict exists $misses $pin]} {
      lassign [dict get $misses $pin] old_hold old_setup
      set hold [expr {min($hold, $old_hold)}]
      set setup [expr {min($setup, $old_setup)}]
    }
    dict set misses $pin [list $hold $setup]
  }
  close $file
}
puts "hold misses left: [dict size $misses]"
puts $log "# hold misses left: [dict size $misses]"

if {[dict size $misses] == 0} {
  close $log
  write_db $::env(ECO_OUTPUT)
  exit
}

# Routing set-up as in the routing stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental

# buffers
# A BUFx2 in RVT adds about 9 ps at FF beside its load. Each miss gets enough of them for 2 ps of
# hold, at most four, and none where setup in either mode could not take 20 ps more than that.
set buffer_cell BUFx2_ASAP7_75t_R
set buffer_delay 9.0
set hold_target 2.0
set added {}
set touched_nets {}
set count 0
dict for {pin_name slacks} $misses {
  lassign $slacks hold setup
  set buffers [expr {int(ceil(($hold_target - $hold) / $buffer_delay))}]
  if {$buffers > 4 || $setup < $buffers * $buffer_delay + 20.0} {
    puts $log "skipped $pin_name hold $hold setup $setup"
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} { error "hold miss $pin_name not found" }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $buffers} {incr index} {
    incr count
    set net [$iterm getNet]
    lappend touched_nets [$net getName]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_buffer_$count -net_name eco_hold_net_$count
    lappend added [[[$iterm getNet] getFirstOutput] getInst]
  }
  puts $log "buffered $pin_name hold $hold setup $setup buffers $buffers"
}

# Only the new buffers move in legalisation
set statuses {}
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
}
check_placement
global_connect

# Wires routed again
# The nets that lost a load keep no old wire, so the router joins them again. So do the nets of
# the cells within 3 um of a new buffer, whose pin access the buffer can take away: without that,
# the router stopped on a neighbour's pin with no access point (DRT-1231).
proc destroy_wire {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach name [lsort -unique $touched_nets] {
  destroy_wire [$block findNet $name]
}
set reach [ord::microns_to_dbu 3.0]
foreach buffer $added {
  set box [$buffer getBBox]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
    if {[$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      destroy_wire [$iterm getNet]
    }
  }
}
global_route -end_incremental

# A pin that still finds no access point has its net's wire taken away, and the router runs again.
# The error names only its code, so the pin is read from the session's log (ECO_LOG).
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(BUILD)/9_eco_drc.rpt -drc_report_iter_step 10 \
                 -droute_end_iter 64 -verbose 1} message]} break
  set file [open $::env(ECO_LOG)]
  set found [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$attempt == 3 || ![llength $found]} {
    error "ECO detailed route: $message"
  }
  set pin_name [lindex $found end]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} { error "ECO detailed route: $message" }
  puts $log "rerouted [[$iterm getNet] getName] after: $message"
  destroy_wire [$iterm getNet]
}

set markers 0
if {[file exists $::env(BUILD)/9_eco_drc.rpt]} {
  set file [open $::env(BUILD)/9_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "ECO buffers: $count added, detailed route $markers violations"
puts $log "# $count buffers added, detailed route $markers violations"
close $log
if {$markers > 0} {
  error "ECO detailed route ended with $markers violations, see 9_eco_drc.rpt"
}
write_db $::env(ECO_OUTPUT)
