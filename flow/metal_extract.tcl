# Margao-VP parasitics of the metal-only ECO's start
source flow/common.tcl
read_db $::env(IN_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
