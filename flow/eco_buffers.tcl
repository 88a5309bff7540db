# Post-route hold buffers for the misses that flavour swaps left, routed incrementally

read_db $::env(ECO_INPUT)
source flow/kit.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/9_eco.spef
}
# constraints after the parasitics, so that the port budgets count from sign-off's register
set ::clock_tree_built 1
read_sdc constraints/func.sdc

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

source flow/eco_route.tcl
eco_route_begin

# buffers
# A BUFx2 in RVT adds about 9 ps at FF beside its load. Each miss gets enough of them for the
# swaps' 4 ps of hold, at most four, and none where setup in either mode could not take 20 ps more
# than that.
set buffer_cell BUFx2_ASAP7_75t_R
set buffer_delay 9.0
set hold_target 4.0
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
  # An output port takes its buffers between the driver and the port, which keeps its net.
  set bterm [$block findBTerm $pin_name]
  if {$bterm ne {NULL}} {
    set box [$bterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  } else {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} { error "hold miss $pin_name not found" }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set index 0} {$index < $buffers} {incr index} {
    incr count
    if {$bterm ne {NULL}} {
      set net [$bterm getNet]
      lappend touched_nets [$net getName]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $location \
        -buffer_name eco_hold_buffer_$count -net_name eco_hold_net_$count
      lappend added [[[$bterm getNet] getFirstOutput] getInst]
    } else {
      set net [$iterm getNet]
      lappend touched_nets [$net getName]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name eco_hold_buffer_$count -net_name eco_hold_net_$count
      lappend added [[[$iterm getNet] getFirstOutput] getInst]
    }
  }
  puts $log "buffered $pin_name hold $hold setup $setup buffers $buffers"
}

set markers [eco_route_end $added $touched_nets $::env(BUILD)/9_eco_drc.rpt $log]
puts "ECO buffers: $count added, detailed route $markers violations"
puts $log "# $count buffers added, detailed route $markers violations"
close $log
if {$markers > 0} {
  error "ECO detailed route ended with $markers violations, see 9_eco_drc.rpt"
}
write_db $::env(ECO_OUTPUT)
