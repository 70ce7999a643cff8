# Margao-VP hand-off views
source flow/common.tcl
set out $::env(OUT)
set corner $::env(CORNER)
open_checkpoint $::env(ODB) $corner
set block [ord::get_db_block]
file mkdir $out

if {$::env(VIEW) eq "layout"} {
  # Write the netlist without fill and taps
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/margao_vp.v

  # Extract parasitics with the platform's rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/margao_vp.spef

  # Promote the supply mesh to pins
  # Sign-off feeds the grid at the bumps, so the flow gives it no block pins. The abstract needs them, so the M8
  # and M9 straps become pins in this session only, unless a net already has some.
  foreach {name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType $use
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia] || [$layer getName] ni {M8 M9}} {
          continue
        }
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr count
      }
    }
    $bpin setPlacementStatus FIRM
    puts "views: $name pin with $count straps on M8 and M9"
    if {$count == 0} {
      error "views: $name has no straps on M8 or M9"
    }
  }

  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $out/margao_vp.lef
} else {
  # Time the extracted layout in this corner alone
  # With a second corner loaded, the fast model would get the slow clock-to-output.
  read_spef $::env(SPEF)
  report_parasitic_annotation
  set ::clock_tree_built 1
  # make names the constraints folder (HANDOFF_CONSTRAINTS in checks.mk); a session without it stops here
  read_sdc $::env(CONSTRAINTS)/views.sdc

  # Release scan_en from its functional tie-off
  # Held at 0, scan_en gets no arc in the model, so a core-level timer would leave the pin unconstrained. Released,
  # it gets setup and hold arcs, and every other port keeps the arcs it had.
  unset_case_analysis [get_ports scan_en]

  # Write the timing model
  write_timing_model -library_name margao_vp_$corner -cell_name margao_vp $out/margao_vp_$corner.lib
}
