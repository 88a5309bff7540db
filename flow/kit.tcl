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
