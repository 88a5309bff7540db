# Abstract check against the final database: LEF=FILE openroad scripts/check_abstract.tcl

read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
read_lef $::env(LEF)

set master [[ord::get_db] findMaster host_lookup]
if {$master eq "NULL"} {
  error "check_abstract: no macro host_lookup in $::env(LEF)"
}
set failures {}

# outline
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures "size [$master getWidth] x [$master getHeight] against the die [$die dx] x [$die dy]"
}

# Signal pins by edge and layer, as the floorplan places them
set edges {
  west  M4 {rst_n req_valid req_data req_ready}
  east  M4 {res_valid res_data}
  south M5 {core_clk tck tms tdi tdo tdo_en trst_n test_mode scan_en scan_in scan_out}
}
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend signals [$bterm getName]
  }
}
set found {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL"} continue
  lappend found $name
  regsub {\[\d+\]$} $name {} port
  set expected {}
  foreach {edge layer ports} $edges {
    if {$port in $ports} {
      set expected [list $edge $layer]
    }
  }
  if {$expected eq {}} {
    lappend failures "$name has no edge in the floorplan"
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        lappend shapes [list west $layer]
      } elseif {[$box xMax] == [$die dx]} {
        lappend shapes [list east $layer]
      } elseif {[$box yMin] == 0} {
        lappend shapes [list south $layer]
      } elseif {[$box yMax] == [$die dy]} {
        lappend shapes [list north $layer]
      } else {
        lappend shapes [list inside $layer]
      }
    }
  }
  if {[lsort -unique $shapes] ne [list $expected]} {
    lappend failures "$name on [lsort -unique $shapes], not $expected"
  }
}
foreach name [lsort -dictionary $signals] {
  if {$name ni $found} {
    lappend failures "port $name has no pin in the abstract"
  }
}
foreach name [lsort -dictionary $found] {
  if {$name ni $signals} {
    lappend failures "pin $name is no port of the final database"
  }
}

# Supply pins are exactly the M8 and M9 straps
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    lappend failures "no $use pin $net"
    continue
  }
  set pins {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach layer {M8 M9} {
    set count [llength [lsearch -all -index 0 $pins $layer]]
    puts [format "check_abstract: %s has %d pin shapes on %s" $net $count $layer]
    if {$count == 0} {
      lappend failures "$net has no pin on $layer"
    }
  }
  if {[lsort $pins] ne [lsort $straps]} {
    lappend failures "$net pins differ from its [llength $straps] straps on M8 and M9 ([llength $pins] shapes)"
  }
}

# Obstructions on M1 to M7 only, each layer covered
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $blocked $layer]} {
    lappend failures "no obstruction on $layer"
  }
}
foreach layer [dict keys $blocked] {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    lappend failures "obstruction on $layer"
  }
}

puts "check_abstract: [llength $found] signal pins, obstructions on [lsort [dict keys $blocked]]"
foreach failure $failures {
  puts "check_abstract: $failure"
}
if {[llength $failures]} {
  error "check_abstract: $::env(LEF) fails [llength $failures] checks"
}
puts "check_abstract: $::env(LEF) passes"
