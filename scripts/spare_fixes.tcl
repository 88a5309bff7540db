# The specification's worked spare fixes applied in memory to a clock-tree or final database, then timed

set database $::env(DATABASE)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
if {$parasitics eq "estimate"} { set parasitics "" }

# A session can time one mode only, because the port delays of a second SDC can't replace the
# first's. Without MODE the script runs itself once for each mode.
if {![info exists ::env(MODE)]} {
  set failed {}
  foreach mode {func shift} {
    set ::env(MODE) $mode
    set session [open "|[list openroad -no_init -no_splash -exit -threads 1 [info script]] 2>@1"]
    set count 0
    set finished 0
    while {[gets $session line] >= 0} {
      puts $line
      if {[string match "SPARE-FIXES * session: *" $line]} {
        set finished 1
      } elseif {[string match "SPARE-FIXES FAIL: *" $line]} {
        incr count
      }
    }
    if {[catch {close $session}] && !$count} { incr count }
    if {!$finished} {
      puts "SPARE-FIXES FAIL: the $mode session ended before its last check"
      incr count
    }
    if {$count} { lappend failed "$count in $mode" }
  }
  if {[llength $failed]} {
    puts "SPARE-FIXES FAIL: failed checks [join $failed {, }], database $database"
    exit 1
  }
  puts "SPARE-FIXES PASS: every check in func and shift, database $database"
  exit 0
}

set mode $::env(MODE)
set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "SPARE-FIXES PASS: $::mode: $what"
  } else {
    incr ::failures
    puts "SPARE-FIXES FAIL: $::mode: $what"
  }
}
proc give_up {reason} {
  puts "SPARE-FIXES FAIL: $::mode: $reason"
  puts "SPARE-FIXES FAIL: $::mode session: stopped"
  exit 1
}

foreach file [list $database constraints/$mode.sdc] {
  if {![file isfile $file]} { give_up "$file does not exist" }
}
if {$parasitics ne ""} {
  if {![file isfile $parasitics]} { give_up "$parasitics does not exist" }
  if {[file mtime $parasitics] < [file mtime $database]} { give_up "$parasitics is older than $database" }
}

read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
if {[$block findInst clkbuf_0_core_clk] eq "NULL"} { give_up "$database has no clock tree" }

proc plain {name} { string map {\\ {}} $name }
proc master {inst} { [$inst getMaster] getName }
proc pin_name {iterm} { return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
proc loads {net} { lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}} }
proc driver_of {net} {
  set iterm [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}
}
proc net_text {net} {
  set driver [driver_of $net]
  set from [expr {$driver eq "NULL" ? "no driver" : "[master $driver] [plain [$driver getName]]"}]
  return "[plain [$net getName]] ($from, [llength [loads $net]] loads)"
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Distance along the axes from a point to a box, in um
proc reach {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {(max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)) / $::micron}
}
proc box {insts} {
  set boxes [lmap inst $insts {$inst getBBox}]
  list [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] \
    [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]
}

# cells and registers by their RTL names
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set cell_named($name) $inst
  if {[[$inst getMaster] isSequential]} { set register_named([regsub {\$.*$} $name {}]) $inst }
}
proc cell {name} {
  if {![info exists ::cell_named($name)]} { error "no cell $name" }
  return $::cell_named($name)
}
proc register {name} {
  if {![info exists ::register_named($name)]} { error "no register $name" }
  return $::register_named($name)
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[plain [$inst getName]]/$pin is not connected" }
  return $net
}

# core spare groups and logic clusters
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^(g_spare\[\d+\])\.u_group\.|^(spare_logic_\d+)_} [plain [$inst getName]] -> group cluster]} {
    dict lappend units $group$cluster $inst
  }
}
if {![llength [lsearch -all [dict keys $units] g_spare*]]} { give_up "no core spare group in $database" }
proc free_cells {unit prefix} {
  lmap inst [dict get $::units $unit] {
    expr {[string match ${prefix}_* [master $inst]] && ![info exists ::used($inst)] ? $inst : [continue]}
  }
}
# The free unit nearest to a point that has the cells asked for, as {unit distance}
proc nearest_unit {candidates point needs} {
  set best {}
  foreach unit $candidates {
    set enough 1
    dict for {prefix count} $needs {
      if {[llength [free_cells $unit $prefix]] < $count} { set enough 0 }
    }
    if {!$enough} continue
    set distance [reach $point [box [dict get $::units $unit]]]
    if {$best eq {} || $distance < [lindex $best 1]} { set best [list $unit $distance] }
  }
  if {$best eq {}} { error "no free spare unit with [join [dict keys $needs] {, }]" }
  return $best
}
proc take {unit prefix {point {}}} {
  set cells [free_cells $unit $prefix]
  if {$point ne {}} {
    set cells [lmap entry [lsort -real -index 0 [lmap inst $cells {list [reach $point [box $inst]] $inst}]] {lindex $entry 1}]
  }
  if {![llength $cells]} { error "$unit has no free $prefix" }
  set ::used([lindex $cells 0]) 1
  return [lindex $cells 0]
}
proc tie_net {unit kind} {
  set tie [lindex [lmap inst [dict get $::units $unit] {expr {[string match TIE${kind}* [master $inst]] ? $inst : [continue]}}] 0]
  if {$tie eq ""} { error "$unit has no TIE$kind cell" }
  set iterm [$tie findITerm [expr {$kind eq "HI" ? "H" : "L"}]]
  if {[$iterm getNet] eq "NULL"} {
    $tie setDoNotTouch 0
    $iterm connect [new_net [string map {[ _ ] {}} $unit]_high]
  }
  return [$iterm getNet]
}

# Regions of the clusters, each within the dense reach of a control register of its region
set dense_limit 5.0
set general_limit 15.0
source flow/control_regions.tcl
set region_clusters {}
dict for {region insts} [control_registers] {
  set points [lmap inst $insts {center $inst}]
  foreach unit [dict keys $units] {
    if {![string match spare_logic_* $unit]} continue
    set unit_box [box [dict get $units $unit]]
    foreach point $points {
      if {[reach $point $unit_box] <= $dense_limit} {
        dict lappend region_clusters $region $unit
        break
      }
    }
  }
}
proc region_cluster {region registers needs} {
  if {![dict exists $::region_clusters $region]} { error "no cluster within $::dense_limit um of a $region register" }
  set points [lmap inst $registers {center $inst}]
  set middle [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  set unit [lindex [nearest_unit [dict get $::region_clusters $region] $middle $needs] 0]
  set unit_box [box [dict get $::units $unit]]
  set distance [tcl::mathfunc::min {*}[lmap point $points {reach $point $unit_box}]]
  if {$distance > $::dense_limit} {
    deviate [format "the nearest free %s cluster %s is %.2f um from its registers, over %.0f um" $region $unit $distance $::dense_limit]
  }
  note [format "%s cluster %s, %.2f um from its registers" $region $unit $distance]
  return $unit
}

# Liberty functions, read into Tcl expressions over an array v of pin values
proc take_token {} {
  set token [lindex $::tokens 0]
  set ::tokens [lrange $::tokens 1 end]
  return $token
}
proc parse_or {} {
  set terms [list [parse_and]]
  while {[lindex $::tokens 0] in {+ |}} {
    take_token
    lappend terms [parse_and]
  }
  return "([join $terms { | }])"
}
proc parse_and {} {
  set factors [list [parse_xor]]
  while {[lindex $::tokens 0] in {* &} || [regexp {^[A-Za-z_(!01]} [lindex $::tokens 0]]} {
    if {[lindex $::tokens 0] in {* &}} { take_token }
    lappend factors [parse_xor]
  }
  return "([join $factors { & }])"
}
proc parse_xor {} {
  set operands [list [parse_unary]]
  while {[lindex $::tokens 0] eq "^"} {
    take_token
    lappend operands [parse_unary]
  }
  return "([join $operands { ^ }])"
}
proc parse_unary {} {
  set token [take_token]
  if {$token eq "!"} {
    set value "(1 - [parse_unary])"
  } elseif {$token eq "("} {
    set value [parse_or]
    if {[take_token] ne ")"} { error "unbalanced Liberty function" }
  } elseif {$token in {0 1}} {
    set value $token
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    set value "\$v($token)"
  } else {
    error "unexpected '$token' in a Liberty function"
  }
  while {[lindex $::tokens 0] eq "'"} {
    take_token
    set value "(1 - $value)"
  }
  return $value
}
proc cell_function {inst pin} {
  set key [master $inst]/$pin
  if {![info exists ::functions($key)]} {
    set port [lindex [get_lib_pins -quiet */$key] 0]
    if {$port eq "" || [$port function] eq ""} { error "[master $inst] has no function at $pin" }
    set ::tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&|+^()]} [$port function]]
    set ::functions($key) [parse_or]
    if {[llength $::tokens]} { error "cannot read the function of $key" }
  }
  return $::functions($key)
}
proc apply_function {function inputs} {
  array set v $inputs
  expr $function
}

# Value of a net for the values of the leaf nets in ::leaf_value, through combinational cells
proc logic_value {net} {
  if {[info exists ::leaf_value($net)]} { return $::leaf_value($net) }
  if {[info exists ::logic_memo($net)]} { return $::logic_memo($net) }
  if {[info level] > 60} { error "[plain [$net getName]] lies too deep" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "[plain [$net getName]] is no leaf and has no driver" }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} { error "[plain [$net getName]] comes from [plain [$inst getName]]" }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL"} { error "[pin_name $iterm] is open" }
    lappend inputs [[$iterm getMTerm] getName] [logic_value [$iterm getNet]]
  }
  set ::logic_memo($net) [apply_function [cell_function $inst [[$driver getMTerm] getName]] $inputs]
}
proc expected_value {expression names} {
  dict with names {}
  expr "($expression) ? 1 : 0"
}
# equal, complement, other or outside, comparing a net with an expression over named leaf nets
# in every state of the leaves
proc compare_function {net leaves expression} {
  set count [expr {[llength $leaves] / 2}]
  set equal 1
  set complement 1
  for {set state 0} {$state < (1 << $count)} {incr state} {
    array unset ::leaf_value
    array unset ::logic_memo
    set names {}
    set bit 0
    foreach {leaf name} $leaves {
      set ::leaf_value($leaf) [expr {($state >> $bit) & 1}]
      dict set names $name $::leaf_value($leaf)
      incr bit
    }
    if {[catch {logic_value $net} value]} { return [list outside $value] }
    set wanted [expected_value $expression $names]
    if {$value != $wanted} { set equal 0 }
    if {$value == $wanted} { set complement 0 }
    if {!$equal && !$complement} { return [list other $names] }
  }
  return [expr {$equal ? "equal" : "complement"}]
}
# Nets up to depth cells after the leaves that give the expression or its complement
proc nets_by_function {leaves expression depth} {
  set seen {}
  set front [lmap {leaf name} $leaves {set leaf}]
  set found {equal {} complement {}}
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
          set out [$output getNet]
          if {![$output isOutputSignal] || $out eq "NULL" || [dict exists $seen $out]} continue
          dict set seen $out 1
          lappend next $out
          set kind [lindex [compare_function $out $leaves $expression] 0]
          if {$kind in {equal complement}} { dict lappend found $kind $out }
        }
      }
    }
    set front $next
  }
  return $found
}

# Copies of a net behind buffers
proc copies {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [loads [lindex $found $i]] {
      set inst [$iterm getInst]
      if {![string match BUF* [master $inst]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && $out ni $found} { lappend found $out }
    }
  }
  return $found
}
# A source with copies (the reset tree) is taken from the copy within the general reach of the
# cell that arrives first. The nearest copy is often a late leaf, and on the reset tree that alone
# broke the setup of fix (a) at SS.
proc source_copy {net inst} {
  set candidates [copies $net]
  if {[llength $candidates] == 1} { return $net }
  set point [center $inst]
  set near {}
  foreach copy $candidates {
    set distance [tcl::mathfunc::min {*}[lmap iterm [$copy getITerms] {reach $point [box [list [$iterm getInst]]]}]]
    lappend near [list $distance $copy]
  }
  set near [lsort -real -index 0 $near]
  set within [lmap entry $near {expr {[lindex $entry 0] <= $::general_limit ? [lindex $entry 1] : [continue]}}]
  if {![llength $within]} { return [lindex $near 0 1] }
  set best {}
  foreach copy $within {
    set driver [$copy getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set time [get_property $pin arrival_max_rise]
    if {[string match -nocase *inf* $time]} continue
    if {$best eq {} || $time < [lindex $best 0]} { set best [list $time $copy] }
  }
  expr {$best eq {} ? [lindex $within 0] : [lindex $best 1]}
}
# The net of a port past its buffers, where the logic takes it
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  while {[llength [loads $net]] == 1 && [string match BUF* [master [[lindex [loads $net] 0] getInst]]]} {
    set net [[[[lindex [loads $net] 0] getInst] findITerm Y] getNet]
  }
  return $net
}
# Registers whose D a cell reaches through up to depth more combinational cells
proc registers_behind {inst depth} {
  set found {}
  set front [list $inst]
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [loads [$output getNet]] {
          set other [$load getInst]
          if {[[$other getMaster] isSequential]} {
            if {[[$load getMTerm] getName] eq "D"} { lappend found $other }
          } else {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return $found
}
proc is_scan_link {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  expr {([string match SDF* [master $inst]] && $pin eq "SI") || ([string match DLL* [master $inst]] && $pin eq "D")}
}

# netlist edits
set touched {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "cannot make net $name" }
  lappend ::touched $net
  return $net
}
proc connect {inst pin net {record 1}} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[master $inst] has no pin $pin" }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::touched $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend ::touched $net
  set name "[$inst getName]/$pin"
  if {!$record} return
  if {[string match ICG* [master $inst]] || [[$inst getMaster] isSequential]} {
    if {$pin ne "CLK"} { dict lappend ::fix_ends $::fix $name }
  } else {
    dict lappend ::fix_throughs $::fix $name
  }
}
proc gate {prefix unit pins name} {
  set inst [take $unit $prefix]
  set out [new_net spare_fix_${::fix}_$name]
  foreach {pin net} $pins { connect $inst $pin [source_copy $net $inst] }
  connect $inst Y $out
  return $out
}
proc move_loads {iterms net} {
  foreach iterm $iterms { connect [$iterm getInst] [[$iterm getMTerm] getName] $net }
}
proc deviate {text} { dict lappend ::deviations $::fix $text }
proc note {text} { dict lappend ::notes $::fix $text }

# The synchronized core reset, at QN of the second stage of u_core_reset
proc reset_net {} {
  return [pin_net [register u_core_reset.u_sync.q] QN]
}

# The root gate u_spare_clock is opened once, by moving the spare tree's driver onto its clock net
set root_open 0
proc open_root_gate {} {
  if {$::root_open} return
  set root [cell u_spare_clock.u_gate.u_icg]
  set driver [cell spare_clock_driver]
  set clock [[$root findITerm CLK] getNet]
  if {$clock eq "NULL"} { error "the root gate u_spare_clock has no clock net" }
  if {[[$driver findITerm A] getNet] ne [[$root findITerm GCLK] getNet]} {
    error "spare_clock_driver/A is not on the root gate's output"
  }
  connect $driver A $clock 0
  set ::root_open 1
  note "root gate opened, spare_clock_driver on [plain [$clock getName]]"
}

# (a) res_data[29] from a spare flop that loads with the result registers
proc fix_a {} {
  set port [$::block findBTerm {res_data[29]}]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no port res_data\[29\]" }
  set buffer [driver_of [$port getNet]]
  if {$buffer eq "NULL" || ![string match BUF* [master $buffer]]} { error "res_data\[29\] is not driven by a buffer" }
  set tie [driver_of [[$buffer findITerm A] getNet]]
  if {$tie eq "NULL" || ![string match TIELO* [master $tie]]} {
    error "the buffer of res_data\[29\] takes [net_text [[$buffer findITerm A] getNet]], not a tie-low cell"
  }
  set ack [register u_merge.s3_ack]
  foreach k {0 1 2 3} { set info($k) [register "u_merge.s3_ack_info\[$k\]"] }
  set enable [pin_net [cell u_merge.u_result_gate.u_icg] ENA]
  set reset [reset_net]
  set ::fix_flops(a) [list $ack $info(0) $info(1) $info(2) $info(3)]

  set cluster [region_cluster result $::fix_flops(a) {XOR2x1 1 NAND2x1 1 NOR2x1 1 AOI22x1 1 AO22x1 1}]
  set core_groups [lsearch -all -inline [dict keys $::units] g_spare*]
  lassign [nearest_unit $core_groups [center $buffer] {SDFHx1 1 ICGx1 1}] group
  set flop [take $group SDFHx1 [center $buffer]]
  set gate [take $group ICGx1]
  set distance [reach [center $buffer] [box [list $flop]]]
  if {$distance > $::general_limit} {
    deviate [format "the nearest free group flop is %.2f um from the buffer, over %.0f um" $distance $::general_limit]
  }
  note [format "group %s, flop %.2f um from the buffer of res_data\[29\] and %.2f um from the cluster" $group $distance \
    [reach [center $flop] [box [dict get $::units $cluster]]]]
  lappend ::fix_flops(a) $flop
  lappend ::fix_spare_flops(a) $flop

  open_root_gate
  set high [tie_net $cluster HI]
  set x [gate XOR2x1 $cluster [list A [pin_net $info(1) QN] B [pin_net $info(0) QN]] x]
  set p [gate NAND2x1 $cluster [list A [pin_net $info(3) QN] B [pin_net $info(2) QN]] p]
  set u [gate NOR2x1 $cluster [list A [pin_net $ack QN] B $reset] u]
  set k [gate AOI22x1 $cluster [list A1 $u A2 $x] k]
  set d [gate AO22x1 $cluster [list A1 $p A2 $high B1 $k B2 $high] d]
  connect $flop D $d
  set scan_enable [pin_net $gate ENA]
  connect $gate ENA $enable
  connect $gate SE $scan_enable
  connect $buffer A [pin_net $flop QN]

  # QN gives the bit, so D is its complement
  set leaves [list [pin_net $ack QN] ack_n [pin_net $info(0) QN] i0_n [pin_net $info(1) QN] i1_n \
    [pin_net $info(2) QN] i2_n [pin_net $info(3) QN] i3_n $reset rst]
  set ::fix_logic(a) [list "D of the res_data\[29\] flop" $d $leaves {!(!$rst && !$ack_n && $i3_n && $i2_n && $i1_n != $i0_n)}]
}

# (b) the displacement limit at 15 moves
proc fix_b {} {
  foreach k {0 1 2 3 4} { set moves($k) [register "u_engine.moves\[$k\]"] }
  set leaves {}
  foreach k {0 1 2 3 4} { lappend leaves [pin_net $moves($k) QN] n$k }
  set count {(!$n4 << 4 | !$n3 << 3 | !$n2 << 2 | !$n1 << 1 | !$n0)}
  set ::fix_flops(b) [lmap k {0 1 2 3 4} {set moves($k)}]

  set terms [nets_by_function $leaves "$count != 16" 3]
  set old [dict get $terms equal]
  set old_complement [lmap net [dict get $terms complement] {expr {[llength [loads $net]] ? $net : [continue]}}]
  if {![llength $old]} { error "no net gives moves != 16 within three cells of the moves flops" }
  set found [join [lmap net $old {net_text $net}] {, }]
  if {[llength $old] != 1 || ![string match NAND2* [master [driver_of [lindex $old 0]]]]} {
    deviate "the specification has one NAND2 net for the term, but moves != 16 is $found"
  }
  set high_leaves [lrange $leaves 8 9]
  set moves_high [dict get [nets_by_function $high_leaves {!$n4} 2] equal]
  set moves_high [lmap net $moves_high {expr {[string match INV* [master [driver_of $net]]] ? $net : [continue]}}]
  if {![llength $moves_high]} { error "no inverter on the QN of u_engine.moves\[4\]" }

  set needs {NOR2x1 2 NAND2x1 1 AO22x1 1}
  if {[llength $old_complement]} { dict set needs AOI22x1 1 }
  set cluster [region_cluster engine $::fix_flops(b) $needs]
  set term_loads [concat {*}[lmap net $old {loads $net}]]
  set complement_loads [concat {*}[lmap net $old_complement {loads $net}]]

  set high [tie_net $cluster HI]
  set upper [gate NOR2x1 $cluster [list A [pin_net $moves(3) QN] B [pin_net $moves(2) QN]] upper]
  set lower [gate NOR2x1 $cluster [list A [pin_net $moves(1) QN] B [pin_net $moves(0) QN]] lower]
  set z [gate NAND2x1 $cluster [list A $upper B $lower] z]
  set term [gate AO22x1 $cluster [list A1 [lindex $moves_high 0] A2 $high B1 $z B2 $high] term]
  move_loads $term_loads $term
  set ::fix_logic(b) [list "the new term" $term $leaves "$count != 15"]
  if {[llength $old_complement]} {
    set complement [gate AOI22x1 $cluster [list A1 [lindex $moves_high 0] A2 $high B1 $z B2 $high] complement]
    move_loads $complement_loads $complement
    lappend ::fix_logic(b) "the new term's complement" $complement $leaves "$count == 15"
    note "the complement's [llength $complement_loads] loads moved to the cluster's AOI22x1"
  }
}

# (c) opcodes 6 to 15 dropped at S0 like a second beat without a first
proc fix_c {} {
  set expect [register u_frontend.expect_second]
  set heads [list [register u_frontend.back_second] [register u_frontend.head_second]]
  foreach bit {60 61 62 63} { set request($bit) [port_net "req_data\[$bit\]"] }
  set leaves [list [pin_net $expect QN] e_n]
  foreach bit {60 61 62 63} { lappend leaves [[$::block findBTerm "req_data\[$bit\]"] getNet] r$bit }
  set opcode {($r63 << 3 | $r62 << 2 | $r61 << 1 | $r60)}
  set ::fix_flops(c) [concat [list $expect] $heads]

  set found [nets_by_function $leaves "!(!\$e_n || $opcode == 5)" 3]
  set old [dict get $found equal]
  set old_complement [lmap net [dict get $found complement] {expr {[llength [loads $net]] ? $net : [continue]}}]
  if {[llength $old] != 1} {
    error "[llength $old] nets give the complement of incoming_second: [join [lmap net $old {net_text $net}] {, }]"
  }
  set old [lindex $old 0]
  set reached [lsort -unique [concat {*}[lmap iterm [loads $old] {registers_behind [$iterm getInst] 3}]]]
  set reached [lmap inst $reached {expr {$inst in $heads ? [plain [$inst getName]] : [continue]}}]
  set text "[net_text $old] reaching the D logic of [expr {[llength $reached] ? [join $reached { and }] : "neither flag"}]"
  if {[llength $old_complement]} {
    error "$text, and incoming_second itself is [join [lmap net $old_complement {net_text $net}] {, }], whose loads would keep the old decode"
  }
  if {[llength [loads $old]] != 2 || [llength $reached] != 2} {
    deviate "the specification has one net with two loads in the D logic of back_second and head_second, but found $text"
  }

  set cluster [region_cluster decode $::fix_flops(c) {AOI22x1 1 AO22x1 1}]
  set old_loads [loads $old]
  set high [tie_net $cluster HI]
  set below [gate AOI22x1 $cluster [list A1 $request(62) A2 $request(61) B1 $request(63) B2 $high] below_6]
  set second_n [gate AO22x1 $cluster [list A1 $old A2 $below] second_n]
  move_loads $old_loads $second_n
  set ::fix_logic(c) [list "the complement of the new incoming_second" $second_n $leaves "!(!\$e_n || $opcode == 5 || $opcode >= 6)"]
}

# (d) carry_hit cleared by the MBIST flush too, from a spare flop on every edge
proc fix_d {} {
  set carry [register u_engine.carry_hit]
  set select [pin_net [cell u_engine.u_carry_compare_gate.u_icg] ENA]
  set match [pin_net $carry D]
  set flush [register u_mbist.flush_entries]
  set reset [reset_net]
  set ::fix_flops(d) [list $carry $flush]

  set needs {SDFHx1 1 ICGx1 1 INVx1 2 AO22x1 1 NOR2x1 1 NAND2x1 1 XOR2x1 1}
  set core_groups [lsearch -all -inline [dict keys $::units] g_spare*]
  lassign [nearest_unit $core_groups [center $carry] $needs] group distance
  if {$distance > $::general_limit} {
    deviate [format "the nearest free group is %.2f um from u_engine.carry_hit, over %.0f um" $distance $::general_limit]
  }
  note [format "group %s, %.2f um from u_engine.carry_hit" $group $distance]
  set flop [take $group SDFHx1 [center $carry]]
  set gate [take $group ICGx1]
  lappend ::fix_flops(d) $flop
  lappend ::fix_spare_flops(d) $flop
  set old_loads [lmap iterm [loads [pin_net $carry QN]] {expr {[is_scan_link $iterm] ? [continue] : $iterm}}]
  set links [lmap iterm [loads [pin_net $flop QN]] {expr {[is_scan_link $iterm] ? $iterm : [continue]}}]

  open_root_gate
  connect $flop CLK [pin_net $gate CLK]
  set q [pin_net $flop QN]
  set flush_entries [gate XOR2x1 $group [list A [pin_net $flush QN] B [tie_net $group HI]] flush]
  set select_n [gate INVx1 $group [list A $select] select_n]
  set mux [gate AO22x1 $group [list A1 $select A2 $match B1 $select_n B2 $q] mux]
  set y [gate NOR2x1 $group [list A $reset B $flush_entries] y]
  set d [gate NAND2x1 $group [list A $mux B $y] d]
  connect $flop D $d
  set q_n [gate INVx1 $group [list A $q] q_n]
  move_loads $old_loads $q_n
  foreach iterm $links { dict lappend ::fix_ends d "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

  set leaves [list $select sel $match match $q q $reset rst [pin_net $flush QN] f_n]
  set ::fix_logic(d) [list "D of the new carry_hit flop" $d $leaves {!(($rst || !$f_n) ? 0 : ($sel ? $match : $q))} \
    "the net of the old carry_hit loads" $q_n [list $q q] {!$q}]
}

# views, parasitics and mode
set ::env(CORNERS) slow
source flow/kit.tcl
set_wire_rc -clock -layer M4
estimate_parasitics -placement
if {$parasitics ne ""} {
  read_spef $parasitics
  set parasitics_text "SPEF $parasitics, the nets that the fixes make or change from the placement estimate"
} else {
  set parasitics_text "placement estimate, clock wires at the M4 values"
}
puts "database $database, mode $mode, SS, parasitics: $parasitics_text"

# A loaded net that the SPEF leaves out would be timed without its wire, so it takes the estimate
if {$parasitics ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set gaps {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set iterm [$block findITerm $name]
    set bterm [$block findBTerm $name]
    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : ($bterm ne "NULL" ? [$bterm getNet] : "NULL")}]
    if {$net ne "NULL" && [llength [loads $net]] && $net ni $gaps} { lappend gaps $net }
  }
  foreach net $gaps { est::estimate_parasitic_net [sta::find_net [$net getName]] }
  verdict [expr {![llength $gaps]}] "the SPEF annotates every loaded net[expr {[llength $gaps] ? [format {, not %d (%s ...), which take the placement estimate} [llength $gaps] [join [lmap net [lrange $gaps 0 2] {plain [$net getName]}] {, }]] : {}}]"
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The flags of check_timing_cmd: no input delay, no output delay, several clocks, no clock,
# unconstrained endpoints, loops and generated clocks
proc findings {flags} {
  set found {}
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach pin [lrange $finding 1 end] { lappend found $pin }
  }
  return [lsort -unique $found]
}
proc unconstrained {} {
  concat [lmap pin [findings {0 0 0 0 1 0 0}] {string cat "endpoint " [plain $pin]}] \
    [lmap pin [findings {0 0 0 1 0 0 0}] {string cat "unclocked " [plain $pin]}]
}
set before [unconstrained]

# fixes
set deviations {}
set notes {}
set fix_ends {}
set fix_throughs {}
set applied {}
foreach {fix title} {a "res_data[29] from a spare flop" b "moves != 15 in the engine" c "opcodes 6 to 15 dropped at S0" d "carry_hit cleared by the flush"} {
  if {[catch {fix_$fix} message]} {
    verdict 0 "fix ($fix), $title, not applied: $message"
    continue
  }
  lappend applied $fix
  set text [expr {[dict exists $notes $fix] ? " ([join [dict get $notes $fix] {; }])" : ""}]
  if {[dict exists $deviations $fix]} {
    verdict 0 "fix ($fix), $title, not as the specification writes it: [join [dict get $deviations $fix] {; }]$text"
  } else {
    verdict 1 "fix ($fix), $title, applied as written$text"
  }
}

# parasitics of the changed nets
set estimated 0
foreach net [lsort -unique $touched] {
  if {[$net getFirstOutput] eq "NULL" || ![llength [loads $net]]} continue
  set timing_net [sta::find_net [$net getName]]
  if {$timing_net eq "NULL"} { give_up "no timing net for [plain [$net getName]]" }
  est::estimate_parasitic_net $timing_net
  incr estimated
}
# Delays timed while the fixes went in (to rank the copies of a source) would keep the old wires
sta::delays_invalid
puts "nets made or changed by the fixes, estimated again: $estimated"

# logic of each fix against its function
foreach fix $applied {
  foreach {what net leaves expression} $fix_logic($fix) {
    set result [compare_function $net $leaves $expression]
    set states [expr {1 << ([llength $leaves] / 2)}]
    switch [lindex $result 0] {
      equal { verdict 1 "fix ($fix), $what is right in all $states states of its inputs" }
      outside { verdict 0 "fix ($fix), $what depends on more than its inputs: [lindex $result 1]" }
      default { verdict 0 "fix ($fix), $what is wrong, for example at [lindex $result 1]" }
    }
  }
}

# clocks
proc arrival {name} {
  set time [get_property [sta::find_pin $name] arrival_max_rise]
  expr {[string match -nocase *inf* $time] ? "" : $time}
}
set used_flops {}
foreach fix $applied { lappend used_flops {*}$fix_flops($fix) }
set used_flops [lsort -unique $used_flops]
set unclocked [lmap inst $used_flops {expr {[arrival [$inst getName]/CLK] eq "" ? [plain [$inst getName]] : [continue]}}]
verdict [expr {![llength $unclocked]}] "[llength $used_flops] flops of the fixes clocked[expr {[llength $unclocked] ? ", not [join $unclocked {, }]" : ""}]"
foreach fix {a b c d} {
  if {$fix ni $applied} { verdict 0 "fix ($fix) not applied, so its clocks and paths are not checked" }
}
if {$mode eq "shift"} {
  set spare_flops [lmap inst [$block getInsts] {expr {[regexp {^g_spare(_tap)?\[\d+\]\.u_group\.spare_q} [plain [$inst getName]]] ? $inst : [continue]}}]
  set unclocked [lmap inst $spare_flops {expr {[arrival [$inst getName]/CLK] eq "" ? [plain [$inst getName]] : [continue]}}]
  verdict [expr {![llength $unclocked]}] "[expr {[llength $spare_flops] - [llength $unclocked]}] of [llength $spare_flops] spare flops clocked[expr {[llength $unclocked] ? ", not [join [lrange $unclocked 0 2] {, }] ..." : ""}]"
} else {
  set gates [lmap inst [$block getInsts] {expr {[regexp {^g_spare\[\d+\]\.u_group\.u_gate} [plain [$inst getName]]] ? $inst : [continue]}}]
  set unclocked [lmap inst $gates {expr {[arrival [$inst getName]/CLK] eq "" ? [plain [$inst getName]] : [continue]}}]
  verdict [expr {![llength $unclocked]}] "spare tree clocked in operation, [expr {[llength $gates] - [llength $unclocked]}] of [llength $gates] core group gates"
}

# unconstrained endpoints against the database as built
set after [unconstrained]
set added [lmap item $after {expr {$item in $before ? [continue] : $item}}]
verdict [expr {![llength $added]}] "[llength $before] unconstrained endpoints and unclocked register pins before the fixes, [llength $after] after, [llength $added] new[expr {[llength $added] ? ": [join [lrange $added 0 4] {, }]" : ""}]"

# setup and hold of the fixes' own paths at SS
proc worst {delay throughs ends} {
  set best {}
  foreach {option pins} [list -through $throughs -to $ends] {
    set pins [lmap name $pins {expr {[set pin [sta::find_pin $name]] eq "NULL" ? [continue] : $pin}}]
    if {![llength $pins]} continue
    foreach end [find_timing_paths $option $pins -path_delay $delay -group_path_count 1] {
      set slack [get_property $end slack]
      if {[string match -nocase *inf* $slack]} continue
      if {$best eq {} || $slack < [lindex $best 0]} {
        set best [list $slack "[plain [get_full_name [get_property $end startpoint]]] to [plain [get_full_name [get_property $end endpoint]]]" $option $pins]
      }
    }
  }
  return $best
}
foreach fix $applied {
  set throughs [expr {[dict exists $fix_throughs $fix] ? [dict get $fix_throughs $fix] : {}}]
  set ends [expr {[dict exists $fix_ends $fix] ? [dict get $fix_ends $fix] : {}}]
  foreach delay {max min} check {setup hold} {
    set path [worst $delay $throughs $ends]
    if {$path eq {}} {
      verdict 0 "fix ($fix): no timed $check path through its new connections"
      continue
    }
    lassign $path slack route option pins
    verdict [expr {$slack >= 0}] [format "fix (%s): %s slack %+.1f ps at SS, %s" $fix $check $slack $route]
    if {$slack < 0} { report_checks $option $pins -path_delay $delay -fields {fanout cap slew} -digits 1 }
  }
}

# A new port register must sit within the port-skew limit of the register mean
set skew_limit 40.0
if {"a" in $applied} {
  set flop [lindex $fix_spare_flops(a) 0]
  set mean [mean_clock_arrival core_clk]
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$flop getName]/CLK] vertices] 0] rise 1]
  if {![dict exists $times core_clk]} {
    verdict 0 "fix (a): no core_clk arrival at the res_data\[29\] flop for its port skew"
  } else {
    set time [sta::time_sta_ui [lindex [dict get $times core_clk] 1]]
    verdict [expr {abs($time - $mean) <= $skew_limit}] [format "fix (a): res_data\[29\] flop at %.1f ps against the register mean %.1f ps, %+.1f ps, limit %.0f ps" \
      $time $mean [expr {$time - $mean}] $skew_limit]
  }
}

# Insertion delay is the tree's own, so the derates come off here, after the slack checks
set insertion_limit 350.0
unset_timing_derate
set late {}
set latest {0 -}
foreach inst $used_flops {
  set time [arrival [$inst getName]/CLK]
  if {$time eq ""} continue
  if {$time > [lindex $latest 0]} { set latest [list $time [plain [$inst getName]]] }
  if {$time > $insertion_limit} { lappend late [format "%s %.1f ps" [plain [$inst getName]] $time] }
}
if {[lindex $latest 1] eq "-"} {
  verdict 0 "no clock arrives at a flop of the fixes, so their insertion delay is not measured"
} else {
  verdict [expr {![llength $late]}] [format "clock insertion delay at the flops of the fixes at most %.0f ps at SS, latest %.1f ps at %s%s" \
    $insertion_limit {*}$latest [expr {[llength $late] ? ", over it: [join $late {, }]" : ""}]]
}

if {$failures} {
  puts "SPARE-FIXES FAIL: $mode session: $failures checks failed"
  exit 1
}
puts "SPARE-FIXES PASS: $mode session: every check"
