# Cell insertion on a routed database, shared by the ECO sessions that add buffers
# eco_route_begin comes before the first netlist change, so that the global router follows the
# edits; eco_route_end legalises the new cells, takes away the wires that they can disturb, and
# routes incrementally.

proc eco_route_begin {} {
  # routing set-up as in the routing stage
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5-M7 0.10
  global_route -start_incremental
}

proc eco_destroy_wire {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Nets named in ::eco_keep_nets keep their wires here. eco_route_end puts every clock net there
# that lost or gained no pin: clock nets carry the tree's non-default rule (double spacing), and
# the latency trims of flow/eco_latency.tcl are timed on their routed wires. In run
# rel-1.1-candidate, clock leaf nets in the stash were among the nets of the 1,037 markers that
# 64 iterations of the router left.
set ::eco_keep_nets {}

# wires of the nets on every cell within 3 um of this one, its own included
proc eco_destroy_near {cell} {
  set reach [ord::microns_to_dbu 3.0]
  set box [$cell getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
    if {[$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $::eco_keep_nets} continue
      eco_destroy_wire [$iterm getNet]
    }
  }
}

# added: the new instances; touched_nets: names of the nets that lost or gained a pin.
# drc_report: the router's marker file; changes: an open channel for the change list.
proc eco_route_end {added touched_nets drc_report changes} {
  set block [ord::get_db_block]

  # Only the new cells move in legalisation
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
  # The nets that lost or gained a pin keep no old wire, so the router joins them again. So do the
  # nets of the cells within 3 um of a new cell, whose pin access the cell can take away: without
  # that, the router stopped on a neighbour's pin with no access point (DRT-1231).
  foreach name [lsort -unique $touched_nets] {
    eco_destroy_wire [$block findNet $name]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getName] ni $touched_nets} { lappend ::eco_keep_nets [$net getName] }
  }
  foreach cell $added {
    eco_destroy_near $cell
  }
  global_route -end_incremental

  # A pin that loses its access point during routing (DRT-1231) stops the router, also on a cell
  # far from any change (a stash flop 38 um from the nearest new cell in run rel-1.1-candidate).
  # Routing again in the same session does not recover: that run took the wires of the cells
  # within 3 um of the flop and routed again, and 64 iterations left 1,037 markers spread over the
  # die. So the session names the cell in DRC_REPORT.access and stops, and the make recipe starts
  # the session again from its input database, which first takes the wires of the cells named
  # there (their clock nets excepted).
  set access_file $drc_report.access
  if {[file exists $access_file]} {
    set file [open $access_file]
    foreach name [split [string trim [read $file]] \n] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "ECO: cell $name of $access_file not found" }
      puts $changes "cleared the wires of $name before routing, named in $access_file"
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getName] in $::eco_keep_nets} continue
        eco_destroy_wire [$iterm getNet]
      }
    }
    close $file
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 \
                       -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set found [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $found]} { error "ECO detailed route: $message" }
    set iterm [$block findITerm [lindex $found end]]
    if {$iterm eq "NULL"} { error "ECO detailed route: $message, pin [lindex $found end] not found" }
    set file [open $access_file a]
    puts $file [[$iterm getInst] getName]
    close $file
    puts $changes "stopped: [lindex $found end] has no access point; [[$iterm getInst] getName] added to $access_file"
    error "ECO detailed route: [lindex $found end] has no access point; its cell is named in $access_file for the next attempt"
  }

  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  return $markers
}
