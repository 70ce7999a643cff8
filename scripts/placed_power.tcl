# Instance powers of a placed database, for the floorplan's drop analysis before routing
# The database is timed at the typical corner in the functional mode, with wires estimated from the placement and
# the activity that a sign-off run simulated on the same netlist (its activity/activity.tcl). The table has the
# columns of sign-off's power/instances.tsv. The macros' Liberty is the run-time copy without internal power, so
# that the floorplan stage adds each macro's share of the limits as sign-off does.
source flow/common.tcl
define_corners TT
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}.lib
    if {![file exists $lib]} {
      set lib $lib.gz
    }
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Annotate the simulated activity, and count the pins that it leaves out
namespace eval ::so {}
source $::env(ACTIVITY)
set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set pins 0
set unannotated 0
set sources {}
set shown 0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    # Clock pins take the clocks' activity. A pin that the simulation named but the timer did not mark as
    # annotated (a zero activity on a macro output, for one) counts as annotated.
    set source [lindex [get_property $pin activity] 2]
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {$source ni {user clock} && ![info exists ::so::activity($name)]} {
      incr unannotated
      dict incr sources $source
      if {$source eq "unknown" && [incr shown] <= 5} {
        puts "placed_power: no simulated activity on [get_full_name $pin] ($source)"
      }
    }
  }
}
close $table
puts [format "placed_power: %.2f mW in %d instances, %d of %d pins without simulated activity" \
  [expr {$total * 1000.0}] [llength [sta::network_leaf_instances]] $unannotated $pins]
puts "placed_power: activity sources of the rest: $sources"
if {$unannotated > 0.01 * $pins} {
  puts "placed_power: FAIL, more than 1% of the pins have no simulated activity"
  exit 1
}
