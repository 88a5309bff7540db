# ASAP7 views, corners and cell restrictions shared by the stages

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
source $platform/liberty_suppressions.tcl

# slow and fast corners, each with the macro's only view
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach {corner process} {slow SS fast FF} {
  if {$corner ni $corners} continue
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

source $platform/setRC.tcl

# Plain DFFHQx4 and DFFLQx4 have no scan twin, and ICGs are placed only by the RTL's clock_gate.
# Scan flops stay usable, so that repair can size up a swapped SDFHx1 that drives a long net (the
# worst path at global route started at a stash key copy whose SDFHx1 took 186 ps at SS).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}

# The buffer beside each port, by port name
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict set found [$bterm getName] $inst
    }
  }
  return $found
}

# Spare cells: the RTL's spare groups and their root gate, and the flow's logic clusters
proc is_spare {inst} {
  return [regexp {^(g_spare|u_spare_clock\.|spare_logic_)} [$inst getName]]
}

# The spare groups' flops and clock gates, and their root gate, keep their size through a resizer
# step: any that it resized takes its own master back. They cannot be dont_touch, because the tree
# builder, scan stitching and repair connect their pins.
proc with_spares_held {script} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} { lappend masters $inst [$inst getMaster] }
  }
  uplevel 1 $script
  set restored 0
  foreach {inst master} $masters {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "spare cells given their own size back: $restored"
}

# A cell made again as another master under its own name, place and connections. dbInst
# swapMaster refuses masters with more pins, such as a flop's scan twin.
proc remake_as {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
  return $inst
}
