# Margao-VP clock leaf for ECO flops

# Connect a new flop's clock pin to the nearest leaf of the ungated clk tree
# Distance counts from the flop to the leaf buffer, not to the centroid of the leaf's sinks. The buffer is where
# every path of that leaf starts, so the distance bounds the new branch's wire delay, and with it the skew against
# the flops already on the leaf. The walk down the tree stops at clock gates, so gated leaves and the cfg_clk tree
# are never chosen.
proc connect_to_nearest_leaf {inst} {
  set block [$inst getBlock]
  set name [$inst getName]
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq ""} {
    error "flow: $name ([[$inst getMaster] getName]) has no clock pin"
  }
  if {[$clock_pin getNet] ne "NULL"} {
    error "flow: the clock pin of $name is already on [[$clock_pin getNet] getName]"
  }
  if {![$inst isPlaced]} {
    error "flow: $name is not placed, so it has no nearest leaf"
  }

  # Walk the clk tree through buffers and inverters
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "flow: the block has no connected clk port"
  }
  set leaves {}
  set pending [list [$port getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[$master isBlock] || [string match ICG* $master_name]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV)} $master_name] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr flops
      }
    }
    set driver [$net getFirstOutput]
    if {$flops && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list $net [$driver getInst]]
    }
  }
  if {![llength $leaves]} {
    error "flow: the clk tree has no buffered leaf"
  }

  # Pick the leaf buffer nearest the flop
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    set buffer_box [[lindex $leaf 1] getBBox]
    set buffer_x [expr {([$buffer_box xMin] + [$buffer_box xMax]) / 2}]
    set buffer_y [expr {([$buffer_box yMin] + [$buffer_box yMax]) / 2}]
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  lassign $best net buffer
  $clock_pin connect $net
  puts [format "flow: %s clocked from %s, %.1f um from its buffer %s" $name [$net getName] \
    [expr {$best_distance / double([$block getDefUnits])}] [$buffer getName]]
  return $net
}
