# Placed database against its constraints, macros and supplies, for one mode

read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(BUILD)/5_scan_swap.odb"}]
source flow/kit.tcl
set mode $::env(MODE)
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing. Object queries are wrapped, so that an empty match stops the
# read with its file and line instead of passing as a warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [unchecked_COMMAND {*}$args]
    if {![llength $found]} { error "COMMAND $args matches nothing" }
    return $found
  }]
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
if {[catch {read_sdc $sdc} message]} {
  lappend failures "$sdc: $message"
}

# unconstrained endpoints
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend failures "$mode has unconstrained endpoints"
}

# SRAM macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  lappend failures "found [llength $macros] macros, not 8"
}
if {[catch {check_placement} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures]} {
  puts "CHECK FAIL $mode"
  puts [join $failures \n]
  exit 1
}
puts "CHECK PASS $mode: constraints, endpoints, [llength $macros] macros, supplies"
