# Placed, scan-swapped host_lookup against its floorplan and scan targets

read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(BUILD)/5_scan_swap.odb"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
set notes {}

proc fail {key message} {
  lappend ::failures [list $key $message]
}

proc um {value} { return [ord::dbu_to_microns $value] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
if {abs($die_width - 151) > 0.001 || abs($die_height - 152) > 0.001} {
  fail outline "die is $die_width x $die_height um, not 151 x 152"
}

# Utilization is (standard cells + macros) / core. The outline was fixed at RTL freeze from the
# measured area, and we allow 2 points either side of 52%: about 500 um2, which is what
# timing-driven placement and small RTL changes move between runs. One micron more or less of
# width moves it by only 0.3 points, so a miss larger than that is the outline's to correct.
set cell_area 0
set macro_area 0
set flops {}
set old_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  set name [$master getName]
  if {[string match SDF* $name]} { lappend flops $inst }
  if {[regexp {^DFF[HL]Q} $name]} { lappend old_flops "[$inst getName] ($name)" }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lappend notes [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {abs($utilization - 52.0) > 2.0} {
  fail utilization [format "utilization %.1f%% is outside 52 +- 2%%" $utilization]
}

# SRAM rows, orientation and channels
set rows {0 {} 1 {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    fail macros "macro [$inst getName] has no bank index"
    continue
  }
  dict lappend rows [expr {$bank / 4}] $inst
}
foreach table {0 1} {
  set insts [dict get $rows $table]
  if {[llength $insts] != 4} {
    fail macros "table $table has [llength $insts] macros, not 4"
    continue
  }
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
  foreach inst $ordered {
    set box [$inst getBBox]
    set edge_gap [expr {$table == 0 ? [um [$core yMax]] - [um [$box yMax]] : [um [$box yMin]] - [um [$core yMin]]}]
    if {$edge_gap < 2.0 || $edge_gap > 3.0} {
      fail macros [format "[$inst getName] stands %.2f um from the %s core edge, not 2 to 3" \
        $edge_gap [expr {$table == 0 ? "north" : "south"}]]
    }
  }
  foreach {left right} $ordered {
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      fail orientation "pair [$left getName] [$right getName] is [$left getOrient] [$right getOrient], not MY R0"
    }
    set channel [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
    if {abs($channel - 20.0) > 0.2} {
      fail macros [format "channel between [$left getName] and [$right getName] is %.2f um, not 20" $channel]
    }
  }
}

# Keep-outs: no row and no cell within the 1 um halo of a macro
set halo [ord::microns_to_dbu 1.0]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box keepout} {
  lassign $keepout name x0 y0 x1 y1
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}
set entering 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      incr entering
      if {$entering <= 10} { fail keepout "row [$row getName] enters the halo of [lindex $keepout 0]" }
    }
  }
}
if {$entering > 10} { fail keepout "and [expr {$entering - 10}] more rows in a halo" }
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] $keepout]} {
      incr intruders
      if {$intruders <= 10} { fail keepout "[$inst getName] lies in the halo of [lindex $keepout 0]" }
    }
  }
}
if {$intruders > 10} { fail keepout "and [expr {$intruders - 10}] more cells in a halo" }

# Pin sides. South test pins sit in the gaps between table 1's macros, core_clk mid-edge.
set south_macros {}
foreach inst [dict get $rows 1] {
  lappend south_macros [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
}
set sides {
  west {req_valid req_data* req_ready rst_n}
  east {res_valid res_data*}
  south {core_clk tck tms tdi tdo tdo_en trst_n test_mode scan_en scan_in* scan_out*}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge }
    }
  }
  if {$side eq ""} {
    fail pins "port $name has no side"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail pins "port $name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set found [expr {$x <= 0.5 ? "west" : $x >= $die_width - 0.5 ? "east" : $y <= 0.5 ? "south" : $y >= $die_height - 0.5 ? "north" : "inside"}]
  if {$found ne $side} {
    fail pins "port $name is on the $found edge, not $side"
    continue
  }
  foreach pin [lindex $pins 0] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getRoutingLevel]
      if {$layer < 2 || $layer > 7} {
        fail layers "port $name is on [[$shape getTechLayer] getName]"
      }
    }
  }
  if {$name eq "core_clk" && abs($x - $die_width / 2) > 0.5} {
    fail pins "core_clk is at x = $x um, not mid-edge"
  }
  if {$side eq "south"} {
    foreach span $south_macros {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        fail pins "port $name lies under a table 1 macro"
      }
    }
  }
}

# A buffer beside every port that reaches logic. Unread inputs and constant outputs have none.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set iterms [$net getITerms]
  set inst [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} continue
  if {[llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    fail buffers "port [$bterm getName] has no buffer of its own"
    continue
  }
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  set distance [um [expr {max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax], 0) +
                          max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax], 0)}]]
  if {$distance > 5.0} {
    fail buffers [format "buffer [$inst getName] of port [$bterm getName] is %.1f um from its pin" $distance]
  }
}

# routing layers of the flow
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$min_layer ne "M2" || $max_layer ne "M7"} {
  fail layers "signals route on $min_layer to $max_layer, not M2 to M7"
}

# Scan: every flop is a scan flop with SE on scan_en
proc on_scan_enable {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Flops from scan_in[i] to scan_out[i], through SI pins, DLLx1 lockup latches and repair buffers
proc chain_length {i} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  while {$net ne "NULL" && $length < 100000} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$i\]"} { return $length }
    }
    set next "NULL"
    set buffered {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        incr length
        set next [[$inst findITerm QN] getNet]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        set next [[$inst findITerm Q] getNet]
      } elseif {$pin eq "A" && ([string match BUF* $master] || [string match HB* $master])} {
        lappend buffered [[$inst findITerm Y] getNet]
      }
    }

    # A repair buffer is followed only where the net has no scan input of its own
    if {$next eq "NULL" && [llength $buffered] == 1} { set next [lindex $buffered 0] }
    set net $next
  }
  return 0
}

if {[llength $old_flops]} {
  fail scan "[llength $old_flops] flops are not scan flops, for example [lindex $old_flops 0]"
}
set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_enable {}
foreach iterm [$scan_port_net getITerms] {
  set output [[$iterm getInst] findITerm Y]
  if {$output ne "NULL"} { set scan_enable [$output getNet] }
}
set first_stages {}
set stitched 0
foreach inst $flops {
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || ![on_scan_enable $enable]} {
    fail scan "[$inst getName]/SE is not driven from scan_en"
  }
  set input [[$inst findITerm SI] getNet]
  if {$input ne "NULL" && [$input getName] ne "scan_tie_low"} { incr stitched }
}
lappend notes "[llength $flops] scan flops"

# Chains, once stitched: 16, each from scan_in[i] to scan_out[i], lengths within 2%
if {$stitched} {
  set lengths {}
  for {set i 0} {$i < 16} {incr i} {
    lappend lengths [chain_length $i]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  lappend notes "chain lengths $lengths"
  if {$shortest == 0 || ($longest - $shortest) > 0.02 * $longest} {
    fail chains "chain lengths $shortest to $longest are not within 2%"
  }
} else {
  lappend notes "chains not stitched yet"
}

# Misses listed in signoff/pending under check_floorplan.KEY are printed as open
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  while {[gets $file line] >= 0} {
    if {[regexp {^check_floorplan\.(\S+)} $line -> key]} { lappend pending $key }
  }
  close $file
}
set failed 0
set open {}
foreach failure $failures {
  lassign $failure key message
  if {$key in $pending} {
    lappend open $key
    lappend notes "open, pending: $message"
  } else {
    lappend notes "FAIL: $message"
    set failed 1
  }
}
foreach key $pending {
  if {$key ni $open} {
    lappend notes "FAIL: signoff/pending lists check_floorplan.$key, which no longer fails"
    set failed 1
  }
}

puts [join $notes \n]
if {$failed} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts [expr {[llength $open] ? "FLOORPLAN CHECK OPEN" : "FLOORPLAN CHECK PASS"}]
