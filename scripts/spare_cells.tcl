# Spare cells of a placed or routed database, and the control registers' setup slack in one mode

set database $::env(DATABASE)
set parasitics $::env(PARASITICS)
set mode $::env(MODE)
set fabric [expr {[info exists ::env(FABRIC)] ? $::env(FABRIC) : 1}]

# One spare stage at SS, measured with OpenSTA on the kit's SS Liberty: an XOR2x1_L, the slowest
# gate of the mix, hooked by 5 um of M2 onto a net that a NOR2x1_R drives into an SDFHx1_L, and
# driving 5 um of M2 into another SDFHx1_L, with the constraints' late derate of 1.05. The
# register behind it loses 54.0 ps of setup slack. Reach, driver and register are the same in
# every control region, so the regions share this threshold.
set stage 54.0
set general_limit 15.0
set dense_limit 5.0
source flow/control_regions.tcl
set logic_mix {
  AO22x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1
}
set group_mix [concat {ICGx1_ASAP7_75t_SL 1 SDFHx1_ASAP7_75t_* 2} $logic_mix]

set failures 0
proc verdict {what problems} {
  if {![llength $problems]} {
    puts "SPARE-CELLS PASS: $what"
    return
  }
  incr ::failures
  puts "SPARE-CELLS FAIL: $what, [llength $problems] found"
  foreach problem [lrange $problems 0 9] { puts "  $problem" }
  if {[llength $problems] > 10} { puts "  and [expr {[llength $problems] - 10}] more" }
}
proc give_up {reason} {
  puts "SPARE-CELLS FAIL: $reason"
  exit 1
}

foreach file [list $database rtl/host_lookup_pkg.sv constraints/$mode.sdc] {
  if {![file isfile $file]} { give_up "$file does not exist" }
}
# PARASITICS=estimate is for trial databases before routing. A SPEF must be newer than the
# database, so that it belongs to this layout.
if {$parasitics ne "estimate"} {
  if {![file isfile $parasitics]} { give_up "$parasitics does not exist" }
  if {[file mtime $parasitics] < [file mtime $database]} { give_up "$parasitics is older than $database" }
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "database $database, parasitics $parasitics, mode $mode"

proc plain {name} { string map {\\ {}} $name }
proc master {inst} { [$inst getMaster] getName }
proc pin_name {iterm} { return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
proc ports {net} { expr {$net eq "NULL" ? {} : [lmap bterm [$net getBTerms] {$bterm getName}]} }

# The net behind a pin, back through the cells whose masters match pass
proc source_net {iterm pass} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && [regexp $pass [master [$driver getInst]]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Input pins and ports ahead of a net, through the cells whose masters match pass, as
# {master pin instance}
proc sinks {net pass} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach port [ports $net] { lappend found [list port $port NULL] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp $pass [master [$iterm getInst]]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend found [list [master [$iterm getInst]] [pin_name $iterm] [$iterm getInst]]
      }
    }
  }
  return $found
}

# control registers by region
# Clock gates are left out: the tree's legalization moves them, and their enables come from the
# listed registers.
set control {}
dict for {region insts} [control_registers] {
  foreach inst $insts {
    if {![string match ICG* [[$inst getMaster] getName]]} { dict lappend control $region $inst }
  }
}
foreach region [dict keys $control_regions] {
  if {![dict exists $control $region]} { give_up "no control register of region $region" }
}
puts "control registers: [join [lmap {region insts} $control {string cat "$region " [llength $insts]}] {, }]"

if {$fabric} {
  # spare cells by group and cluster
  set units {}
  set area 0
  foreach inst [$block getInsts] {
    if {![regexp {^(g_spare(?:_tap)?\[\d+\])\.u_group\.|^(spare_logic_\d+)_} [plain [$inst getName]] -> group cluster]} continue
    set unit $group$cluster
    dict lappend units $unit $inst
    set unit_of($inst) $unit
    set role($inst) logic
    regexp {^(SDF|ICG|TIELO|TIEHI)} [master $inst] -> role($inst)
    if {$role($inst) eq "TIELO"} { set tie_of($unit) $inst }
    incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  if {![llength [lsearch -all [dict keys $units] g_spare*]]} { give_up "no spare group in $database" }

  # The RTL package gives the groups, the clusters are numbered from 1
  set package [read [open rtl/host_lookup_pkg.sv]]
  if {![regexp {SPARE_GROUPS\s*=\s*(\d+)} $package -> core_count] || ![regexp {SPARE_TAP_GROUPS\s*=\s*(\d+)} $package -> tap_count]} {
    give_up "no SPARE_GROUPS or SPARE_TAP_GROUPS in rtl/host_lookup_pkg.sv"
  }
  set clusters [llength [lsearch -all [dict keys $units] spare_logic_*]]
  set expected {}
  for {set i 0} {$i < $core_count} {incr i} { lappend expected "g_spare\[$i\]" }
  for {set i 0} {$i < $tap_count} {incr i} { lappend expected "g_spare_tap\[$i\]" }
  for {set i 1} {$i <= $clusters} {incr i} { lappend expected spare_logic_$i }
  set problems {}
  set complete {}
  foreach unit [lsort -unique -dictionary [concat $expected [dict keys $units]]] {
    set count {}
    foreach inst [expr {[dict exists $units $unit] ? [dict get $units $unit] : {}}] {
      dict incr count [regsub {^(SDFHx1_ASAP7_75t_)\w+$} [master $inst] {\1*}]
    }
    set wanted [expr {[string match g_spare* $unit] ? $group_mix : $logic_mix}]
    set wrong [lmap cell [lsort -unique [concat [dict keys $wanted] [dict keys $count]]] {
      set found [expr {[dict exists $count $cell] ? [dict get $count $cell] : 0}]
      set needed [expr {[dict exists $wanted $cell] ? [dict get $wanted $cell] : 0}]
      expr {$found == $needed ? [continue] : "$found $cell (wants $needed)"}
    }]
    if {$unit ni $expected} {
      lappend problems "$unit is not expected"
    } elseif {![dict size $count]} {
      lappend problems "$unit has no cells"
    } elseif {[llength $wrong]} {
      lappend problems "$unit holds [join $wrong {, }]"
    } else {
      lappend complete $unit
    }
  }
  puts [format "spare groups: %d core and %d TAP of %d and %d, logic clusters: %d; %d groups and %d clusters complete" \
    [llength [lsearch -all [dict keys $units] {g_spare\[*}]] [llength [lsearch -all [dict keys $units] g_spare_tap*]] \
    $core_count $tap_count $clusters [llength [lsearch -all $complete g_spare*]] [llength [lsearch -all $complete spare_logic*]]]
  puts [format "spare cells: %d, %.1f um2" [array size role] [expr {$area / $micron / $micron}]]
  verdict "every spare group and cluster complete" $problems

  # OpenDB reads and writes DEF's FIXED as FIRM
  set root_cells [lmap inst [$block getInsts] {expr {[string match u_spare_clock.* [$inst getName]] ? $inst : [continue]}}]
  verdict "every spare cell FIXED" [lmap inst [concat [array names role] $root_cells] {
    if {[$inst isFixed]} continue
    format "%s is %s" [plain [$inst getName]] [$inst getPlacementStatus]
  }]

  # Ties, and the outputs of the ties and gates. A tie-low drives only its own unit's inputs.
  proc on_own_tie {iterm unit} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [info exists ::tie_of($unit)] && [$net getFirstOutput] ne "NULL" &&
      [[$net getFirstOutput] getInst] eq $::tie_of($unit)}
  }
  proc on_scan_enable {iterm} { expr {"scan_en" in [ports [source_net $iterm {^(BUF|HB)}]]} }
  set tied {}
  set loaded {}
  foreach inst [array names role] {
    set unit $unit_of($inst)
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($role($inst) eq "logic" || "$role($inst)/[[$iterm getMTerm] getName]" eq "SDF/D") &&
          ![on_own_tie $iterm $unit]} {
        lappend tied "[pin_name $iterm] is not on the tie-low of $unit"
      }
      if {![$iterm isOutputSignal] || $net eq "NULL" || $role($inst) in {SDF ICG}} continue
      foreach sink [sinks $net {^$}] {
        lassign $sink kind load other
        if {$role($inst) ne "TIELO" || ![info exists unit_of($other)] || $unit_of($other) ne $unit} { lappend loaded "[pin_name $iterm] drives $load" }
      }
    }
  }

  # Gates, flops and chains. The TAP's clock after its mux is the root of the TAP registers' tree.
  set tap_roots [lsort -unique [lmap inst [dict get $control tap] {source_net [$inst findITerm CLK] {^(BUF|HB)}}]]
  set enables {}
  set clocks {}
  set chains {}

  # The core groups' root gate: on the core_clk tree, scan_en on ENA, its own tie-low on SE, a
  # tie-high beside it, and nothing but the core groups' gates behind it
  set root_gate [lmap inst $root_cells {expr {[string match ICG* [master $inst]] ? $inst : [continue]}}]
  set root_low [lmap inst $root_cells {expr {[string match TIELO* [master $inst]] ? $inst : [continue]}}]
  set root_high [lmap inst $root_cells {expr {[string match TIEHI* [master $inst]] ? $inst : [continue]}}]
  set root_clock NULL
  if {[llength $root_cells] != 3 || [llength $root_gate] != 1 || [llength $root_low] != 1 || [llength $root_high] != 1} {
    lappend clocks "the root gate u_spare_clock has [llength $root_cells] cells, not a gate, a tie-low and a tie-high"
  } else {
    if {"core_clk" ni [ports [source_net [$root_gate findITerm CLK] {^(BUF|HB)}]]} {
      lappend clocks "the root gate u_spare_clock is not on the core_clk tree"
    }
    if {![on_scan_enable [$root_gate findITerm ENA]]} { lappend enables "root gate ENA is not on scan_en" }
    set se_net [[$root_gate findITerm SE] getNet]
    if {$se_net eq "NULL" || [$se_net getFirstOutput] eq "NULL" || [[$se_net getFirstOutput] getInst] ne $root_low} {
      lappend tied "root gate SE is not on its own tie-low"
    }
    foreach sink [sinks [[$root_low findITerm L] getNet] {^$}] {
      lassign $sink kind load
      if {$load ne "[pin_name [$root_gate findITerm SE]]"} { lappend loaded "[pin_name [$root_low findITerm L]] drives $load" }
    }
    if {[[$root_high findITerm H] getNet] ne "NULL" && [sinks [[$root_high findITerm H] getNet] {^$}] ne {}} {
      lappend loaded "[pin_name [$root_high findITerm H]] drives a load"
    }
    set root_clock [[$root_gate findITerm GCLK] getNet]
    foreach sink [sinks $root_clock {^(BUF|HB)}] {
      lassign $sink kind load other
      if {![string match ICG* $kind] || ![string match {g_spare\[*} [plain [$other getName]]]} {
        lappend loaded "root gate clock drives $load"
      }
    }
  }
  dict for {unit insts} $units {
    set gate [lmap inst $insts {expr {$role($inst) eq "ICG" ? $inst : [continue]}}]
    set flops [lmap inst $insts {expr {$role($inst) eq "SDF" ? $inst : [continue]}}]
    set own [lmap flop $flops {plain [$flop getName]}]
    foreach flop $flops name $own {
      if {![on_scan_enable [$flop findITerm SE]]} { lappend enables "$name/SE is not on scan_en" }
    }
    if {[llength $gate] != 1} continue

    # scan_en on ENA and the tie-low on SE (see the specification, Spare cells)
    if {![on_scan_enable [$gate findITerm ENA]]} {
      lappend enables "$unit clock gate ENA is not on scan_en"
    }
    if {![on_own_tie [$gate findITerm SE] $unit]} {
      lappend tied "$unit clock gate SE is not on the tie-low"
    }

    set root [source_net [$gate findITerm CLK] {^(BUF|HB)}]
    if {[string match g_spare_tap* $unit] && ($root ni $tap_roots || "core_clk" in [ports $root])} {
      lappend clocks "$unit gate is not on the TAP clock after its mux"
    } elseif {[string match {g_spare\[*} $unit] && $root ne $root_clock} {
      lappend clocks "$unit gate is not below the root gate u_spare_clock"
    }
    # The gated clock also clocks a lockup latch where a chain leaves the group
    set leaves {}
    foreach sink [sinks [[$gate findITerm GCLK] getNet] {^(BUF|HB)}] {
      lassign $sink kind leaf
      lappend leaves $leaf
      if {![string match DLL* $kind] && [lindex [split $leaf /] 0] ni $own} { lappend loaded "$unit gated clock drives $leaf" }
    }
    foreach name $own {
      if {"$name/CLK" ni $leaves} { lappend clocks "$name/CLK is not clocked by its own gate" }
    }

    # A chain enters and leaves the group through a lockup latch, or at a scan port
    foreach flop $flops name $own {
      set net [source_net [$flop findITerm SI] {^(BUF|HB|INV)}]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL"} {
        if {![llength [lsearch -all [ports $net] {scan_in\[*}]]} { lappend chains "$name/SI is on no chain" }
      } elseif {![regexp {^(SDF|DLL)} [master [$driver getInst]]]} {
        lappend chains "$name/SI comes from [pin_name $driver], not from a chain"
      } elseif {[string match SDF* [master [$driver getInst]]] && [plain [[$driver getInst] getName]] ni $own} {
        lappend chains "$name: the chain enters from [pin_name $driver] without a lockup latch"
      }
      set next 0
      foreach sink [sinks [[$flop findITerm QN] getNet] {^(BUF|HB|INV)}] {
        lassign $sink kind load
        if {[string match {scan_out\[*} $load] || ([string match DLL* $kind] && [string match */D $load])} {
          incr next
        } elseif {[string match SDF* $kind] && [string match */SI $load]} {
          incr next
          if {[lindex [split $load /] 0] ni $own} { lappend chains "$name: the chain leaves to $load without a lockup latch" }
        } else {
          lappend loaded "$name/QN drives $load"
        }
      }
      if {$next != 1} { lappend chains "$name/QN reaches $next scan inputs" }
    }
  }
  verdict "every flop D, other clock gate enable and spare gate input on its own tie-low" $tied
  verdict "every spare flop SE and every spare gate ENA on scan_en" $enables
  verdict "no spare output loaded, beyond the chain and the gate's own flops" $loaded
  verdict "every spare flop clocked by its own gate, every gate on its own clock" $clocks
  verdict "every spare flop on a chain, through a lockup latch into and out of its group" $chains

  # Reach from a cell's centre to the nearest point of a box, along the axes. The general reach
  # takes the box of a whole group, the dense reach the box of its spare gates alone.
  proc box {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    list [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] \
      [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]
  }
  proc worst_reach {insts boxes limit} {
    set worst {0 -}
    set beyond {}
    foreach inst $insts {
      set b [$inst getBBox]
      set x [expr {([$b xMin] + [$b xMax]) / 2}]
      set y [expr {([$b yMin] + [$b yMax]) / 2}]
      set reach 1e12
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set reach [expr {min($reach, max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1))}]
      }
      set reach [expr {$reach / $::micron}]
      if {$reach > $limit} { lappend beyond [list $reach [format "%s at %.2f um" [plain [$inst getName]] $reach]] }
      if {$reach > [lindex $worst 0]} { set worst [list $reach [plain [$inst getName]]] }
    }
    puts [format "  worst %.2f um at %s, limit %.0f um" {*}$worst $limit]
    return [lmap entry [lsort -real -decreasing -index 0 $beyond] {lindex $entry 1}]
  }
  set group_boxes {}
  set gate_boxes {}
  foreach unit $complete {
    set insts [dict get $units $unit]
    if {[string match g_spare* $unit]} { lappend group_boxes [box $insts] }
    lappend gate_boxes [box [lmap inst $insts {expr {$role($inst) eq "logic" ? $inst : [continue]}}]]
  }
  if {![llength $group_boxes]} { give_up "no complete spare group to measure the reach from" }

  set cells [lmap inst [$block getInsts] {
    if {[info exists role($inst)] || ![$inst isPlaced] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} ||
        [regexp {^(FILLER|TAPCELL|DECAP)} [master $inst]]} continue
    set inst
  }]
  puts "general reach of [llength $cells] standard cells to [llength $group_boxes] complete groups"
  verdict "every standard cell within $general_limit um of a complete group" [worst_reach $cells $group_boxes $general_limit]
  set problems {}
  dict for {region registers} $control {
    puts "dense reach of the $region registers to the gates of [llength $gate_boxes] complete groups and clusters"
    lappend problems {*}[lmap problem [worst_reach $registers $gate_boxes $dense_limit] {string cat "$region " $problem}]
  }
  verdict "every control register within $dense_limit um of the gates of a complete group or cluster" $problems
}

# control registers' setup slack at SS
set ::env(CORNERS) slow
source flow/kit.tcl
set ::clock_tree_built [expr {[$block findInst clkbuf_0_core_clk] ne "NULL"}]
read_sdc constraints/$mode.sdc
if {$parasitics eq "estimate"} { estimate_parasitics -placement } else { read_spef $parasitics }
set late {}
dict for {region registers} $control {
  set worst 1e30
  foreach inst $registers {
    set data [expr {[string match ICG* [master $inst]] ? "ENA" : "D"}]
    set slack [get_property [sta::find_pin [$inst getName]/$data] slack_max]
    set worst [expr {min($worst, $slack)}]
    if {$slack < $stage} { lappend late [list $slack [format "%s %s/%s %.1f ps" $region [plain [$inst getName]] $data $slack]] }
  }
  puts [format "%s, SS, %s: worst control setup slack %.1f ps" $mode $region $worst]
}
verdict "$mode: every control data pin with at least one spare stage ($stage ps) of setup slack at SS" \
  [lmap entry [lsort -real -index 0 $late] {lindex $entry 1}]

if {$failures} {
  give_up "$failures checks failed in the $mode session"
}
puts "SPARE-CELLS PASS: every check of the $mode session"
