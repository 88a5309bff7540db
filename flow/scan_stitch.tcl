# Scan chains by clock branch and placement, with lockup latches between branches

read_db $::env(BUILD)/6_repair.odb
source flow/kit.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Clock branch of a flop: the net at its clock pin, traced back through buffers and inverters to
# the clock gate, mux or port that drives it
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

# Second stage of a synchronizer: the flop whose D the first stage drives, directly or through
# one buffer or inverter
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "D"} { return [$load getName] }
        if {[regexp {^(BUF|INV|HB)} $master]} { lappend next_nets [[$load findITerm Y] getNet] }
      }
    }
    set nets $next_nets
  }
  error "no second stage found after synchronizer flop [$inst getName]"
}

proc distance {a b} {
  expr {abs($::x($a) - $::x($b)) + abs($::y($a) - $::y($b))}
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
  set y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge_of($name) $edge
  set branch_of($name) [clock_branch $inst]
  dict lappend branches $branch_of($name) $name
  lappend flops $name
}
puts "scan flops: [llength $flops] on [dict size $branches] clock branches"

# The TAP's spare groups are stitched right behind the TAP's own branch, whose clock their gates
# take, so that a chain enters and leaves them on the TAP's clock.
set followers {}
foreach branch [dict keys $branches] { dict set followers $branch {} }
foreach branch [dict keys $branches] {
  set driver [[$block findNet $branch] getFirstOutput]
  if {$driver eq "NULL" || ![string match g_spare_tap* [[$driver getInst] getName]]} continue
  set parent [[[$driver getInst] findITerm CLK] getNet]
  while {true} {
    set feed [$parent getFirstOutput]
    if {$feed eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$feed getInst] getMaster] getName]]} break
    set parent [[[$feed getInst] findITerm A] getNet]
  }
  if {[dict exists $followers [$parent getName]]} { dict lappend followers [$parent getName] $branch }
}
dict for {branch spares} $followers {
  if {[llength $spares]} { puts "spare branches behind $branch: $spares" }
}

# A synchronizer's first stage is always followed by its second, so that no chain, cut or
# lockup latch takes a first stage's output anywhere else.
set followed_by {}
foreach name $flops {
  if {[regexp {sync[^.]*\.meta} $name]} {
    dict set followed_by $name [second_stage [$block findInst $name]]
  }
}
puts "synchronizer first stages: [dict size $followed_by]"

# Falling-edge flops must head their chain, so their branch is taken first
set falling_branches {}
foreach name $flops {
  if {$edge_of($name) eq "L" && $branch_of($name) ni $falling_branches} {
    lappend falling_branches $branch_of($name)
  }
}
if {[llength $falling_branches] > 1} {
  error "falling-edge flops on several branches: $falling_branches"
}

# West and east halves
# Chains 0 to 7 have their pins in the west channel of the south edge, 8 to 15 in the east one.
# Branches go to the half of their centroid. The branch that straddles the middle is split
# by x, which costs one more lockup latch and keeps the halves within a flop of each other.
set centroids {}
dict for {branch names} $branches {
  set sum 0
  foreach name $names { incr sum $x($name) }
  lappend centroids [list $branch [expr {double($sum) / [llength $names]}]]
}
set west {}
set east {}
set west_target [expr {[llength $flops] / 2}]
set west_count 0
foreach entry [lsort -real -index 1 $centroids] {
  set branch [lindex $entry 0]
  set names [dict get $branches $branch]
  set room [expr {$west_target - $west_count}]
  if {$room >= [llength $names]} {
    lappend west [list $branch $names]
    incr west_count [llength $names]
  } elseif {$room <= 0} {
    lappend east [list $branch $names]
  } else {
    set by_x [lsort -command {apply {{a b} {expr {$::x($a) - $::x($b)}}}} $names]
    set west_part [lrange $by_x 0 [expr {$room - 1}]]
    set east_part [lrange $by_x $room end]
    foreach {first second} $followed_by {
      if {$first in $west_part && $second in $east_part} {
        lappend west_part $second
        set east_part [lsearch -all -inline -not -exact $east_part $second]
      } elseif {$first in $east_part && $second in $west_part} {
        lappend east_part $second
        set west_part [lsearch -all -inline -not -exact $west_part $second]
      }
    }
    lappend west [list $branch $west_part]
    lappend east [list $branch $east_part]
    incr west_count [llength $west_part]
  }
}

# Flops of one branch as a short open path from (x, y): nearest neighbour first, then 2-opt.
# Falling-edge flops lead. A synchronizer pair moves as one node.
proc order_branch {names from_x from_y} {
  set ::x(.) $from_x
  set ::y(.) $from_y
  set attached {}
  foreach name $names {
    if {[dict exists $::followed_by $name] && [dict get $::followed_by $name] in $names} {
      dict set attached [dict get $::followed_by $name] $name
    }
  }
  set falling {}
  set rising {}
  foreach name $names {
    if {[dict exists $attached $name]} continue
    set node [list $name]
    if {[dict exists $::followed_by $name] && [dict exists $attached [dict get $::followed_by $name]]} {
      lappend node [dict get $::followed_by $name]
    }
    if {$::edge_of($name) eq "L"} { lappend falling $node } else { lappend rising $node }
  }
  set ordered {}
  set last .
  foreach group [list $falling $rising] {
    set path [list [list $last]]
    while {[llength $group]} {
      set best -1
      set index 0
      foreach node $group {
        set d [distance $last [lindex $node 0]]
        if {$best < 0 || $d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      lappend path [lindex $group $best]
      set last [lindex $group $best end]
      set group [lreplace $group $best $best]
    }
    set path [two_opt $path]
    foreach node [lrange $path 1 end] { lappend ordered {*}$node }
    if {[llength $ordered]} { set last [lindex $ordered end] }
  }
  return $ordered
}

# 2-opt on an open path of nodes whose first node stays in place and whose end is free
proc two_opt {path} {
  set count [llength $path]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $path $i end]
      set b [lindex $path [expr {$i + 1}] 0]
      set ab [distance $a $b]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set c [lindex $path $j end]
        set gain [expr {$ab - [distance $a $c]}]
        if {$j + 1 < $count} {
          set d [lindex $path [expr {$j + 1}] 0]
          set gain [expr {$gain + [distance $c $d] - [distance $b $d]}]
        }
        if {$gain > 0} {
          set middle [lreverse [lrange $path [expr {$i + 1}] $j]]
          set path [lreplace $path [expr {$i + 1}] $j {*}$middle]
          set b [lindex $path [expr {$i + 1}] 0]
          set ab [distance $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $path
}

# One path through a half: from its scan pins, the falling-edge branch first, then always the
# branch with the flop nearest to where the path stands
proc half_path {parts first_pin last_pin} {
  set block [ord::get_db_block]
  set from_x 0
  set from_y 0
  foreach pin [list $first_pin $last_pin] {
    set box [[$block findBTerm $pin] getBBox]
    incr from_x [expr {([$box xMin] + [$box xMax]) / 4}]
    incr from_y [expr {([$box yMin] + [$box yMax]) / 4}]
  }
  set path {}
  set remaining $parts
  while {[llength $remaining]} {
    set chosen -1
    set index 0
    foreach part $remaining {
      lassign $part branch names
      if {$branch in $::falling_branches} {
        set chosen $index
        break
      }
      foreach name $names {
        set d [expr {abs($::x($name) - $from_x) + abs($::y($name) - $from_y)}]
        if {$chosen < 0 || $d < $chosen_distance} {
          set chosen $index
          set chosen_distance $d
        }
      }
      incr index
    }
    set branch [lindex $remaining $chosen 0]
    set ordered [order_branch [lindex $remaining $chosen 1] $from_x $from_y]
    set remaining [lreplace $remaining $chosen $chosen]
    lappend path {*}$ordered

    # Spare groups clocked from this branch follow it
    foreach follower [dict get $::followers $branch] {
      set index [lsearch -index 0 $remaining $follower]
      if {$index < 0} continue
      set last [lindex $path end]
      set ordered [order_branch [lindex $remaining $index 1] $::x($last) $::y($last)]
      set remaining [lreplace $remaining $index $index]
      lappend path {*}$ordered
    }
    set from_x $::x([lindex $ordered end])
    set from_y $::y([lindex $ordered end])
  }
  return $path
}

# Chains of equal length, cut so that no chain ends on a synchronizer's first stage
set chain_flops {}
foreach {parts first_chain} [list $west 0 $east [expr {$chain_count / 2}]] {
  set path [half_path $parts "scan_in\[$first_chain\]" "scan_out\[[expr {$first_chain + 7}]\]"]
  set start 0
  for {set i 0} {$i < $chain_count / 2} {incr i} {
    set left [expr {$chain_count / 2 - $i}]
    set length [expr {([llength $path] - $start + $left - 1) / $left}]
    set end [expr {$start + $length - 1}]
    if {[dict exists $followed_by [lindex $path $end]]} { incr end }
    set names [lrange $path $start $end]
    set rising_seen 0
    foreach name $names {
      if {$edge_of($name) eq "H"} { set rising_seen 1 } elseif {$rising_seen} {
        error "falling-edge flop $name stands behind a rising-edge one"
      }
    }
    lappend chain_flops $names
    set start [expr {$end + 1}]
  }
}

# stitching
# The repair stage kept the SI tie net as it was, so it is released here
unset_dont_touch [get_nets scan_tie_low]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 0.6]
set latch_count 0
set wire 0
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  set names [lindex $chain_flops $i]

  # scan_in buffer beside its pin
  set port [$block findBTerm "scan_in\[$i\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$i]
  set pin [$port getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMin] + $inset}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set link [odb::dbNet_create $block scan_in_buffered_$i]
  [$buffer findITerm Y] connect $link
  lassign [$buffer getLocation] x(scan_in_buffer_$i) y(scan_in_buffer_$i)
  set previous scan_in_buffer_$i

  set latches 0
  foreach name $names {
    set inst [$block findInst $name]

    # Lockup latch on a change of branch, clocked by the branch that is left. It is open while
    # that clock is low, so the next branch takes the bit one edge later.
    if {[info exists branch_of($previous)] && $branch_of($previous) ne $branch_of($name)} {
      incr latches
      set latch_name scan_lockup_${i}_$latches
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      $latch setLocation [expr {($x($previous) + $x($name)) / 2}] [expr {($y($previous) + $y($name)) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[[$block findInst $previous] findITerm CLK] getNet]
      [$latch findITerm D] connect $link
      set link [odb::dbNet_create $block ${latch_name}_out]
      [$latch findITerm Q] connect $link
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    incr wire [distance $previous $name]

    # SDFHx1 has only QN, so each flop passes the chain on inverted through its QN net
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_$name]
      [$inst findITerm QN] connect $link
    }
    set previous $name
  }

  # scan_out through the port's own buffer, which held it low until now
  set port [$block findBTerm "scan_out\[$i\]"]
  set buffer [[[$port getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_out\[$i\] has no port buffer"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $link
  lassign [$buffer getLocation] x(scan_out_buffer_$i) y(scan_out_buffer_$i)
  incr wire [distance $previous scan_out_buffer_$i]

  incr latch_count $latches
  lappend lengths [llength $names]
  puts [format "chain %2d: %4d flops, %3d lockup latches, from %s to %s" \
    $i [llength $names] $latches [lindex $names 0] [lindex $names end]]
}
puts "chain lengths: $lengths"
puts "lockup latches: $latch_count"
puts [format "scan wire between cells: %.0f um" [ord::dbu_to_microns $wire]]

# The SI tie cell of the master swap is left without loads
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan_tie_low still drives [expr {[llength [$tie_net getITerms]] - 1}] pins"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

# Chain ends and some QN nets now reach far, so their slew is repaired again
read_sdc constraints/func.sdc
estimate_parasitics -placement
with_spares_held { repair_design }

global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
write_db $::env(BUILD)/7_scan_stitch.odb
write_verilog $::env(BUILD)/7_scan_stitch.v
