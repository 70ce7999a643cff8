# Margao-VP metal-only ECO final views
source flow/common.tcl
open_checkpoint $::env(IN_ODB) {SS FF}
set ::clock_tree_built 1
read_constraints

# Check the routed wires and the supplies
set antennas [check_antennas -report_file $reports/10_final_antenna.txt]
puts "flow: $antennas antenna violations"
if {$antennas > 0} {
  error "flow: the metal patch left $antennas antenna violations"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
check_placement -verbose

# Write the database, DEF and netlist
set views [file rootname $::env(ODB)]
write_db $::env(ODB)
write_def $views.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $views.v
report_design_area
report_flavours [file tail $views]
write_picture $reports/[file tail $views].png
