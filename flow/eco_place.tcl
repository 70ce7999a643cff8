# Margao-VP ECO placement
source flow/common.tcl
source flow/eco_leaf.tcl
open_checkpoint $::env(IN_ODB) {SS FF}
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Lock every placed cell
# Only the patch's cells move. Each kept cell gets its own status back once the new cells are legal.
set kept {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set kept $inst [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
  } else {
    lappend new_cells $inst
  }
}
puts "flow: [dict size $kept] cells kept, [llength $new_cells] cells to place"
if {![llength $new_cells]} {
  error "flow: the patch has no unplaced cell"
}

# Find the centre of a box
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Start each new cell at the centre of the pins it connects to
# The clock, scan enable and other wide nets are left out, since their centre says nothing about the logic.
# New cells that only reach other new cells take their neighbours' positions from the previous pass.
set max_fanout 40
set positions {}
for {set pass 0} {$pass < 8} {incr pass} {
  set unresolved 0
  foreach inst $new_cells {
    set centres {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $max_fanout} {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        } elseif {[$other_inst isPlaced]} {
          lappend points [box_centre [$other getBBox]]
        } elseif {[dict exists $positions $other_inst]} {
          lappend points [dict get $positions $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [box_centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
      }
      if {[llength $points]} {
        lappend centres [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
      }
    }
    if {[llength $centres]} {
      dict set positions $inst [list [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 0}]] / [llength $centres]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 1}]] / [llength $centres]}]]
    } else {
      incr unresolved
    }
  }
}
if {$unresolved} {
  error "flow: $unresolved new cells reach no placed pin"
}

# Place the new cells and legalize them among the locked cells
set starts {}
foreach inst $new_cells {
  lassign [dict get $positions $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set starts $inst [$inst getLocation]
}
global_connect
detailed_placement
check_placement -verbose

# Clock the new flops from the ungated core tree
set clocked 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] eq "NULL"} {
      connect_to_nearest_leaf $inst
      incr clocked
    }
  }
}
puts "flow: $clocked new flops clocked"

# Give the kept cells their status back, and stop on any that moved
set moved 0
dict for {inst record} $kept {
  lassign $record status location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "flow: [$inst getName] moved from $location $orient to [$inst getLocation] [$inst getOrient]"
    incr moved
  }
  $inst setPlacementStatus $status
}

# Report the added cells
set masters {}
set distance 0
foreach inst $new_cells {
  dict incr masters [[$inst getMaster] getName]
  lassign [dict get $starts $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {max($distance, abs($placed_x - $x) + abs($placed_y - $y))}]
}
set handle [open $reports/7_2_place_cells.txt w]
puts $handle [format "%d cells added, %d kept cells moved, largest legalization move %.1f um" \
  [llength $new_cells] $moved [expr {$distance / double($dbu)}]]
puts $handle ""
dict for {master count} [lsort -stride 2 $masters] {
  puts $handle [format "%-28s %5d" $master $count]
}
close $handle
puts "flow: [exec head -1 $reports/7_2_place_cells.txt]"
if {$moved} {
  error "flow: $moved kept cells moved"
}
write_db $::env(ODB)

# Time the placed patch on placement estimates
# The paths into the select unit's L3 registers (L2) and the writeback compare (W2) are the patch's risk.
estimate_parasitics -placement
set handle [open $reports/7_2_place_paths.txt w]
foreach {label pattern} {L2 u_select.l3_* W2 u_vq.w2_candidate*} {
  set pins [get_pins -of_objects [get_cells $pattern] -filter "direction == input"]
  set paths [find_timing_paths -to $pins -path_delay max -sort_by_slack]
  if {![llength $paths] || ![llength $pins]} {
    error "flow: no timed path ends at $pattern"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts $handle [format "%s worst setup slack %.1f ps at %s (%d endpoints)" $label $slack \
    [get_full_name [get_property $path endpoint]] [llength $pins]]
  puts "flow: [format {%s worst setup slack %.1f ps} $label $slack]"
}
close $handle
foreach {label pattern} {L2 u_select.l3_* W2 u_vq.w2_candidate*} {
  report_checks -path_delay max -to [get_pins -of_objects [get_cells $pattern] -filter "direction == input"] \
    -fields {slew cap fanout} -digits 1 >> $reports/7_2_place_paths.txt
}
report_timing_summary 7_2_place_design
