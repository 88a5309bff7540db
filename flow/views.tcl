# Abstract, timing models and per-mode constraints of the final block

read_db $::env(BUILD)/final.odb
source flow/kit.tcl
set ::clock_tree_built 1

if {[info exists ::env(MODE)]} {
  # Constraints of one mode as plain SDC, with the sourced files and procedures resolved. Both
  # corners are loaded, so that each -reference_pin of the port budgets sits near the mean clock
  # arrival at both.
  set mode $::env(MODE)
  foreach corner $corners {
    read_spef -corner $corner $build/final.spef
  }
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $build/host_lookup_$mode.sdc.tmp
  file rename -force $build/host_lookup_$mode.sdc.tmp $build/host_lookup_$mode.sdc

} else {
  # With two corners loaded the fast model would take the slow clock-to-output delays
  if {[llength $corners] != 1} {
    error "views.tcl: a timing model needs a session of its own corner, not $corners"
  }
  set corner [lindex $corners 0]

  # The port driving cells are left out of the model's SDC. write_timing_model would otherwise
  # count the driver into every input arc, and the integrating level adds its own.
  set dropped 0
  rename set_driving_cell set_driving_cell_in_sdc
  proc set_driving_cell {args} { incr ::dropped }
  read_sdc constraints/func.sdc
  rename set_driving_cell {}
  rename set_driving_cell_in_sdc set_driving_cell
  if {$dropped == 0} {
    error "views.tcl: constraints/func.sdc set no driving cell that could be left out"
  }
  read_spef $build/final.spef

  write_timing_model -library_name host_lookup_$corner -cell_name host_lookup $build/host_lookup_$corner.lib
  set libraries [lsort [lmap library [get_libs *] {get_name $library}]]
  puts "views.tcl: host_lookup_$corner.lib without $dropped set_driving_cell, from [llength $libraries] Liberty libraries: [join $libraries {, }]"

  if {$corner eq "slow"} {
    # Abstract
    # The writer blankets M1 to M9 and gives each supply its M9 straps only. The parent joins its
    # bumps to the M8 and M9 straps, so both layers become supply pins and the blanket stops at M7.
    write_abstract_lef -bloat_occupied_layers $build/host_lookup.lef.tmp

    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} continue
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M8 M9}} continue
          set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            format %.3f [expr {double($value) / $micron}]
          }]
          lappend straps($net,$layer) $rect
        }
      }
    }

    set source [open $build/host_lookup.lef.tmp]
    set lines [split [read $source] \n]
    close $source
    set result {}
    set pin ""
    set skip 0
    set keep 1
    foreach line $lines {
      set words [regexp -all -inline {\S+} $line]
      set first [lindex $words 0]
      if {$first eq "PIN"} {
        set pin [lindex $words 1]
      } elseif {$first eq "OBS"} {
        set pin OBS
      } elseif {$first eq "END" && [lindex $words 1] eq $pin} {
        set pin ""
      }

      if {$skip} {
        if {$first eq "END"} {
          set skip 0
          lappend result $line
        }
        continue
      }
      if {$first eq "PORT" && $pin in {VDD VSS}} {
        lappend result $line
        foreach layer {M8 M9} {
          lappend result "      LAYER $layer ;"
          foreach rect $straps($pin,$layer) {
            lappend result "        RECT  [join $rect] ;"
          }
        }
        set skip 1
        continue
      }

      if {$pin eq "OBS" && $first eq "LAYER"} {
        set keep [expr {[lindex $words 1] in {M1 M2 M3 M4 M5 M6 M7}}]
      } elseif {$pin eq "OBS" && $first eq "END"} {
        set keep 1
      }
      if {$keep} {
        lappend result $line
      }
    }

    set abstract [open $build/host_lookup.lef.tmp w]
    puts -nonewline $abstract [join $result \n]
    close $abstract
  }
}
