# Spare cells, placed and fixed between the trial and the final global placement
#
# The RTL's spare groups (g_spare, g_spare_tap) come out of synthesis with their flops as plain
# DFFHQN. Each group is placed as one block of three rows, its flops swapped to SDFHx1 in place,
# and fixed. The core groups sit on a lattice that puts every point of the rows within the
# general reach of a group. Each TAP group goes beside the TAP's control registers. Logic
# clusters, made here, put the control registers of the engine, the front end's decode, the
# result stage and the TAP within the dense reach of spare gates. The control registers are
# taken at their trial places.

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [ord::microns_to_dbu 0.054]

# Reach from a cell's centre to the nearest cell of a group, along the axes. Placement aims
# inside the limits that make spare-cells checks, so that the final placement's small moves
# keep them.
set general_aim [ord::microns_to_dbu 14.4]
set dense_aim [ord::microns_to_dbu 3.5]
set lattice_pitch [ord::microns_to_dbu 15.0]
set cluster_tile [ord::microns_to_dbu 5.0]

source flow/control_regions.tcl

# Block shapes by row, bottom first. A group's flops are counted as the SDFHx1 they become.
set group_shape {
  {SDFHx1 SDFHx1}
  {ICGx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 BUFx2 TIEHIx1}
  {AOI22x1 OAI22x1 AO22x1 XOR2x1 INVx1 INVx1 TIELOx1}
}
set cluster_shape {
  {NAND2x1 NAND2x1 NOR2x1 NOR2x1 XOR2x1 TIEHIx1}
  {AOI22x1 OAI22x1 AO22x1 INVx1 INVx1 BUFx2 TIELOx1}
}

proc micron {dbu} { return [format %.2f [ord::dbu_to_microns $dbu]] }

proc shape_widths {shape} {
  set widths {}
  foreach cells $shape {
    set width 0
    foreach cell $cells { incr width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_L] getWidth] }
    lappend widths $width
  }
  return $widths
}

# rows
# Each row keeps its free spans, which shrink as blocks and taps take them.
set row_spans {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set row_levels [lsort -integer [dict keys $row_spans]]
set row_height [expr {[lindex $row_levels 1] - [lindex $row_levels 0]}]

proc take_span {y x0 x1} {
  global row_spans
  set kept {}
  foreach span [dict get $row_spans $y] {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend kept $span
      continue
    }
    if {$a < $x0} { lappend kept [list $a $x0] }
    if {$x1 < $b} { lappend kept [list $x1 $b] }
  }
  dict set row_spans $y $kept
}

proc span_free {y x0 x1} {
  global row_spans
  if {![dict exists $row_spans $y]} { return 0 }
  foreach span [dict get $row_spans $y] {
    lassign $span a b
    if {$a <= $x0 && $x1 <= $b} { return 1 }
  }
  return 0
}

# Taps are fixed before this step
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[dict exists $row_spans [$box yMin]]} { take_span [$box yMin] [$box xMin] [$box xMax] }
}

# The lower left corner nearest (x, y) for a block centred there, at which every row fits in
# free spans, searched outwards site by site and row by row
proc find_spot {widths x y max_distance} {
  global row_levels row_height site_width
  set width [tcl::mathfunc::max {*}$widths]
  set height [expr {[llength $widths] * $row_height}]
  set core_left [[[ord::get_db_block] getCoreArea] xMin]
  set first [lindex $row_levels 0]
  set y0 [expr {$first + round(double($y - $height / 2 - $first) / $row_height) * $row_height}]
  set x0 [expr {$core_left + round(double($x - $width / 2 - $core_left) / $site_width) * $site_width}]
  set site_steps [expr {$max_distance / $site_width}]
  set row_steps [expr {$max_distance / $row_height}]
  set best {}
  for {set dy 0} {$dy <= $row_steps} {incr dy} {
    if {$best ne {} && $dy * $row_height >= [lindex $best 2]} break
    foreach bottom [lsort -unique [list [expr {$y0 - $dy * $row_height}] [expr {$y0 + $dy * $row_height}]]] {
      for {set dx 0} {$dx <= $site_steps} {incr dx} {
        set cost [expr {$dx * $site_width + $dy * $row_height}]
        if {$best ne {} && $cost >= [lindex $best 2]} break
        foreach left [lsort -unique [list [expr {$x0 - $dx * $site_width}] [expr {$x0 + $dx * $site_width}]]] {
          set fits 1
          set row_y $bottom
          foreach row_width $widths {
            if {![span_free $row_y $left [expr {$left + $row_width}]]} {
              set fits 0
              break
            }
            incr row_y $row_height
          }
          if {$fits} {
            set best [list $left $bottom $cost]
            break
          }
        }
      }
    }
  }
  return $best
}

proc block_box {widths spot} {
  lassign $spot left bottom
  return [list $left $bottom [expr {$left + [tcl::mathfunc::max {*}$widths]}] \
    [expr {$bottom + [llength $widths] * $::row_height}]]
}

proc take_block {widths spot} {
  lassign $spot left y
  foreach row_width $widths {
    take_span $y $left [expr {$left + $row_width}]
    incr y $::row_height
  }
}

# Cells of a block by row, left to right from the spot, fixed
proc place_block {block_rows spot} {
  global row_orient row_height
  lassign $spot x_left y
  foreach cells $block_rows {
    set x $x_left
    foreach inst $cells {
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    incr y $row_height
  }
}

# Reach of a point to a box, along the axes
proc reach {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

proc nearest_reach {x y boxes} {
  set best 1e12
  foreach box $boxes { set best [expr {min($best, [reach $x $y $box])}] }
  return $best
}

# RTL groups, each checked for the full mix
proc cell_role {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern role} {
    DFFHQN* flop SDFH* flop ICG* gate TIELO* tie_low TIEHI* tie_high NAND2x1_* nand NOR2x1_* nor
    AOI22x1_* aoi22 OAI22x1_* oai22 AO22x1_* ao22 XOR2x1_* xor INVx1_* inv BUFx2_* buf
  } {
    if {[string match $pattern $master]} { return $role }
  }
  error "spare cell [$inst getName] is a $master, which no group has"
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(g_spare(_tap)?\\?\[\d+\\?\])\.u_group\.} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set group_mix {flop 2 gate 1 tie_low 1 tie_high 1 nand 2 nor 2 aoi22 1 oai22 1 ao22 1 xor 1 inv 2 buf 1}
dict for {group insts} $groups {
  set count {}
  foreach inst $insts { dict incr count [cell_role $inst] }
  foreach {role wanted} $group_mix {
    set found [expr {[dict exists $count $role] ? [dict get $count $role] : 0}]
    if {$found != $wanted} { error "spare group $group has $found $role cells, not $wanted" }
  }
}
set core_groups [lsort -dictionary [lsearch -all -inline -not [dict keys $groups] *tap*]]
set tap_groups [lsort -dictionary [lsearch -all -inline [dict keys $groups] *tap*]]

# Core group spots
# A lattice of pitch p with a point where i + j is even leaves no point of the plane more than
# p from a lattice point along the axes, one point to 2 p^2 of area. Points that land on a macro
# find no spot and are dropped, and any stretch of row still beyond the aim gets a spot of its
# own.
set group_widths [shape_widths $group_shape]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $lattice_pitch)) + 1}]
set lattice_rows [expr {int(ceil(double([$core dy]) / $lattice_pitch)) + 1}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $lattice_pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($lattice_rows - 1) * $lattice_pitch) / 2}]
set spots {}
set boxes {}
for {set j 0} {$j < $lattice_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    if {($i + $j) % 2} continue
    set spot [find_spot $group_widths [expr {$x_start + $i * $lattice_pitch}] [expr {$y_start + $j * $lattice_pitch}] \
      [ord::microns_to_dbu 3.0]]
    if {$spot eq {}} continue
    take_block $group_widths $spot
    lappend spots $spot
    lappend boxes [block_box $group_widths $spot]
  }
}
set lattice_spots [llength $spots]

# Points of the rows still beyond the aim, one micron apart on every fourth row. Each new spot
# is the one, of those within the aim of the first such point, that serves most of them.
set step [ord::microns_to_dbu 0.5]
set uncovered {}
foreach y [lmap {a b} $row_levels {set a}] {
  set middle [expr {$y + $row_height / 2}]
  foreach span [dict get $row_spans $y] {
    lassign $span a b
    for {set x [expr {$a + $step / 2}]} {$x < $b} {incr x $step} {
      if {[nearest_reach $x $middle $boxes] > $general_aim} { lappend uncovered [list $x $middle] }
    }
  }
}
set half_width [expr {[tcl::mathfunc::max {*}$group_widths] / 2}]
set half_height [expr {[llength $group_widths] * $row_height / 2}]
set candidate_step [ord::microns_to_dbu 2.0]
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] sx sy
  set near {}
  foreach point $uncovered {
    lassign $point x y
    if {abs($x - $sx) + abs($y - $sy) <= 2 * $general_aim + 2 * ($half_width + $half_height)} { lappend near $point }
  }
  set ranked {}
  for {set dx -$general_aim} {$dx <= $general_aim} {incr dx $candidate_step} {
    for {set dy -$general_aim} {$dy <= $general_aim} {incr dy $candidate_step} {
      if {abs($dx) + abs($dy) > $general_aim + $half_width + $half_height} continue
      set cx [expr {$sx + $dx}]
      set cy [expr {$sy + $dy}]
      set box [list [expr {$cx - $half_width}] [expr {$cy - $half_height}] [expr {$cx + $half_width}] [expr {$cy + $half_height}]]
      if {[reach $sx $sy $box] > $general_aim} continue
      set served 0
      foreach point $near {
        if {[reach {*}$point $box] <= $general_aim} { incr served }
      }
      lappend ranked [list $served $cx $cy]
    }
  }
  set placed 0
  foreach candidate [lsort -integer -decreasing -index 0 $ranked] {
    lassign $candidate served cx cy
    set spot [find_spot $group_widths $cx $cy [ord::microns_to_dbu 1.0]]
    if {$spot eq {}} continue
    set box [block_box $group_widths $spot]
    if {[reach $sx $sy $box] > $general_aim} continue
    take_block $group_widths $spot
    lappend spots $spot
    lappend boxes $box
    set placed 1
    break
  }
  if {!$placed} { error "no spot for a spare group within reach of [micron $sx] [micron $sy] um" }
  set uncovered [lmap point $uncovered {expr {[reach {*}$point $box] <= $general_aim ? [continue] : $point}}]
}
puts "core spare groups: [llength $spots] spots ($lattice_spots on the lattice), [llength $core_groups] groups in the netlist"
if {[llength $spots] != [llength $core_groups]} {
  error "the rows need [llength $spots] core spare groups and the netlist has [llength $core_groups]: set SPARE_GROUPS in rtl/host_lookup_pkg.sv"
}

# Spare flops to SDFHx1 in place, under their own names, with SE on scan_en. SI stays open until
# the scan swap ties every SI low.
set scan_enable [[[dict get [port_buffers] scan_en] findITerm Y] getNet]
proc scan_flop {inst} {
  global db scan_enable
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    error "spare flop [$inst getName] is a [[$inst getMaster] getName]"
  }
  set inst [remake_as $inst [$db findMaster SDFHx1_ASAP7_75t_$vt]]
  [$inst findITerm SE] connect $scan_enable
  return $inst
}

# A group's cells in the rows of its shape. The logic and ties are kept from repair and sizing
# (dont_touch). The flops and the gate stay free, because the tree builder connects clock pins.
proc group_rows {insts} {
  set by_role {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set role [cell_role $inst]
    if {$role eq "flop"} {
      set inst [scan_flop $inst]
    } elseif {$role ne "gate"} {
      lappend ::kept_cells $inst
    }
    dict lappend by_role $role $inst
  }
  set block_rows {}
  foreach roles {{flop flop} {gate nand nand nor nor buf tie_high} {aoi22 oai22 ao22 xor inv inv tie_low}} {
    set cells {}
    foreach role $roles {
      lappend cells [lindex [dict get $by_role $role] 0]
      dict set by_role $role [lrange [dict get $by_role $role] 1 end]
    }
    lappend block_rows $cells
  }
  return $block_rows
}

proc tie_net {insts} {
  foreach inst $insts {
    if {[string match TIELO* [[$inst getMaster] getName]]} { return [[$inst findITerm L] getNet] }
  }
}

set kept_cells {}
set kept_nets {}
foreach group $core_groups spot $spots {
  place_block [group_rows [dict get $groups $group]] $spot
  lappend kept_nets [tie_net [dict get $groups $group]]
}

# Control registers at their trial places
set control {}
dict for {region insts} [control_registers] {
  foreach inst $insts {
    if {[is_spare $inst]} continue
    set box [$inst getBBox]
    dict lappend control $region [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
dict for {region points} $control {
  puts "control registers, $region: [llength $points]"
}

# TAP groups beside the TAP's control registers, nearest their centroid
set x_sum 0
set y_sum 0
foreach point [dict get $control tap] {
  incr x_sum [lindex $point 0]
  incr y_sum [lindex $point 1]
}
set tap_x [expr {$x_sum / [llength [dict get $control tap]]}]
set tap_y [expr {$y_sum / [llength [dict get $control tap]]}]
foreach group $tap_groups {
  set spot [find_spot $group_widths $tap_x $tap_y [ord::microns_to_dbu 15.0]]
  if {$spot eq {}} { error "no spot for $group near the TAP" }
  take_block $group_widths $spot
  lappend boxes [block_box $group_widths $spot]
  place_block [group_rows [dict get $groups $group]] $spot
  lappend kept_nets [tie_net [dict get $groups $group]]
  puts "$group at [micron [lindex $spot 0]] [micron [lindex $spot 1]] um"
}

# Root gate of the core groups
# It goes in the middle of the core groups, where the tree builder starts their tree, with its own
# tie cells beside it for a fix that opens it.
set root_cells {}
foreach role {TIELO ICG TIEHI} {
  set found [lmap inst [$block getInsts] {
    expr {[string match u_spare_clock.* [$inst getName]] && [string match $role* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} { error "u_spare_clock has [llength $found] $role cells, not 1" }
  lappend root_cells [lindex $found 0]
}
set x_sum 0
set y_sum 0
foreach box [lrange $boxes 0 [expr {[llength $core_groups] - 1}]] {
  lassign $box x0 y0 x1 y1
  incr x_sum [expr {($x0 + $x1) / 2}]
  incr y_sum [expr {($y0 + $y1) / 2}]
}
set root_width 0
foreach inst $root_cells { incr root_width [[$inst getMaster] getWidth] }
set root_widths [list $root_width]
set spot [find_spot $root_widths [expr {$x_sum / [llength $core_groups]}] [expr {$y_sum / [llength $core_groups]}] \
  [ord::microns_to_dbu 15.0]]
if {$spot eq {}} { error "no spot for the spare root gate" }
take_block $root_widths $spot
place_block [list $root_cells] $spot
lappend kept_cells [lindex $root_cells 0] [lindex $root_cells 2]
lappend kept_nets [[[lindex $root_cells 0] findITerm L] getNet]
puts "spare root gate at [micron [lindex $spot 0]] [micron [lindex $spot 1]] um"

# Logic clusters
# A tile of the control regions whose registers are beyond the dense aim of every group gets a
# cluster at its middle. A register still beyond it after that gets one beside it.
set cluster_widths [shape_widths $cluster_shape]
set clusters 0
proc make_cluster {spot} {
  global block db cluster_shape clusters
  incr clusters
  set prefix spare_logic_$clusters
  set low [odb::dbNet_create $block ${prefix}_low]
  set block_rows {}
  set index 0
  foreach cells $cluster_shape {
    set row {}
    foreach cell $cells {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${prefix}_[string tolower [regsub {x1$|x2$} $cell {}]]_$index]
      incr index
      lappend ::kept_cells $inst
      if {$cell eq "TIELOx1"} {
        [$inst findITerm L] connect $low
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
      }
      lappend row $inst
    }
    lappend block_rows $row
  }
  lappend ::kept_nets $low
  place_block $block_rows $spot
}

set origin_x [$core xMin]
set origin_y [$core yMin]
set tiles {}
foreach region [dict keys $control] {
  foreach point [dict get $control $region] {
    lassign $point x y
    if {[nearest_reach $x $y $boxes] <= $dense_aim} continue
    dict lappend tiles [list [expr {($x - $origin_x) / $cluster_tile}] [expr {($y - $origin_y) / $cluster_tile}]] $point
  }
}
foreach tile [lsort -dictionary [dict keys $tiles]] {
  set waiting 0
  foreach point [dict get $tiles $tile] {
    if {[nearest_reach {*}$point $boxes] > $dense_aim} { incr waiting }
  }
  if {!$waiting} continue
  lassign $tile i j
  set spot [find_spot $cluster_widths [expr {$origin_x + $i * $cluster_tile + $cluster_tile / 2}] \
    [expr {$origin_y + $j * $cluster_tile + $cluster_tile / 2}] [ord::microns_to_dbu 2.0]]
  if {$spot eq {}} continue
  take_block $cluster_widths $spot
  lappend boxes [block_box $cluster_widths $spot]
  make_cluster $spot
}
set tile_clusters $clusters
foreach region [dict keys $control] {
  foreach point [dict get $control $region] {
    if {[nearest_reach {*}$point $boxes] <= $dense_aim} continue
    set spot [find_spot $cluster_widths {*}$point [ord::microns_to_dbu 3.0]]
    if {$spot eq {}} { error "no spot for a spare cluster near the $region register at [micron [lindex $point 0]] [micron [lindex $point 1]] um" }
    take_block $cluster_widths $spot
    lappend boxes [block_box $cluster_widths $spot]
    make_cluster $spot
  }
}
puts "spare logic clusters: $clusters ($tile_clusters by tile)"
global_connect
foreach inst $kept_cells { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }
