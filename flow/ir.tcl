# Static IR estimate on the repaired placement, fed at the bump sites

read_db $::env(BUILD)/6_repair.odb
source flow/kit.tcl
read_sdc constraints/func.sdc
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Logic and clock power is vectorless, with every input toggling in one cycle of five.
# Each SRAM is counted at 3.5 mW, one read per cycle.
set_power_activity -input -activity 0.2 -duty 0.5
report_power
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0035 -corner slow
  }
}

# One 50 um bump array at (25 + 50i, 25 + 50j), VDD where i + j is even and VSS where it is odd.
# A bump feeds its rail's M9 straps under a 16 um pad, at four points on each strap.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
foreach {net_name parity voltage} {VDD 0 0.63 VSS 1 0.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set points {}
  for {set x 25} {$x < $width} {incr x 50} {
    for {set y 25} {$y < $height} {incr y 50} {
      if {($x + $y - 50) / 50 % 2 != $parity} continue
      set under_pad 0
      foreach strap $straps {
        lassign $strap strap_x bottom top
        if {abs($strap_x - $x) > 8} continue
        incr under_pad
        foreach offset {-6 -2 2 6} {
          set point_y [expr {$y + $offset}]
          if {$point_y > $bottom && $point_y < $top} {
            lappend points [format "%.1f,%.1f" $strap_x $point_y]
          }
        }
      }
      # pdn.tcl sets the strap offsets for this map, so a pad off its straps means the two disagree
      if {$under_pad < 2} {
        error "$net_name bump at ($x, $y) covers $under_pad M9 straps of its rail"
      }
    }
  }

  set file [open $build/7_ir_$net_name.vsrc w]
  foreach point $points { puts $file "$point,1.6,$voltage" }
  close $file
  puts "$net_name: [llength $points] source points"

  analyze_power_grid -net $net_name -corner slow -source_type BUMPS -vsrc $build/7_ir_$net_name.vsrc \
    -voltage_file $build/7_ir_$net_name.csv
}
