# Clock tree, macro and TAP branches, then timing repair in func at both corners

read_db $::env(CTS_INPUT)
source flow/kit.tcl
source flow/clock_pads.tcl
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# Clock wires are estimated with M4's figures. Routing puts nearly all of them on M4 and M5
# (about 20 ohm/um against the platform's 51 ohm/um average), so the tree is not oversized for
# wires it will never have. On the routed tree of the second pass the M4 and M5 average read
# 8.5 ps under extraction at the mean and the latest sink (309.0 and 348.6 ps against 317.5 and
# 357.0 ps at SS), and M4 alone 4 ps under.
set_wire_rc -clock -layer M4

# All clock-tree arrivals in ps at the pin's latest corner
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Nets of a clock network from the given nets forward, and the clock pins where it ends
proc trace_clock {nets} {
  set found {}
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $found} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks $iterm
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return [list $found $sinks]
}

# Means leave out the spare flops, whose gate the tie on its enable holds shut in func, so that
# they have no clock arrival
proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [arrival [$iterm getName]]
    if {[string match -nocase *inf* $time]} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {[string match -nocase *inf* $time]} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Clock sinks that the tree builder must not see
# The SRAM clock pins and the core_clk leg of the TAP clock mux hang on the tree after it is
# built, at taps chosen for their arrival. Left on, the builder gives the SRAMs a tree of their
# own and balances the mux leg like a register.
set clock_port_net [[$block findBTerm core_clk] getNet]
set port_buffer [[lindex [$clock_port_net getITerms] 0] getInst]
set core_clock_net [[$port_buffer findITerm Y] getNet]

# The spare gates and their root gate too. Given the root gate, the builder delayed its branch by
# a chain of 15 delay buffers (330 ps) and put two levels of BUFx24 behind every group gate (run
# fab-t2, commit 01247b0), so the spare tree is built below (Spare tree). The TAP's spare gates go
# on the clock net of the nearest TAP register after the TAP tree is built.
set spare_gate_pins {}
set core_spare_pins {}
foreach inst [$block getInsts] {
  if {![string match g_spare* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {[string match g_spare_tap* [$inst getName]]} {
    lappend spare_gate_pins $iterm
  } else {
    lappend core_spare_pins $iterm
  }
  $iterm disconnect
}
set spare_root [$block findInst u_spare_clock.u_gate.u_icg]
if {$spare_root eq "NULL"} { error "no spare root gate u_spare_clock.u_gate.u_icg" }
set spare_root_clock [$spare_root findITerm CLK]
$spare_root_clock disconnect
puts "spare gates held off the tree: [llength $core_spare_pins] core and [llength $spare_gate_pins] TAP, and the root gate"

set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

set tap_leg_pins {}
foreach iterm [$core_clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$iterm isInputSignal] || [$master isSequential] || [string match ICG* [$master getName]]} continue
  lappend tap_leg_pins $iterm
  $iterm disconnect
}
if {[llength $sram_clock_pins] != 8 || [llength $tap_leg_pins] != 1} {
  error "expected 8 SRAM clock pins and one mux leg, found [llength $sram_clock_pins] and [llength $tap_leg_pins]"
}

# Lockup latches
# Scan stitching put each latch halfway between the flops it joins, up to 47 um from the branch
# whose clock it takes. Beside the flop that feeds it, the builder clocks it from that flop's leaf.
set latches 0
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set feeder [[[[$inst findITerm D] getNet] getFirstOutput] getInst]
  lassign [$feeder getLocation] x y
  $inst setLocation [expr {$x + [[$feeder getMaster] getWidth]}] $y
  incr latches
}
puts "lockup latches moved beside their flops: $latches"

# The builder leaves a net alone once a buffer drives it (CTS-0105), so the port buffer goes
# before the tree is built and comes back after it.
remove_buffers [$port_buffer getName]

# tree
# The builder makes an H-tree for each of the 170 clock nets, with its root buffer at the root and
# the last level of each (1,025 BUFx24 in release 1.0) and BUFx12f between. They are sized down
# below. The tree's buffers and the clock gates stay SLVT for the insertion limit.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets \
  -apply_ndr none -dont_use_dummy_load

# port buffer back beside the pin
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set tree_loads [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [get_nets core_clk] -load_pins $tree_loads \
  -location [list $pin_x [expr {$core_bottom + 0.6}]] -buffer_name clock_input_buffer -net_name clock_input
set input_buffer [[lindex [$clock_port_net getITerms] 0] getInst]

# Root buffer
# The builder centres the root on the sinks of the first level, so it is moved to the middle of
# the buffers that it drives, which lies near the die centre.
set root [$block findInst clkbuf_0_core_clk]
set x_sum 0
set y_sum 0
set loads 0
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  incr x_sum $x
  incr y_sum $y
  incr loads
}
$root setLocation [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
puts "clock root at [ord::dbu_to_microns [expr {$x_sum / $loads}]] [ord::dbu_to_microns [expr {$y_sum / $loads}]] um"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree buffer sizes
# Release 1.0's BUFx24 levels loaded each other with their input pins. Level by level from the
# leaves, each buffer takes the smallest SLVT size whose loads see at most 40 ps of slew at SS
# (35 ps above the leaves) and that moves no sink below it more than 8 ps later than the
# builder's tree had it, so the builder's balance holds. The buffers of a level try each size together, with the parasitics
# estimated again between tries, because a swap drops the estimate of the nets that it touches.
# The TAP tree keeps its cells, and so do the branches of the storage that is written a few times
# in a thousand cycles: the 96 stash entries, the four queue entries of the front end and the
# MBIST status. Those branches cost little power and hold 71% of the registers, and a sized
# branch speeds up more at FF than at SS, which would move the mean latency off release 1.0's at
# one corner or the other. The spare groups' branches keep theirs too, since func timing sees no
# clock behind their shut gates.
# The drain pointer's branch (u_stash.read_clk) keeps its cells as well, and so does the ungated
# leaf that feeds its gate. The pointer launches the 96:1 drain read into the drain read register
# through about 700 ps of logic. Sized, its clock came 14 ps later than in release 1.0 and the
# register's 13 ps earlier, and setup at SS fell to +5.0 ps on u_stash.read_select[73] to
# u_stash.read_key[16]. The pointer steps on about 3% of the cycles, so these cells cost next to no
# power. The leaf also clocks the engine's write gate, whose enable check loses 7 ps.
set tree_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set leaf_slew 40.0
set branch_slew 35.0
set sink_shift 8.0

proc tree_depth {inst} {
  set depth 0
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $depth }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} { return $depth }
    set inst [$driver getInst]
    incr depth
  }
}

# Clock pins below a buffer, through buffers only
proc tree_sinks {inst} {
  set found {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend found [$iterm getName]
      }
    }
  }
  return $found
}

proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max_rise])}]
  }
  return $worst
}

# Each buffer whose loads see more than 48 ps of slew at SS steps up a size, for up to five passes
proc step_up_slow {insts} {
  global tree_sizes db
  set upsized 0
  for {set pass 0} {$pass < 5} {incr pass} {
    set slow [lmap inst $insts {expr {[load_slew $inst] > 48.0 ? $inst : [continue]}}]
    if {![llength $slow]} break
    foreach inst $slow {
      set index [lsearch $tree_sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $tree_sizes] - 1} continue
      $inst swapMaster [$db findMaster [lindex $tree_sizes [expr {$index + 1}]]]
      incr upsized
    }
    estimate_parasitics -placement
  }
  return $upsized
}

proc drives_sinks {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} { return 1 }
  }
  return 0
}

set drain_gate_clock [[$block findInst u_stash.u_read_gate.u_icg] findITerm CLK]
set levels [dict create]
set sinks_of [dict create]
set first_arrival [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
  if {[regexp {tap_clk|u_stash\.g_entry|u_stash\.read_clk|u_frontend\.g_queue|u_mbist\.g_status|g_spare} [$inst getName]]} continue
  if {[[$inst findITerm Y] getNet] eq [$drain_gate_clock getNet]} continue
  dict lappend levels [tree_depth $inst] $inst
  dict set sinks_of $inst [tree_sinks $inst]
  foreach pin [dict get $sinks_of $inst] {
    if {![dict exists $first_arrival $pin]} { dict set first_arrival $pin [arrival $pin] }
  }
}

proc latest_shift {inst} {
  global sinks_of first_arrival
  set worst -1e9
  foreach pin [dict get $sinks_of $inst] {
    set worst [expr {max($worst, [arrival $pin] - [dict get $first_arrival $pin])}]
  }
  return $worst
}

foreach depth [lsort -integer -decreasing [dict keys $levels]] {
  set pending [dict get $levels $depth]
  set built [dict create]
  foreach inst $pending { dict set built $inst [[$inst getMaster] getName] }
  foreach size $tree_sizes {
    if {![llength $pending]} break
    foreach inst $pending { $inst swapMaster [$db findMaster $size] }
    estimate_parasitics -placement
    set larger {}
    foreach inst $pending {
      if {$size eq [dict get $built $inst]} continue
      set slew_target [expr {[drives_sinks $inst] ? $leaf_slew : $branch_slew}]
      if {[load_slew $inst] > $slew_target || [latest_shift $inst] > $sink_shift} { lappend larger $inst }
    }
    set pending $larger
  }
  foreach inst $pending { $inst swapMaster [$db findMaster [dict get $built $inst]] }
  estimate_parasitics -placement
}
set sizes {}
dict for {depth insts} $levels {
  foreach inst $insts { dict incr sizes [[$inst getMaster] getName] }
}
puts "tree buffer sizes: $sizes"
puts [format "register mean after sizing: %.1f ps" [mean_register_arrival]]

# Slow leaf nets
# The flops of a stash entry lie scattered over up to 100 um, and the builder stops its leaf
# regions at 15 sinks however wide they are, so some leaf nets run 100 um and their far pins
# see over 60 ps of slew at TT (about 4 ps more at SS). Each leaf net with a pin over 55 ps at SS
# is halved by location, the second half under a copy of its buffer on the same parent net. Each
# buffer goes halfway from the old place towards its half, so the parent net grows little.
proc half_way {inst iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  lassign [$inst getLocation] x y
  set count [llength $iterms]
  $inst setLocation [expr {($x + $x_sum / $count) / 2}] [expr {($y + $y_sum / $count) / 2}]
  $inst setPlacementStatus PLACED
}

proc split_slow_leaves {limit {copy_master ""}} {
  global block db splits
  set slow_nets {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ni $slow_nets} { lappend slow_nets $net }
  }
  set count 0
  foreach net $slow_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
      lappend xs $x
      lappend ys $y
    }
    if {[llength $sinks] < 2} continue
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    # The cut along the net's longer side that leaves the two halves the shortest spans. A cut at
    # the middle by count left two flops 78 um apart under one buffer in trial fab-t13 (60.3 ps at
    # SS), where the far one alone was the half to take away.
    set first [lindex $sinks 0 $axis]
    set last [lindex $sinks end $axis]
    set half 1
    set best ""
    for {set i 1} {$i < [llength $sinks]} {incr i} {
      set span [expr {[lindex $sinks [expr {$i - 1}] $axis] - $first + $last - [lindex $sinks $i $axis]}]
      if {$best eq "" || $span < $best} {
        set best $span
        set half $i
      }
    }
    set near {}
    set far {}
    foreach sink [lrange $sinks 0 [expr {$half - 1}]] { lappend near [lindex $sink 2] }
    foreach sink [lrange $sinks $half end] { lappend far [lindex $sink 2] }

    set buffer [$driver getInst]
    incr splits
    incr count
    set master [expr {$copy_master eq "" ? [$buffer getMaster] : [$db findMaster $copy_master]}]
    set copy [odb::dbInst_create $block $master clock_split_buffer_$splits]
    set copy_net [odb::dbNet_create $block clock_split_$splits]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$buffer getLocation]
    half_way $copy $far
    half_way $buffer $near
  }
  estimate_parasitics -placement
  return $count
}

set splits 0
puts "slow leaf nets split: [split_slow_leaves 55.0]"

# Root pad
# The parent balances its port flops to the slice's mean register latency, 275.3 ps at this step
# in release 1.0 (placement estimate at SS), so the sized tree is padded back towards it between
# the clock pin and the port buffer, beside the pin. The sized branches come out faster at FF than
# at SS against release 1.0's, and a pad adds 1.6 times as much at SS as at FF, so the mean cannot
# match at both corners. Routing also made a fully sized tree (trial t1) about 6 ps slower at both
# corners than the placement estimate, against 1 ps for release 1.0. The target therefore lies
# 1 ps under release 1.0's mean at SS, which leaves the routed mean about 3 ps above it at SS and
# 4 ps under it at FF, inside the 5 ps that the parent allows.
set register_target 274.3
set input_pin [[$input_buffer findITerm A] getName]
lassign [$input_buffer getLocation] input_x input_y
set pad_location [list [ord::dbu_to_microns $input_x] [ord::dbu_to_microns $input_y]]

# One pad at a time, of the size that brings the mean nearest the target, while that helps. A
# single size steps 15 to 20 ps at SS, too coarse for the 5 ps that the parent allows.
proc try_pad {cell} {
  global input_pin pad_location
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $input_pin]] \
    -load_pins [get_pins $input_pin] -location $pad_location -buffer_name clock_root_pad -net_name clock_root_delayed
  estimate_parasitics -placement
}

set root_pads 0
while {$root_pads < 8} {
  set error_now [expr {abs([mean_register_arrival] - $register_target)}]
  set best {}
  foreach cell {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} {
    try_pad $cell
    set error_with [expr {abs([mean_register_arrival] - $register_target)}]
    unhook_pad [$input_buffer findITerm A] clock_root_pad*
    estimate_parasitics -placement
    if {$error_with < $error_now && ($best eq {} || $error_with < [lindex $best 1])} { set best [list $cell $error_with] }
  }
  if {$best eq {}} break
  try_pad [lindex $best 0]
  incr root_pads
}

# A pad steps the mean by 11 ps or more, so the last few ps come from a smaller port buffer or a
# larger root buffer.
set best {}
set root_sizes [lrange $tree_sizes [lsearch $tree_sizes [[$root getMaster] getName]] end]
foreach input_cell {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
  $input_buffer swapMaster [$db findMaster $input_cell]
  foreach root_cell $root_sizes {
    $root swapMaster [$db findMaster $root_cell]
    estimate_parasitics -placement
    set error_with [expr {abs([mean_register_arrival] - $register_target)}]
    if {$best eq {} || $error_with < [lindex $best 2]} { set best [list $input_cell $root_cell $error_with] }
  }
}
$input_buffer swapMaster [$db findMaster [lindex $best 0]]
$root swapMaster [$db findMaster [lindex $best 1]]
estimate_parasitics -placement
puts [format "root pad: %d buffers, port buffer %s, root %s, register mean %.1f ps against %.1f ps" \
  $root_pads [lindex $best 0] [lindex $best 1] [mean_register_arrival] $register_target]

# Late tail
# The builder balances each clock gate's pin, and the ungated registers behind a chain of delay
# buffers, on rising edges. The falling edge comes up to 36 ps later through those chains, and the
# insertion limit counts the later edge. While the latest sink is over 328 ps at SS without
# derates (344 ps with the 5% late derate read here), the delay buffer nearest to it is removed.
proc sink_latency {pin half_period} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall] - $half_period)}]
}

proc delay_buffer_ahead {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} { return [$inst getName] }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
}

set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set sink_pins [all_registers -clock core_clk -clock_pins]
set removed {}
while {[llength $removed] < 20} {
  set latest {}
  set latest_time 0.0
  foreach pin $sink_pins {
    set time [sink_latency $pin $half_period]
    if {$time > $latest_time} {
      set latest_time $time
      set latest $pin
    }
  }
  if {$latest_time <= 344.0} break
  set name [delay_buffer_ahead $latest]
  if {$name eq {}} {
    puts [format "latest sink %s at %.1f ps has no delay buffer ahead of it" [get_full_name $latest] $latest_time]
    break
  }
  puts [format "latest sink %s at %.1f ps, removing %s" [get_full_name $latest] $latest_time $name]
  remove_buffers $name
  lappend removed $name
  estimate_parasitics -placement
}
puts "delay buffers removed: [llength $removed]"

# Taps of the ungated core_clk tree, with their place and arrival
set taps {}
set nets [list [[$input_buffer findITerm Y] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [arrival [$output getName]]]
    lappend nets [$output getNet]
  }
}
puts "ungated tree: [llength $taps] buffers"

# SRAM branch
# Each table's row of SRAMs gets a branch buffer in the middle gap of the row, and each SRAM a
# buffer beside its clock pin. The branch is fed from the root through a feeder beside the root
# and padded until the row's pins are 50 ps ahead of the register mean at SS. The lead gives the
# SRAM read path the same time and covers part of the SRAMs' 50 ps hold.
set register_mean [mean_register_arrival]
set sram_target [expr {$register_mean - 50.0}]
set root_net [[$root findITerm Y] getNet]
set die_middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set die_middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set rows {}
foreach iterm $sram_clock_pins {
  dict lappend rows [expr {[lindex [[$iterm getInst] getLocation] 1] > $die_middle_y ? "north" : "south"}] $iterm
}

set pads 0
dict for {row iterms} $rows {
  set branch_net [odb::dbNet_create $block sram_clock_$row]
  set y_sum 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    incr y_sum $y
    set macro_box [$inst getBBox]
    set side [ord::microns_to_dbu [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -2.0 : 0.5}]]
    set net [odb::dbNet_create $block sram_clock_[regsub -all {\W+} [$inst getName] _]]
    $iterm connect $net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] sram_clock_buffer_[regsub -all {\W+} [$inst getName] _]]
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x + $side}] $y
    $buffer setPlacementStatus PLACED
  }
  set branch [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] sram_clock_branch_$row]
  [$branch findITerm Y] connect $branch_net
  $branch setLocation $die_middle_x [expr {$y_sum / [llength $iterms]}]
  $branch setPlacementStatus PLACED
  set feeder_net [odb::dbNet_create $block sram_clock_trunk_$row]
  [$branch findITerm A] connect $feeder_net
  set feeder [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] sram_clock_feeder_$row]
  [$feeder findITerm A] connect $root_net
  [$feeder findITerm Y] connect $feeder_net
  $feeder setLocation {*}[$root getLocation]
  $feeder setPlacementStatus PLACED
  estimate_parasitics -placement

  set branch_input [[$branch findITerm A] getName]
  lassign [$branch getLocation] branch_x branch_y
  # A pad that overshoots the target by more than the row fell short of it is taken out again
  while {$pads < 24} {
    set before [mean_arrival $iterms]
    if {$before >= $sram_target} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_pins $branch_input]] \
      -load_pins [get_pins $branch_input] -location [list [ord::dbu_to_microns $branch_x] [ord::dbu_to_microns $branch_y]] \
      -buffer_name sram_clock_pad -net_name sram_clock_delayed
    estimate_parasitics -placement
    set after [mean_arrival $iterms]
    if {$after - $sram_target > $sram_target - $before} {
      set pad [[[[[$branch findITerm A] getNet] getFirstOutput] getInst] getName]
      if {![string match sram_clock_pad* $pad]} { error "expected a pad before [$branch getName], found $pad" }
      remove_buffers $pad
      estimate_parasitics -placement
      break
    }
    incr pads
  }
}
foreach iterm $sram_clock_pins {
  puts [format "%s arrives %.1f ps, register mean %.1f ps, lead %.1f ps" [$iterm getName] \
    [arrival [$iterm getName]] $register_mean [expr {$register_mean - [arrival [$iterm getName]]}]]
}
puts "SRAM branch: $pads pad buffers"
global_connect

# TAP branch
# In shift the TAP runs on core_clk through the mux, whose two gates and the TAP's own tree put
# it well behind the core. Its leg is taken from the trunk right after the port buffer, which
# sits beside the TAP in the south, and padded until the TAP's registers arrive at the core mean,
# so the TAP-to-core paths in shift see no more skew than any other pair.
set mux_pin [lindex $tap_leg_pins 0]
set mux_name [[$mux_pin getInst] getName]/[[$mux_pin getMTerm] getName]
$mux_pin connect [[$input_buffer findITerm Y] getNet]
estimate_parasitics -placement

unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
set tap_sinks [lindex [trace_clock [list [[[$mux_pin getInst] findITerm Y] getNet]]] 1]
set tap_mean [mean_arrival $tap_sinks]
puts [format "TAP registers: %d, mean %.1f ps before padding" [llength $tap_sinks] $tap_mean]

set pads 0
while {$tap_mean < $register_mean && $pads < 12} {
  set net [get_nets -of_objects [get_pins $mux_name]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins [get_pins $mux_name] \
    -buffer_name tap_clock_pad -net_name tap_clock_delayed
  estimate_parasitics -placement
  set before $tap_mean
  set tap_mean [mean_arrival $tap_sinks]
  if {$tap_mean - $register_mean > $register_mean - $before} {
    set pad [[[[$mux_pin getNet] getFirstOutput] getInst] getName]
    if {![string match tap_clock_pad* $pad]} { error "expected a pad before $mux_name, found $pad" }
    remove_buffers $pad
    estimate_parasitics -placement
    set tap_mean [mean_arrival $tap_sinks]
    break
  }
  incr pads
}
puts [format "TAP leg: %d pad buffers, TAP mean %.1f ps against core mean %.1f ps" $pads $tap_mean $register_mean]
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]

# TAP spare gates, each on the clock net of the nearest TAP register
foreach iterm $spare_gate_pins {
  lassign [[$iterm getInst] getLocation] gate_x gate_y
  set best {}
  foreach inst [$block getInsts] {
    if {![string match u_tap.* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq {} || $distance < [lindex $best 1]} { set best [list [[$inst findITerm CLK] getNet] $distance] }
  }
  if {$best eq {}} { error "no TAP register for spare gate [[$iterm getInst] getName]" }
  $iterm connect [lindex $best 0]
}
estimate_parasitics -placement

# Spare tree
# The core groups' gates hang on a tree of their own below the root gate: a driver beside the root
# gate, a buffer for each quadrant of the gates and one for each quarter of a quadrant, about four
# gates, each buffer in the middle of its loads. The root gate then goes on the tap of the ungated
# tree near it that brings the spare flops' mean nearest the register mean. In operation the root
# gate is shut and the tree is still, so its sizes cost no power there.
proc halves {iterms axis} {
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set middle [expr {[llength $sorted] / 2}]
  list [lmap entry [lrange $sorted 0 [expr {$middle - 1}]] {lindex $entry 0}] \
    [lmap entry [lrange $sorted $middle end] {lindex $entry 0}]
}

proc spare_buffer {name master loads} {
  global block db
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  # The net does not take the buffer's name: with an instance and a net of one name, a reader of
  # the parasitics takes the net's nodes (name:N) for the instance's pins and drops them.
  set net [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set quadrant_inputs {}
set quadrant 0
foreach side [halves $core_spare_pins 0] {
  foreach part [halves $side 1] {
    set leaf_inputs {}
    set leaf 0
    foreach strip [halves $part 0] {
      foreach pins [halves $strip 1] {
        set buffer [spare_buffer spare_clock_leaf_${quadrant}_$leaf BUFx4_ASAP7_75t_SL $pins]
        lappend leaf_inputs [$buffer findITerm A]
        incr leaf
      }
    }
    set buffer [spare_buffer spare_clock_quadrant_$quadrant BUFx6f_ASAP7_75t_SL $leaf_inputs]
    lappend quadrant_inputs [$buffer findITerm A]
    incr quadrant
  }
}
set driver [spare_buffer spare_clock_driver BUFx16f_ASAP7_75t_SL $quadrant_inputs]
$driver setLocation {*}[$spare_root getLocation]
[$driver findITerm A] connect [[$spare_root findITerm GCLK] getNet]
set spare_buffers [lmap inst [$block getInsts] {expr {[string match spare_clock_* [$inst getName]] ? $inst : [continue]}}]

# Root gate tap, with the spare flops clocked as in shift
set spare_flop_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^g_spare\\?\[\d+\\?\]\.u_group\.spare_q} [$inst getName]]} { lappend spare_flop_pins [$inst findITerm CLK] }
}
if {[llength $spare_flop_pins] != 2 * [llength $core_spare_pins]} {
  error "found [llength $spare_flop_pins] core spare flops for [llength $core_spare_pins] gates"
}
# scan_en is left free here: OpenSTA passes no clock through a gate whose ENA is held at 1.
unset_case_analysis [get_ports scan_en]
lassign [$spare_root getLocation] root_gate_x root_gate_y
set root_gate_x [ord::dbu_to_microns $root_gate_x]
set root_gate_y [ord::dbu_to_microns $root_gate_y]
set near {}
foreach tap $taps {
  lassign $tap net x y tap_arrival
  lappend near [list $net [expr {abs($x - $root_gate_x) + abs($y - $root_gate_y)}] $tap_arrival]
}
set near [lsort -real -index 1 $near]
$spare_root_clock connect [lindex $near 0 0]
estimate_parasitics -placement

# A spare buffer whose loads see more than 48 ps of slew at SS takes the next size up, as in the
# rest of the tree (Slow clock pins), whose step sees no slew here with scan_en held low.
set upsized [step_up_slow $spare_buffers]
if {[string match -nocase *inf* [arrival [[lindex $spare_flop_pins 0] getName]]]} {
  error "no clock arrives at [[lindex $spare_flop_pins 0] getName] with scan_en free"
}
set spare_latency [expr {[mean_arrival $spare_flop_pins] - [arrival [$spare_root_clock getName]]}]
set spare_target [expr {$register_mean - $spare_latency}]
set candidates [lsort -real -index 3 [lmap entry [lrange $near 0 11] {
  list {*}$entry [expr {abs([lindex $entry 2] - $spare_target)}]
}]]
set best {}
foreach entry [lrange $candidates 0 2] {
  $spare_root_clock disconnect
  $spare_root_clock connect [lindex $entry 0]
  estimate_parasitics -placement
  set error [expr {abs([mean_arrival $spare_flop_pins] - $register_mean)}]
  if {$best eq {} || $error < [lindex $best 1]} { set best [list [lindex $entry 0] $error [lindex $entry 1]] }
}
$spare_root_clock disconnect
$spare_root_clock connect [lindex $best 0]
estimate_parasitics -placement
set spare_arrivals [lmap iterm $spare_flop_pins {arrival [$iterm getName]}]
set gate_slew 0.0
foreach iterm $core_spare_pins {
  set gate_slew [expr {max($gate_slew, [get_property [get_pins [$iterm getName]] slew_max_rise])}]
}
puts [format "spare tree: %d buffer steps up, root gate on %s (%.1f um away), spare flops from %.1f to %.1f ps, mean %.1f ps against register mean %.1f ps, gate clock slew %.1f ps" \
  $upsized [[lindex $best 0] getName] [lindex $best 2] [tcl::mathfunc::min {*}$spare_arrivals] [tcl::mathfunc::max {*}$spare_arrivals] \
  [mean_arrival $spare_flop_pins] $register_mean $gate_slew]
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# Reset synchronizer output, clocked early
# Its flop drives the enables of all 166 clock gates, whose gating check closes at the gate's own
# early clock. It is moved to a tap of the ungated tree about 100 ps ahead of the register mean,
# the nearest one in that window. Its input comes from the first stage on the same clock, so
# that path only gains, and hold on its other loads is repaired below.
set reset_flop {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset.u_sync.q*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend reset_flop $inst
  }
}
if {[llength $reset_flop] != 1} { error "expected one reset synchronizer output flop, found [llength $reset_flop]" }
set reset_flop [lindex $reset_flop 0]
set reset_clock [$reset_flop findITerm CLK]
set reset_clock_name [$reset_clock getName]
lassign [$reset_flop getLocation] flop_x flop_y
set flop_x [ord::dbu_to_microns $flop_x]
set flop_y [ord::dbu_to_microns $flop_y]
set reset_target [expr {$register_mean - 100.0}]
set best {}
foreach tap $taps {
  lassign $tap net x y tap_arrival
  if {abs($tap_arrival - $reset_target) > 25.0} continue
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$best eq {} || $distance < [lindex $best 1]} { set best [list $net $distance] }
}
if {$best eq {}} { error "no tap of the ungated tree within 25 ps of [format %.1f $reset_target] ps" }
set reset_before [arrival $reset_clock_name]
set reset_net [$reset_clock getNet]
if {[lsearch -index 0 $taps $reset_net] < 0} { error "[$reset_flop getName] is not on the ungated tree" }
$reset_clock disconnect
$reset_clock connect [lindex $best 0]
estimate_parasitics -placement
puts [format "reset synchronizer %s: clock from %s (%.1f um away), %.1f ps before, %.1f ps now, register mean %.1f ps" \
  [$reset_flop getName] [[lindex $best 0] getName] [lindex $best 1] $reset_before [arrival $reset_clock_name] $register_mean]

# Clock nets
# Every net of both trees is marked as a clock, so that routing keeps it on M4 to M7. None takes a
# non-default rule. Double width breaks the kit's M5.W.3 and M6.W.3, and with double spacing on
# the 820 nets above the leaves global routing had to drop the rule net by net to clear its
# overflow over the stash.
set clock_nets [lindex [trace_clock [list $clock_port_net [[$block findBTerm tck] getNet]]] 0]
foreach net $clock_nets {
  $net setSigType CLOCK
}
puts "clock nets: [llength $clock_nets]"

detailed_placement
check_placement
estimate_parasitics -placement

# Slow clock pins
# Legalization and the leaf split move sinks after the sizing, so a sized buffer's far pins can
# end up over its target. Every tree buffer whose loads see more than 48 ps of slew at SS takes
# the next size up until they see less. Release 1.0 read 54 ps at SS at this stage and 58.35 ps
# at TT once routed, against the 60 ps limit.
# A wide leaf net's estimate also depends on its Steiner tree, which legalization can change:
# a stash group's leaf read 44.9 ps before it and 67.5 ps after, with its BUFx24 driver moved
# by 0.8 um, so the largest buffer cannot help there. Leaf nets with a pin over 48 ps after
# legalization are therefore split once more before the buffers step up. The new half starts
# from the smallest tree buffer, because a copy of the BUFx24 drivers costs clock power that the
# half's few loads do not need.
puts "slow leaf nets split after legalization: [split_slow_leaves 48.0 [lindex $tree_sizes 0]]"
detailed_placement
check_placement
estimate_parasitics -placement
set tree_buffers [lmap inst [$block getInsts] {
  expr {[regexp {^(clkbuf|delaybuf|clock_split_buffer)_} [$inst getName]] ? $inst : [continue]}
}]
puts "slow clock pins: [step_up_slow $tree_buffers] buffer steps up"
set worst_pin {}
set worst_slew 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "register clock pins: worst slew %.1f ps at SS on the estimate, at %s" $worst_slew $worst_pin]
detailed_placement
check_placement
estimate_parasitics -placement

# timing after the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair
with_spares_held {
  repair_design
  repair_timing -setup -repair_tns 100 -max_utilization 70
}
repair_timing -hold -hold_margin 5 -max_utilization 70

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
write_db $::env(BUILD)/8_cts_func.odb
