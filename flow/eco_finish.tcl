# Margao-VP ECO fill and final views
source flow/common.tcl

# Trim the grid's V1 arrays beside the V1 of new cells
set trimmed [file rootname $::env(ODB)]_trimmed.odb
exec openroad -python -no_splash -exit flow/scripts/eco_trim_grid_vias.py $::env(IN_ODB) $trimmed >@ stdout 2>@ stderr
open_checkpoint $trimmed {SS FF}
file delete $trimmed
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Write the database, DEF and netlist
set views [file rootname $::env(ODB)]
write_db $::env(ODB)
write_def $views.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $views.v
report_design_area
report_flavours [file tail $views]
write_picture $reports/[file tail $views].png
