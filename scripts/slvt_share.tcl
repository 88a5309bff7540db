# Share of SLVT cells among the standard cells of a placed or routed database

set database $::env(DATABASE)
set limit 25.0

if {![file exists $database]} {
  puts "SLVT-SHARE FAIL: $database does not exist"
  exit 1
}
read_db $database

# Fill, tap and decap cells carry no logic, so they count in neither the total nor the SLVT share.
set physical_only {FILLER* TAPCELL* DECAP*}

set counted 0
set excluded {}
set macros 0
set cells {}
set area {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set physical [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}}]
  foreach pattern $physical_only {
    if {[string match $pattern $name]} {
      set physical 1
    }
  }
  if {$physical} {
    dict incr excluded [regsub {x?[0-9p]*_ASAP7.*} $name {}]
    continue
  }

  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    set flavour other
  }
  dict incr cells $flavour
  dict incr area $flavour [expr {[$master getWidth] * [$master getHeight]}]
  incr counted
}

if {!$counted} {
  puts "SLVT-SHARE FAIL: $database holds no standard cell"
  exit 1
}

set total_area [tcl::mathop::+ {*}[dict values $area]]
puts "database $database: $counted standard cells, $macros macros"
puts "left out: [expr {[dict size $excluded] ? $excluded : "no fill, tap or decap cell"}]"
puts [format "%-8s %8s %8s %8s" flavour cells "cells %" "area %"]
foreach {flavour label} {SL SLVT L LVT R RVT other other} {
  if {![dict exists $cells $flavour]} continue
  puts [format "%-8s %8d %8.2f %8.2f" $label [dict get $cells $flavour] \
          [expr {100.0 * [dict get $cells $flavour] / $counted}] [expr {100.0 * [dict get $area $flavour] / $total_area}]]
}

set share [expr {[dict exists $cells SL] ? 100.0 * [dict get $cells SL] / $counted : 0.0}]
if {[dict exists $cells other]} {
  puts "SLVT-SHARE FAIL: [dict get $cells other] cells have no ASAP7 flavour suffix"
  exit 1
}
if {$share > $limit} {
  puts [format "SLVT-SHARE FAIL: %.2f%% of the cells are SLVT, over %.0f%%" $share $limit]
  exit 1
}
puts [format "SLVT-SHARE PASS: %.2f%% of the cells are SLVT, limit %.0f%%" $share $limit]
