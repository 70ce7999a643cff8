# Margao-VP ECO routing
source flow/common.tcl

# Report prefix, so that the repair stage can route through this script too
set stage 7_4_route
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}

# List the nets whose pins changed since the reference database
set net_list $reports/${stage}_nets.txt
puts "flow: comparing $::env(IN_ODB) with $::env(REFERENCE_ODB)"
exec openroad -python -no_splash -exit flow/scripts/eco_changed_nets.py $::env(REFERENCE_ODB) $::env(IN_ODB) \
  $net_list >@ stdout 2>@ stderr
set handle [open $net_list]
set changed [split [string trim [read $handle]] "\n"]
close $handle

open_checkpoint $::env(IN_ODB) {SS FF}
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Detailed routing runs on eight threads, as in the routing stage
set_thread_count 8

# Take the wires and guides off the changed nets
set rerouted 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "flow: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  incr rerouted
}
puts "flow: $rerouted nets to reroute"

# Keep the database as it is when no net changed, as after flavour swaps alone
if {!$rerouted} {
  puts "flow: no net changed since $::env(REFERENCE_ODB), database kept"
  write_db $::env(ODB)
  exit
}

# Route the changed nets globally
# In a session that starts from the database, global_route routes only the nets that have no route, and
# -start_incremental with -end_incremental route nothing: in a trial the patch's new nets then came out of
# detailed routing with neither guides nor wires, and with no violation reported.
tee -file $reports/${stage}_global_log.txt [list global_route -congestion_iterations 30 \
  -congestion_report_file $reports/${stage}_congestion.rpt -verbose]

# Keep signal vias clear of the grid's V1 arrays
# The obstructions are those of the routing stage (V1.S.3, 30 nm corner to corner), and they are removed before
# the database is written.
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
# A pin without access point (DRT-1231) stops the router, also on nets that kept their wires. Such a net loses
# its wires and the route runs again.
proc route_in_detail {block drc_report log} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {tee -file $log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
      return [detailed_route_num_drvs]
    }
    set handle [open $log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set net [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
      set net [$net getNet]
      puts "flow: [$net getName] loses its wires, since $pin has no access point"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "flow: detailed routing stopped on pin access $attempt times"
}
set violations [route_in_detail $block $reports/${stage}_drc.rpt $reports/${stage}_drt_log.txt]
puts "flow: $violations routing violations"

# Route the nets of any violation again
# Kept nets hold their wires, so a rerouted net can be left short against one of them (70 violations, mostly
# shorts on M6, in a trial). Every signal net that a violation names loses its wires and guides, and is routed
# again, three times at most.
for {set attempt 1} {$violations > 0 && $attempt <= 3} {incr attempt} {
  set handle [open $reports/${stage}_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
  close $handle
  set cleared 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    incr cleared
  }
  if {!$cleared} {
    break
  }
  puts "flow: $cleared nets of the violations routed again, attempt $attempt"
  tee -append -file $reports/${stage}_global_log.txt [list global_route -congestion_iterations 30 -verbose]
  set violations [route_in_detail $block $reports/${stage}_drc.rpt $reports/${stage}_drt_log.txt]
  puts "flow: $violations routing violations"
}

# Repair antennas and route again where any are found
set antennas [check_antennas -report_file $reports/${stage}_antenna.txt]
puts "flow: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas
  set violations [route_in_detail $block $reports/${stage}_drc.rpt $reports/${stage}_drt_log.txt]
  set antennas [check_antennas -report_file $reports/${stage}_antenna.txt]
  puts "flow: after antenna repair $violations routing violations, $antennas antenna violations"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Stop on a net that has no wire
# The router counts an open net as no violation.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  puts "flow: [$net getName] has no wire"
  incr unrouted
}
if {$unrouted} {
  error "flow: $unrouted nets have no wire"
}
if {$violations > 0 || $antennas > 0} {
  error "flow: routing left $violations violations and $antennas antenna violations"
}
write_db $::env(ODB)

# Time on extracted parasitics at both corners
# Extraction rewrites the wires in memory, so nothing is written after it.
set spef [file rootname $::env(ODB)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_timing_summary $stage
report_flavours $stage
