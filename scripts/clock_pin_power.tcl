# Clock-net capacitance and the clock-pin share of register power at TT, from a sign-off run's
# parasitics and pin activity: DATABASE SPEF ACTIVITY TREE OUTPUT in the environment

set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$name
  }
}
read_liberty $nldm/fakeram_256x64.lib
read_db $::env(DATABASE)

# The SPEF is read with its own divider, and pin names then go back to '/'
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# Pin activity, keyed by instance and pin joined with '.'
set activity [dict create]
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $file
puts "activity entries: [dict size $activity]"

proc key {pin} {
  return [string map {\\ {} / .} [get_full_name $pin]]
}

proc pin_name {pin} {
  return [lindex [split [get_full_name $pin] /] end]
}

# Clock network from the tree table
set cells {}
set nets {}
set file [open $::env(TREE)]
gets $file header
set columns [split $header \t]
while {[gets $file line] >= 0} {
  set row [dict create {*}[concat {*}[lmap column $columns value [split $line \t] {list $column $value}]]]
  lappend cells $row
  if {[dict get $row net] ne "-"} { lappend nets [dict get $row net] }
}
close $file

set scene [sta::cmd_scene]
set table [open $::env(OUTPUT)_nets.tsv w]
puts $table "net\tpin_cap_ff\twire_cap_ff"
foreach name $nets {
  set net [sta::find_net $name]
  if {$net eq "NULL"} { error "net $name of the tree table is not in $::env(DATABASE)" }
  puts $table [format "%s\t%.3f\t%.3f" [string map {\\ {}} $name] \
    [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}]]
}
close $table

# Registers and latches: power as annotated, then with only the clock pin toggling
set registers {}
foreach row $cells {
  if {[dict get $row kind] in {register latch}} { lappend registers [sta::find_instance [dict get $row instance]] }
}
set missing 0
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[dict exists $activity [key $pin]]} {
      sta::set_power_pin_activity $pin {*}[dict get $activity [key $pin]]
    } else {
      incr missing
    }
  }
}
if {$missing} { error "$missing register pins have no activity in $::env(ACTIVITY)" }

set full {}
foreach inst $registers { lappend full [sta::instance_power $inst $scene] }

# Data, scan and output pins keep their duty, so that the cells' 'when' states weigh as before
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output} || [pin_name $pin] eq "CLK"} continue
    set name [key $pin]
    if {![dict exists $activity $name]} continue
    sta::set_power_pin_activity $pin 0 [lindex [dict get $activity $name] 1]
  }
}

set table [open $::env(OUTPUT)_registers.tsv w]
puts $table "instance\tcell\tclock_density\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
foreach inst $registers power $full {
  set density 0
  foreach pin [get_pins -of_objects $inst] {
    if {[pin_name $pin] eq "CLK"} { set density [lindex [dict get $activity [key $pin]] 0] }
  }
  set clock_only [sta::instance_power $inst $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $density \
    {*}[lrange $power 0 2] [lindex $clock_only 0]] \t]
}
close $table
puts "clock nets: [llength $nets], registers and latches: [llength $registers]"
