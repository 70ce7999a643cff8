# Hand-off netlist read-back in OpenSTA
source [file join [file dirname [info script]] readback_common.tcl]

# Return the warnings and errors in a log of one step
proc messages {path} {
  set handle [open $path]
  set found [lsearch -all -inline -regexp [split [read $handle] \n] {^(Warning|Error)}]
  close $handle
  return $found
}

# Read the Liberty, kit cells before macros
# The first Liberty sets the time unit, and the hand-off SDC is in the kit's picoseconds. The kit's cells give
# warning 1212 for timing groups on output pins, which the timer ignores.
suppress_msg 1212
foreach path $::env(LIBERTY) {
  if {[catch {read_liberty $path} message]} {
    fail "$path does not load: $message"
  }
}

# Read and link the netlist
log_begin $work/$label.netlist.log
set linked [expr {![catch {read_verilog $::env(NETLIST)} message] && [link_design margao_vp]}]
log_end
if {!$linked} {
  fail "the netlist does not link"
}
set problems [messages $work/$label.netlist.log]
if {[llength $problems]} {
  fail "the netlist gives [llength $problems] messages, first: [lindex $problems 0]"
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set handle [open $work/netlist_ports.txt w]
puts $handle [join $ports \n]
close $handle
puts "readback: $label netlist linked with [llength [get_cells *]] instances and [llength $ports] ports"

# Read the parasitics
log_begin $work/$label.spef.log
set read [expr {![catch {read_spef $::env(SPEF)} message]}]
report_parasitic_annotation
log_end
if {!$read} {
  fail "the SPEF does not load: $message"
}
set problems [messages $work/$label.spef.log]
if {[llength $problems]} {
  fail "the SPEF gives [llength $problems] messages, first: [lindex $problems 0]"
}

# Accept an unannotated driver only where its net has no load
# The clock tree's dummy loads (clkload*) drive nothing, so their outputs have no parasitics.
report_parasitic_annotation -report_unannotated > $work/$label.unannotated.txt
set handle [open $work/$label.unannotated.txt]
set unannotated [lsearch -all -inline -regexp [split [read $handle] \n] {^ \S}]
close $handle
foreach line $unannotated {
  set pin [get_pins [string trim $line]]
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    fail "[string trim $line] drives loads but has no parasitics"
  }
}
puts "readback: $label parasitics read, [llength $unannotated] drivers without a load have none"

# Read the constraints and check that they constrain every path
log_begin $work/$label.sdc.log
set read [expr {![catch {read_sdc $::env(SDC)} message]}]
log_end
if {!$read} {
  fail "the SDC does not load: $message"
}
set problems [messages $work/$label.sdc.log]
if {[llength $problems]} {
  fail "the SDC gives [llength $problems] messages, first: [lindex $problems 0]"
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $work/$label.check_setup.txt
set handle [open $work/$label.check_setup.txt]
set unconstrained [string trim [read $handle]]
close $handle
if {$unconstrained ne ""} {
  fail "check_setup reports: [lindex [split $unconstrained \n] 0]"
}

# Report the worst paths and slacks
report_checks -path_delay max -digits 1 > $work/$label.setup.rpt
report_checks -path_delay min -digits 1 > $work/$label.hold.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach {side slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no $side slack, the timer found no constrained path"
  }
}
puts [format "readback: %s timed, worst setup slack %.1f ps, worst hold slack %.1f ps" $label $setup $hold]
