# Margao-VP cell mirroring
source flow/common.tcl
open_checkpoint $::env(LEGAL_ODB) SS
read_constraints

# Mirror cells to shorten wires
optimize_mirroring
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_timing_summary 3_5_place
report_flavours 3_5_place
write_db $::env(ODB)
write_picture $reports/3_5_place.png
