# Mean clock latency of tck on the routed database, trimmed to release 1.0's
# The parent balances the slice's TAP ports to the mean register latency of tck, so that mean stays
# within 5 ps of release 1.0's at SS, TT and FF. The TAP clock mux (an AO21x1) drives the TAP
# tree's root over about 50 um, and that one route set the mean: 77.0 ps from the mux's input to
# the root at SS in routed trial t5 against 90.9 ps in release 1.0, with the same placement
# estimate. So the mean is read here on the routed database's own extraction, which gave
# sign-off's figures to 0.02 ps on both databases, and trimmed on the tck leg of the mux: buffers
# beside the tck port buffer, ahead of the mux, when the mean is early, and a faster flavour of the
# mux when it is late. A flavour keeps the cell's footprint and pins, so the mux's wires stay. The
# mux's other leg carries core_clk in shift, where the pads are not on the path.
# Sourced by flow/eco_slew.tcl, whose incremental route then takes the new cells. The mux's output
# net keeps its wires there, as every untouched clock net does (flow/eco_route.tcl), and the pads'
# nets are marked as clock nets, so that the later flavour sessions leave the pads alone.

source flow/clock_pads.tcl

# Release 1.0's sign-off means of tck in func, ps (run rel-1.0)
set tck_target {slow 227.19 fast 125.07}
# Release 1.0's sign-off means of core_clk in func, ps (run rel-1.0)
set core_target {slow 263.32 fast 178.04}
# A trim is made only when the mean is this far off at either corner, ps
set tck_tolerance 1.0

# The mean at each corner, ps, as sign-off's clock_arrival measure takes it (the register's active
# edge, midway between early and late), over the registers that tck reached when first read. The
# first reading runs the measure itself over every register; later ones read only those.
proc tck_means {} {
  sta::delays_invalid
  if {![info exists ::tck_pins]} {
    lassign [::clock_arrival::measure tck] name pins means
    if {![dict size $means]} { error "tck reaches no register" }
    set ::tck_pins [dict keys $pins]
    set means [dict map {corner seconds} $means { sta::time_sta_ui $seconds }]
    set again [tck_means]
    dict for {corner value} $means {
      if {abs($value - [dict get $again $corner]) > 0.01} { error "tck mean: $value ps by the measure, [dict get $again $corner] ps over its registers" }
    }
    return $means
  }
  sta::worst_slack_cmd max
  set sums {}
  foreach pin $::tck_pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $found tck]} { error "tck no longer reaches [sta::get_full_name $pin]" }
    dict for {corner seconds} [dict get $found tck] { dict lappend sums $corner $seconds }
  }
  return [dict map {corner values} $sums { sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }]
}

# the worst distance of means from targets ({corner ps}), at SS and FF, and both written out
proc latency_error {means targets} {
  set worst 0.0
  dict for {corner target} $targets {
    set worst [expr {max($worst, abs([dict get $means $corner] - $target))}]
  }
  return $worst
}

proc latency_format {means targets} {
  set words {}
  dict for {corner target} $targets {
    set value [dict get $means $corner]
    lappend words [format "%s %.2f (%+.2f)" $corner $value [expr {$value - $target}]]
  }
  return [join $words ", "]
}

proc tck_error {means} { return [latency_error $means $::tck_target] }
proc tck_format {means} { return [latency_format $means $::tck_target] }

# Wires of the pads
# A pad's nets get their wires only in the route that follows, so each trial hangs the wire that
# they will have on them as a load (set_load) and adds its delay to the means. The net that spans
# the distance of the net that the pads split takes that net's extracted capacitance and Elmore
# delay: the pad's input net for core_clk, whose pad stands beside its load, and the last pad's
# output for tck, whose pads stand beside the port buffer. Every other pad net is a via stack up
# to the clock layers and back (in run rel-1.1 they extracted at 0.08 and 0.09 fF and 83 and
# 88 ohm, about 0.2 ps into the next pin).
# Adding back only the split net's delay as its old driver saw it put the estimates of run
# rel-1.1's trims 1.7 ps (tck) and 1.1 ps (core_clk) under their routed means at SS, mostly because
# a BUFx2 pad and not the BUFx4 port buffer drives the wire to the TAP clock mux.
set stub_wire {0.09 0.2}

# {fF ps}: the wire capacitance and the Elmore delay of the net from driver to load, two pins
proc net_wire {driver load} {
  set net [get_nets -of_objects $load]
  set report $::env(BUILD)/9_eco_slew_net.rpt
  report_net -digits 5 [get_full_name $net] > $report
  set file [open $report]
  set text [read $file]
  close $file
  file delete $report
  # one figure, or the least and the most over the corners
  if {![regexp {Wire capacitance: ([\d.]+)(-([\d.]+))?} $text -> least - most]} {
    error "no extracted wire on [get_full_name $net]: $text"
  }
  set capacitance [expr {$most eq {} ? $least : $most}]
  set delay [sta::time_sta_ui [sta::find_elmore $driver $load rise max]]
  return [list $capacitance $delay]
}

# Hangs each wire ({db_net {fF ps}}) on its net and returns their delays summed, ps
proc hang_wires {wires} {
  set delay 0.0
  foreach {net wire} $wires {
    set net [get_nets [$net getName]]
    set_load [lindex $wire 0] $net
    set delay [expr {$delay + [lindex $wire 1]}]
  }
  return $delay
}

proc add_delay {means delay} {
  return [dict map {corner value} $means { expr {$value + $delay} }]
}

# The mux pin that tck's port buffer drives: the only load of that buffer
proc tck_leg_pin {} {
  set block [ord::get_db_block]
  set port [$block findBTerm tck]
  if {$port eq "NULL"} { error "no port tck" }
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} { error "tck's port net has [llength $loads] loads, expected its port buffer" }
  set buffer [[lindex $loads 0] getInst]
  set out {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  set pins {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  if {[llength $pins] != 1} { error "tck's port buffer [$buffer getName] drives [llength $pins] pins, expected the TAP clock mux" }
  set mux [[lindex $pins 0] getInst]
  if {![string match AO21x* [[$mux getMaster] getName]]} {
    error "tck's port buffer drives [[$mux getMaster] getName] [$mux getName], expected the AO21 TAP clock mux"
  }
  return [lindex $pins 0]
}

proc tck_pad_add {mux_pin location cell index} {
  set pin [get_pins [string map {[ \\[ ] \\]} [[$mux_pin getInst] getName]/[[$mux_pin getMTerm] getName]]]
  if {[llength $pin] != 1} { error "TAP clock mux pin not found" }
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location $location -buffer_name tck_leg_pad_$index -net_name tck_leg_delayed_$index
  set pad [[[$mux_pin getNet] getFirstOutput] getInst]
  # the resizer may add a suffix to the name
  if {![string match tck_leg_pad_$index* [$pad getName]]} { error "pad $index not found before the TAP clock mux, found [$pad getName]" }
  return $pad
}

# The wires of the tck pads ahead of the mux pin, hung on their nets; returns their delay, ps.
# The split net's wire goes after the last pad, and a stub before each pad. Without pads the mux
# leg is timed the same way, so that every trial and the trim as made read alike.
proc tck_pad_wires {mux_pin} {
  set wires [list [$mux_pin getNet] $::tck_wire]
  set pad [[[$mux_pin getNet] getFirstOutput] getInst]
  while {[string match tck_leg_pad_* [$pad getName]]} {
    set input [$pad findITerm A]
    lappend wires [$input getNet] $::stub_wire
    set pad [[[$input getNet] getFirstOutput] getInst]
  }
  return [hang_wires $wires]
}

# The trim that brings the mean nearest release 1.0's, found by trying each candidate and taking it
# out again. It runs before the incremental route begins, and leaves the netlist as it found it.
# Returns {mux_master pad_count pad_cell error}, with a pad count of 0 for no pad.
proc tck_latency_choose {log} {
  global core_target tck_tolerance
  set db [ord::get_db]
  set mux_pin [tck_leg_pin]
  set mux [$mux_pin getInst]
  set mux_master [[$mux getMaster] getName]
  set port_buffer [[[$mux_pin getNet] getFirstOutput] getInst]
  lassign [$port_buffer getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

  set start [tck_means]
  puts $log "# tck mean before the trim: [tck_format $start]"
  if {[tck_error $start] <= $tck_tolerance} {
    puts $log "# tck: no trim, within $tck_tolerance ps at both corners"
    return [list $mux_master 0 {} [tck_error $start]]
  }

  set ::tck_wire [net_wire [get_pins [$port_buffer getName]/Y] [get_pins [string map {[ \\[ ] \\]} [$mux getName]]/[[$mux_pin getMTerm] getName]]]
  puts $log [format "# tck: the port buffer's net has %.3f fF of wire and %.2f ps of delay, which go after the last pad" {*}$::tck_wire]

  # Candidates: the mux in each flavour, and up to three equal pads of BUFx2 in each flavour, each
  # timed on the extraction with the pads' wires (tck_pad_wires).
  regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $mux_master -> stem
  set muxes [lmap flavour {R L SL} { string cat $stem $flavour }]
  set pad_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
  set tried {}
  set pads {}
  for {set count 0} {$count <= 3} {incr count} {
    if {$count > 0} { lappend pads [tck_pad_add $mux_pin $location [lindex $pad_cells 0] $count] }
    set wire_delay [tck_pad_wires $mux_pin]
    foreach cell [expr {$count ? $pad_cells : {{}}}] {
      foreach pad $pads { $pad swapMaster [$db findMaster $cell] }
      foreach master $muxes {
        $mux swapMaster [$db findMaster $master]
        lappend tried [list $master $count $cell [add_delay [tck_means] $wire_delay]]
      }
    }
  }
  # The split net keeps no extraction once a pad went in, so it goes back with its wire as a load.
  foreach pad $pads {
    set_load 0 [get_nets [[$mux_pin getNet] getName]]
    unhook_pad $mux_pin tck_leg_pad_*
  }
  hang_wires [list [$mux_pin getNet] $::tck_wire]
  $mux swapMaster [$db findMaster $mux_master]

  set scored {}
  foreach entry $tried {
    lassign $entry master count cell means
    set changes [expr {$count + ($master ne $mux_master)}]
    lappend scored [list [tck_error $means] $changes $master $count $cell]
    puts $log [format "  tried mux %s, %d pads %s: %s" $master $count $cell [tck_format $means]]
  }
  set tried $scored

  # the smallest error, and within 0.5 ps of it the fewest changes
  set best_error [lindex [lsort -real -index 0 $tried] 0 0]
  set near {}
  foreach entry $tried {
    if {[lindex $entry 0] <= $best_error + 0.5} { lappend near $entry }
  }
  lassign [lindex [lsort -integer -index 1 [lsort -real -index 0 $near]] 0] error changes master count cell
  return [list $master $count $cell $error]
}

# The chosen trim, made after the incremental route has begun. Returns {added touched_nets}: the
# new cells and the nets that lost or gained a pin.
proc tck_latency_apply {choice log} {
  set db [ord::get_db]
  lassign $choice master count cell error
  set mux_pin [tck_leg_pin]
  set mux [$mux_pin getInst]
  set mux_master [[$mux getMaster] getName]
  set feed_name [[$mux_pin getNet] getName]
  set port_buffer [[[$mux_pin getNet] getFirstOutput] getInst]
  lassign [$port_buffer getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {$master eq $mux_master && $count == 0} { return [list {} {}] }

  set pads {}
  for {set index 1} {$index <= $count} {incr index} { lappend pads [tck_pad_add $mux_pin $location $cell $index] }
  $mux swapMaster [$db findMaster $master]
  set wire_delay [tck_pad_wires $mux_pin]
  set means [add_delay [tck_means] $wire_delay]
  if {abs([tck_error $means] - $error) > 0.1} { error "tck trim: the chosen trim reads [tck_format $means] when made" }
  puts $log "tck: mux $mux_master -> $master, $count pads $cell: [tck_format $means]"
  puts [format "tck trim: mux %s, %d pads %s, mean %s" $master $count $cell [tck_format $means]]
  set touched [list $feed_name]
  foreach pad $pads {
    set out [[$pad findITerm Y] getNet]
    $out setSigType CLOCK
    lappend touched [$out getName]
  }
  return [list $pads $touched]
}

# Mean clock latency of core_clk on the routed database, trimmed towards release 1.0's
# The power-sized tree comes out of routing a few ps from the clock-tree stage's estimate, and not
# always the same way: trial t5 routed 3.2 ps later at SS than that estimate, and the committed
# tree, in run rel-1.1-candidate, 3.3 ps earlier, which left it 4.1 ps under release 1.0's mean at
# SS and 6.7 ps under at FF. Its wires have the same RC at every corner and its cells slow down
# by about 1.5 from FF to SS, so the mean has drifted further at FF. The trim is made where every
# sink of core_clk shares the path, so no skew and no macro lead changes: a pad between the
# clock port and its port buffer, and the port buffer's size, which also sets the load on the
# port's driving cell. Each pairing is timed on the extraction, and the one that leaves the mean
# nearest at the worse of SS and FF is made.
# A port buffer of another size has new pins, so the ECO routes its trunk to the root again. In run
# rel-1.1 the trunk came back with more vias and 3% more capacitance (12.18 against 11.79 fF),
# which put 0.7 ps at SS and 0.6 ps at FF on every sink, so a trial that resizes the port buffer
# carries that much.

set core_tolerance 2.0
set trunk_reroute {slow 0.7 fast 0.6}

proc core_means {} {
  sta::delays_invalid
  set means {}
  foreach corner {slow fast} { dict set means $corner [mean_clock_arrival core_clk $corner] }
  return $means
}

proc core_error {means} { return [latency_error $means $::core_target] }
proc core_format {means} { return [latency_format $means $::core_target] }

proc core_port_buffer {} {
  set port [[ord::get_db_block] findBTerm core_clk]
  if {$port eq "NULL"} { error "no port core_clk" }
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} { error "core_clk's port net has [llength $loads] loads, expected its port buffer" }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { error "core_clk's port drives [[$buffer getMaster] getName], expected a buffer" }
  return $buffer
}

proc core_pad_add {buffer cell} {
  lassign [$buffer getLocation] x y
  set pin [get_pins [$buffer getName]/A]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name core_clock_pad -net_name core_clock_delayed
  set pad [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  if {![string match core_clock_pad* [$pad getName]]} { error "core_clk pad not found before [$buffer getName], found [$pad getName]" }
  return $pad
}

# The means of a trial, ps: with the port net's wire (and the pad's stub when there is a pad) hung
# on their nets, and with the trunk's new route when the port buffer (once of size master) has
# another size
proc core_trial_means {buffer master} {
  set input [$buffer findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match core_clock_pad* [[$driver getInst] getName]]} {
    set delay [hang_wires [list [[[$driver getInst] findITerm A] getNet] $::core_wire [$input getNet] $::stub_wire]]
  } else {
    set delay [hang_wires [list [$input getNet] $::core_wire]]
  }
  set means [add_delay [core_means] $delay]
  if {[[$buffer getMaster] getName] ne $master} {
    set means [dict map {corner value} $means { expr {$value + [dict get $::trunk_reroute $corner]} }]
  }
  return $means
}

# Returns {port_buffer_master pad_cell error}, pad_cell empty for no pad; leaves the netlist as it
# found it.
proc core_latency_choose {log} {
  global core_tolerance
  set db [ord::get_db]
  set buffer [core_port_buffer]
  set master [[$buffer getMaster] getName]
  set start [core_means]
  puts $log "# core_clk mean before the trim: [core_format $start]"
  if {[core_error $start] <= $core_tolerance} {
    puts $log "# core_clk: no trim, within $core_tolerance ps at both corners"
    return [list $master {} [core_error $start]]
  }
  set ::core_wire [net_wire [sta::get_port_pin [get_ports core_clk]] [get_pins [$buffer getName]/A]]
  puts $log [format "# core_clk: the port net has %.3f fF of wire and %.2f ps of delay, which stay ahead of the pad" {*}$::core_wire]

  set sizes {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
  set pads {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  set tried {}
  foreach size $sizes {
    $buffer swapMaster [$db findMaster $size]
    lappend tried [list $size {} [core_trial_means $buffer $master]]
  }
  foreach cell $pads {
    set pad [core_pad_add $buffer $cell]
    foreach size $sizes {
      $buffer swapMaster [$db findMaster $size]
      lappend tried [list $size $cell [core_trial_means $buffer $master]]
    }
    set_load 0 [get_nets [[[$buffer findITerm A] getNet] getName]]
    unhook_pad [$buffer findITerm A] core_clock_pad*
  }
  $buffer swapMaster [$db findMaster $master]
  # The port net keeps no extraction once a pad went in, so it goes back with its wire as a load.
  hang_wires [list [[$buffer findITerm A] getNet] $::core_wire]

  set scored {}
  foreach entry $tried {
    lassign $entry size cell means
    set changes [expr {($cell ne {}) + ($size ne $master)}]
    lappend scored [list [core_error $means] $changes $size $cell]
    puts $log [format "  tried port buffer %s, pad %s: %s" $size [expr {$cell eq {} ? "none" : $cell}] [core_format $means]]
  }
  set best_error [lindex [lsort -real -index 0 $scored] 0 0]
  set near {}
  foreach entry $scored {
    if {[lindex $entry 0] <= $best_error + 0.3} { lappend near $entry }
  }
  lassign [lindex [lsort -integer -index 1 [lsort -real -index 0 $near]] 0] error changes size cell
  return [list $size $cell $error]
}

# The chosen trim, after the incremental route has begun. Returns {added touched_nets}.
proc core_latency_apply {choice log} {
  set db [ord::get_db]
  lassign $choice size cell error
  set buffer [core_port_buffer]
  set master [[$buffer getMaster] getName]
  if {$size eq $master && $cell eq {}} { return [list {} {}] }
  set added {}
  set touched {}
  if {$size ne $master} {
    $buffer swapMaster [$db findMaster $size]
    lappend added $buffer
    foreach iterm [$buffer getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
    }
  }
  if {$cell ne {}} {
    lappend touched [[[$buffer findITerm A] getNet] getName]
    set pad [core_pad_add $buffer $cell]
    set out [[$pad findITerm Y] getNet]
    $out setSigType CLOCK
    lappend touched [$out getName]
    lappend added $pad
  }
  set means [core_trial_means $buffer $master]
  # The made trim reads its wire allowances a little differently from the trial (0.06 ps in run
  # fab-t1), so only a larger gap means the trial and the made trim differ.
  if {abs([core_error $means] - $error) > 0.1} { error "core_clk trim: the chosen trim reads [core_format $means] when made" }
  puts $log "core_clk: port buffer $master -> $size, pad [expr {$cell eq {} ? "none" : $cell}]: [core_format $means]"
  puts [format "core_clk trim: port buffer %s, pad %s, mean %s" $size [expr {$cell eq {} ? "none" : $cell}] [core_format $means]]
  return [list $added [lsort -unique $touched]]
}

# Both trims, searched once per input
# When the router stops on a pin without access point, the session starts again from the same
# input database (flow/eco_route.tcl), and the search above would take another 14 minutes or so.
# So the first attempt writes its choices, the wire allowances and its search log to file, with
# the hashes of the files that the choice reads, and a later attempt with the same hashes takes
# them from there. The make recipe deletes the file before the first attempt.
proc latency_trims {log file inputs} {
  set hashes [lmap line [split [string trim [exec sha256sum {*}$inputs]] \n] { lindex $line 0 }]
  if {[file exists $file]} {
    set channel [open $file]
    set saved [read $channel]
    close $channel
    if {[dict get $saved hashes] eq $hashes} {
      puts $log "# latency trims as searched by an earlier attempt on the same input ([file tail $file])"
      puts -nonewline $log [dict get $saved search]
      foreach name {tck_wire core_wire} {
        if {[dict get $saved $name] ne {}} { set ::$name [dict get $saved $name] }
      }
      return [list [dict get $saved tck] [dict get $saved core]]
    }
    puts $log "# [file tail $file] is of another input, so the trims are searched again"
  }

  set channel [open $file.search w+]
  set tck [tck_latency_choose $channel]
  set core [core_latency_choose $channel]
  seek $channel 0
  set search [read $channel]
  close $channel
  file delete $file.search
  puts -nonewline $log $search

  set saved [dict create hashes $hashes tck $tck core $core search $search]
  foreach name {tck_wire core_wire} {
    dict set saved $name [expr {[info exists ::$name] ? [set ::$name] : {}}]
  }
  set channel [open $file.tmp w]
  dict for {name value} $saved { puts $channel [list $name $value] }
  close $channel
  file rename -force $file.tmp $file
  return [list $tck $core]
}
