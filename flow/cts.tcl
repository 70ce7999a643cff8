# Margao-VP clock tree
source flow/common.tcl
open_checkpoint $::env(PLACE_ODB) {SS FF}
read_constraints
restrict_flavours 1

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the macro clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well ahead of their flops. They join the
# register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict lappend macro_clocks $inst [list $pin [clock_port [$iterm getNet]]]
      $iterm disconnect
    }
  }
}
puts "flow: [dict size $macro_clocks] macros taken off the clock net"

# Build the trees of clk and cfg_clk
# The trees get no non-default rule: the global router drops it under congestion anyway, one net at a time,
# and reroutes the whole design after each drop.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none

# Hang each macro on the register tree
# A new buffer beside the macro's clock pins takes the input of the nearest leaf buffer, so that the macro sees
# the latency of the flops around it. It is the leaf's master unless the settings name a stronger one.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SI] ne "NULL"} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $inst
  }
}
puts "flow: [llength $leaves] leaf buffers on the register trees"

# Find the M5 strap pairs that run up into the macros' channels, and the rows
# A pair is a VSS strap with the nearest VDD strap to its east, and its centre lies midway between them. Only the
# macros' x edges bound a channel.
set strap_pairs {}
set rows {}
set strap_rows {}
if {[info exists macro_clock_buffer_on_straps] && $macro_clock_buffer_on_straps} {
  set macro_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_edges [list [$box xMin] [$box xMax]]
    }
  }
  set top [expr {[[$block getCoreArea] yMax] - round(1.0 * $dbu)}]
  set channel_straps {}
  foreach name {VSS VDD} {
    dict set channel_straps $name {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMax] > $top &&
            [$box yMax] - [$box yMin] > round(100.0 * $dbu)} {
          dict lappend channel_straps $name [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach vss [dict get $channel_straps VSS] {
    set east ""
    foreach vdd [dict get $channel_straps VDD] {
      if {[lindex $vdd 0] >= [lindex $vss 1] && ($east eq "" || [lindex $vdd 0] < $east)} {
        set east [lindex $vdd 0]
      }
    }
    if {$east eq ""} {
      error "flow: no VDD strap on M5 east of the VSS strap at [lindex $vss 0]"
    }
    lappend strap_pairs [expr {([lindex $vss 1] + $east) / 2}]
  }
  foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  puts "flow: [llength $strap_pairs] M5 strap pairs reach the top rows"
}
set index 0
dict for {macro pins} $macro_clocks {
  set clock [lindex $pins 0 1]
  set pin_box [[$macro findITerm rclk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    if {[clock_port [[$leaf findITerm A] getNet] 0] ne $clock} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "flow: no leaf buffer for [$macro getName]"
  }
  set macro_master [$best getMaster]
  if {[info exists macro_clock_buffer]} {
    set macro_master [[ord::get_db] findMaster $macro_clock_buffer]
  }
  set buffer [odb::dbInst_create $block $macro_master "clkbuf_macro_$index"]
  set leaf_net [[$best findITerm A] getNet]
  [$buffer findITerm A] connect $leaf_net
  set macro_net [odb::dbNet_create $block "clknet_macro_$index"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach item $pins {
    [$macro findITerm [lindex $item 0]] connect $macro_net
  }
  set offset [expr {[$macro getOrient] eq "MY" ? round(1.0 * $dbu) : -round(2.0 * $dbu)}]
  set x [expr {$x + $offset}]

  # Centre the buffer on the channel's M5 strap pair nearest the macro's pin edge, where the settings ask
  # Its supply current then reaches the straps through the rails under it, not along the rails. A second buffer
  # on the same pair takes the row below.
  if {[info exists macro_clock_buffer_on_straps] && $macro_clock_buffer_on_straps} {
    set edge [expr {[$macro getOrient] eq "MY" ? [[$macro getBBox] xMax] : [[$macro getBBox] xMin]}]
    set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
    set channel_width -1
    foreach other $macro_edges {
      set gap [expr {$side > 0 ? [lindex $other 0] - $edge : $edge - [lindex $other 1]}]
      if {$gap > 0 && ($channel_width < 0 || $gap < $channel_width)} {
        set channel_width $gap
      }
    }
    set pair ""
    foreach centre $strap_pairs {
      set reach [expr {($centre - $edge) * $side}]
      if {$reach > 0 && $reach < $channel_width && ($pair eq "" || $reach < ($pair - $edge) * $side)} {
        set pair $centre
      }
    }
    if {$pair eq ""} {
      error "flow: no M5 strap pair in the channel beside [$macro getName]"
    }
    set nearest [lindex [lsort -real -index 0 [lmap row $rows {
      list [expr {abs([lindex $row 0] + $row_height / 2 - $y)}] {*}$row}]] 0]
    set row [lrange $nearest 1 end]
    while {[dict exists $strap_rows $pair,[lindex $row 0]]} {
      set below [lsearch -inline -index 0 $rows [expr {[lindex $row 0] - $row_height}]]
      if {$below eq ""} {
        error "flow: no row below [lindex $row 0] for [$buffer getName]"
      }
      set row $below
    }
    dict set strap_rows $pair,[lindex $row 0] [$buffer getName]
    $buffer setOrient [lindex $row 1]
    set x [expr {$pair - [[$buffer getMaster] getWidth] / 2}]
    set y [lindex $row 0]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "flow: %s clocked beside leaf %s, %.1f um away" [$macro getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# Time with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup > $reports/4_cts_skew.txt
report_clock_latency -include_internal_latency > $reports/4_cts_latency.txt

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
puts "flow: [sta::endpoint_violation_count min] hold violations before repair"
foreach cell [get_lib_cells */HB*_ASAP7_75t_R] {
  unset_dont_use $cell
}
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_timing_summary 4_cts
report_flavours 4_cts
write_db $::env(ODB)
write_picture $reports/4_cts.png
