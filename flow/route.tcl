# Margao-VP routing
source flow/common.tcl
open_checkpoint $::env(CTS_ODB) {SS FF}
set ::clock_tree_built 1
read_constraints
restrict_flavours 1

set block [ord::get_db_block]

# Detailed routing is most of the flow's time: it runs on eight threads, a fixed count, so that runs repeat
set_thread_count 8

# Slew and capacitance margin of the repairs here, in percent of the limit, unless the settings give another
set slew_margin_pct [expr {[info exists route_slew_margin_pct] ? $route_slew_margin_pct : 20}]
# Setup margin at global route, in ps: run 5 read -38.1 ps at global route and sign-off read -46.7 ps on its routed layout
set route_setup_margin_ps 25

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Route globally, and stop on overflow
tee -file $reports/5_1_route_global_log.txt [list global_route -congestion_iterations 30 \
  -congestion_report_file $reports/5_1_route_congestion.rpt -verbose]

# Repair timing on global-route parasitics at both corners
# The incremental route starts ahead of the repair, so that it sees every net that the repair changes.
# Setup repair rebuffers and clones gates, which left 269 pins over the slew limit at global route in run 6
# (scan-enable fanout that one buffer drove across the queue), so slew is repaired again after each timing repair.
# The margin covers the difference between global-route estimates and extracted parasitics.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
foreach cell [get_lib_cells */HB*_ASAP7_75t_R] {
  unset_dont_use $cell
}
repair_timing -hold -hold_margin $hold_margin_ps
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_route_congestion_repair.rpt
report_timing_summary 5_1_route_global
write_picture $reports/5_1_route_global.png
tee -file $reports/5_1_route_global_area.txt report_design_area

# Check antennas
# The kit's technology LEF has no antenna rules, so this only confirms that nothing is flagged.
check_antennas -report_file $reports/5_1_route_antenna.txt

# Keep signal vias clear of the grid's V1 arrays
# The deck wants 30 nm corner to corner between V1 cuts without an M2 end-cap (V1.S.3), a rule that the technology
# LEF does not carry. Run 7's router put signal vias 27 nm from the grid's M1-to-M2 arrays on the rails (41 markers
# in sign-off, every one at a rail under an M5 strap). Each array gets a V1 obstruction 30 nm larger on every side
# for detailed routing, and the obstructions are removed before the database is written.
set v1_clearance [ord::microns_to_dbu 0.030]
set obstructions {}
set v1 [[ord::get_db_tech] findLayer V1]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      set cuts {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "V1"} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {![llength $cuts]} {
        continue
      }
      set x1 [expr {$x + [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]] - $v1_clearance}]
      set y1 [expr {$y + [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]] - $v1_clearance}]
      set x2 [expr {$x + [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]] + $v1_clearance}]
      set y2 [expr {$y + [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]] + $v1_clearance}]
      lappend obstructions [odb::dbObstruction_create $block $v1 $x1 $y1 $x2 $y2]
    }
  }
}
puts "flow: [llength $obstructions] V1 obstructions around the grid's arrays"
if {![llength $obstructions]} {
  error "flow: the grid has no V1 arrays to keep clear"
}

# Route in detail
detailed_route -output_drc $reports/5_1_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: $violations routing violations"
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_db $::env(ODB)

# Time on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/5_1_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner build/flow/5_1_route.spef
}
report_timing_summary 5_1_route
tee -file $reports/5_1_route_area.txt report_design_area
report_flavours 5_1_route
write_picture $reports/5_1_route.png
if {$violations > 0} {
  error "flow: detailed routing left $violations violations"
}
