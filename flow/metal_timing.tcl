# Margao-VP metal-only ECO timing before routing
source flow/common.tcl
open_checkpoint $::env(IN_ODB) {SS FF}
set ::clock_tree_built 1
read_constraints

# Estimate the wires of the changed nets and read the rest from the start's extraction
# A second read_spef replaces the first, so the estimates of the changed nets are written into one file with
# the extraction of every other net.
if {[info exists ::env(NETS)]} {
  set estimate [file rootname $::env(OUT)]_estimate.spef
  estimate_parasitics -placement -spef_file $estimate
  foreach corner {SS FF} {
    set changed [file rootname $::env(OUT)]_changed_$corner.spef
    exec python3 flow/scripts/spef_without.py [file rootname $estimate]_$corner.spef $::env(NETS) $changed --only \
      >@ stdout
    set merged [file rootname $::env(OUT)]_$corner.spef
    exec cat $::env(SPEF) $changed > $merged
    read_spef -corner $corner $merged
  }
} else {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
  }
}

# Group the endpoints as the margin table does
set figures {}
proc figure {name value} {
  upvar figures figures
  lappend figures $name [format %.1f $value]
}
set alloc_enables [get_pins -quiet u_vq.entry*.u_alloc_gate.u_icg/ENA]
set registers [all_registers -edge_triggered]
figure setup_SS [sta::worst_slack -max]
figure hold_FF [sta::worst_slack -min]
figure alloc_enable_setup_SS [get_property [lindex [find_timing_paths -to $alloc_enables -path_delay max] 0] slack]
figure alloc_enable_hold_FF [get_property [lindex [find_timing_paths -to $alloc_enables -path_delay min] 0] slack]
figure input_setup_SS [get_property [lindex [find_timing_paths -from [all_inputs] -path_delay max] 0] slack]
figure input_hold_FF [get_property [lindex [find_timing_paths -from [all_inputs] -path_delay min] 0] slack]
set handle [open $::env(OUT) w]
foreach {name value} $figures {
  puts $handle "$name $value"
  puts "flow: $name $value ps"
}
close $handle

# Report the used spare flop's own paths
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match spare_*_flop* [$inst getName]] || [[$inst findITerm QN] getNet] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  puts "flow: paths of $name"
  report_checks -path_delay max -to [get_pins $name/D] -digits 1
  report_checks -path_delay min -to [get_pins $name/SI] -digits 1
  report_checks -path_delay min -from [get_pins $name/CLK] -digits 1
}

# Report the worst paths through the new nets
set new_nets [get_nets -quiet metal_eco_*]
if {[llength $new_nets]} {
  report_checks -path_delay max -through $new_nets -digits 1 -fields {cap slew}
  report_checks -path_delay min -through $new_nets -digits 1
}
