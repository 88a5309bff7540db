# Parasitics of a routed database, for the ECO sessions
# Extraction drops the router's patches from the database in memory, so this session writes only
# the SPEF (ECO_SPEF) and never the database.

read_db $::env(ECO_INPUT)
source flow/kit.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
