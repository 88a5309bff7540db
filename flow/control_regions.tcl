# Control registers of the regions that carry the dense spare fabric, by name: a pattern, and the
# wide data words of the unit that are left out. A fix there must find one spare stage of setup
# slack at the register.
set control_regions {
  engine {{u_engine.*} {*key* *word* *next_hop*}}
  decode {{u_frontend.*} {*word* *g_queue*}}
  result {{u_merge.*} {}}
  tap {{u_tap.*} {*dr_shift* *addr_copy*}}
}

# Registers by region, as a dict of instance lists
proc control_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    dict for {region patterns} $::control_regions {
      lassign $patterns pattern excluded
      if {![string match $pattern $name]} continue
      set left_out 0
      foreach word $excluded {
        if {[string match $word $name]} { set left_out 1 }
      }
      if {!$left_out} { dict lappend found $region $inst }
    }
  }
  return $found
}
