# Parasitics of a routed database for the insertion-delay check, or the word "unrouted"

read_db $::env(DATABASE)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  puts "RC unrouted"
  exit 0
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
puts "RC extracted $routed nets"
