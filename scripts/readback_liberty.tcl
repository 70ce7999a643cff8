# Hand-off Liberty read-back in OpenSTA
source [file join [file dirname [info script]] readback_common.tcl]

# Read the model
log_begin $work/$label.log
set read [expr {![catch {read_liberty $::env(LIB)} message]}]
log_end
if {!$read} {
  fail "$::env(LIB) does not load: $message"
}
set handle [open $work/$label.log]
set problems [lsearch -all -inline -regexp [split [read $handle] \n] {^(Warning|Error)}]
close $handle
if {[llength $problems]} {
  fail "$::env(LIB) gives [llength $problems] messages, first: [lindex $problems 0]"
}
set cells [get_lib_cells -quiet */margao_vp]
if {[llength $cells] != 1} {
  fail "$::env(LIB) holds [llength $cells] cells named margao_vp"
}
set cell [lindex $cells 0]

# Collect the ports that take part in an arc
# Clock tree path arcs name only their clock pin, so an empty end is skipped.
set timed {}
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
  foreach end [list [$arc_set from] [$arc_set to]] {
    if {$end ne "NULL"} {
      dict set timed [$end name] 1
    }
  }
}

# List every signal port bit
set bits {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [[$members next] name]
    }
    $members finish
  } else {
    lappend bits [$port name]
  }
}
$iterator finish
set handle [open $work/${label}_ports.txt w]
puts $handle [join [lsort $bits] \n]
close $handle

# Fail on a port without arcs
set missing [lmap bit $bits {expr {[dict exists $timed $bit] ? [continue] : $bit}}]
if {[llength $missing]} {
  fail "[llength $missing] of [llength $bits] ports have no timing arc: [lrange $missing 0 9]"
}
puts "readback: $label [llength $bits] ports, every one with arcs ([join [lmap {role count} $roles {list $count $role}] {, }])"
