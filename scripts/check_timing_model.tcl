# Port slacks of host_lookup in its test parent, from the Liberty model or flat: VIEW=model|flat

set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set view $::env(VIEW)
set out $::env(MODEL_CHECK)
set views [expr {[info exists ::env(MODEL_VIEWS)] ? $::env(MODEL_VIEWS) : $build}]

# design
if {$view eq "flat"} {
  read_db $build/final.odb
  source flow/kit.tcl
  set corner [lindex $corners 0]
  read_spef $build/host_lookup_$corner.spef
} elseif {$view eq "model"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/host_lookup.lef
  read_verilog tests/cases/model_parent.v
  link_design model_parent
  source flow/kit.tcl
  set corner [lindex $corners 0]
  read_liberty $views/host_lookup_$corner.lib
} else {
  error "check_timing_model: VIEW must be model or flat, not $view"
}
if {[llength $corners] != 1} {
  error "check_timing_model: one corner per session, not $corners"
}

read_sdc tests/cases/model_parent.sdc

# The flat run measures the mean register clock arrival that both runs give the parent's registers
if {$view eq "flat"} {
  source /opt/signoff/sdc.tcl
  set means [dict create core_clk [mean_clock_arrival core_clk] tck [mean_clock_arrival tck]]
} else {
  set means {}
  set flat [open $out/flat_$corner.txt]
  while {[gets $flat line] >= 0} {
    if {[regexp {^mean (\S+) (\S+)$} $line -> clock time]} {
      dict set means $clock $time
    }
  }
  close $flat
  if {[dict size $means] != 2} {
    error "check_timing_model: no mean arrivals in $out/flat_$corner.txt"
  }
}
set_clock_latency [dict get $means core_clk] [get_clocks core_regs]
set_clock_latency [dict get $means tck] [get_clocks tap_regs]

# slack table
set table [open $out/${view}_$corner.txt.tmp w]
puts $table "# $view $corner, slack in ps, - where unconstrained"
dict for {clock time} $means {
  puts $table [format "mean %s %.2f" $clock $time]
}
set names {}
foreach port [get_ports *] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend names [get_full_name $port]
  }
}
foreach name [lsort -dictionary $names] {
  set row [list $name]
  foreach side {slack_max slack_min} {
    set slack [get_property [get_ports $name] $side]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend row [format %.2f $slack]
    } else {
      lappend row -
    }
  }
  puts $table "port [join $row]"
}
close $table
file rename -force $out/${view}_$corner.txt.tmp $out/${view}_$corner.txt

# worst paths for the log
report_checks -path_delay max -group_path_count 4 -format end
report_checks -path_delay min -group_path_count 4 -format end
