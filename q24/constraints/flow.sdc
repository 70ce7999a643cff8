# Margao-VP 24-entry derivative: implementation constraints

# Read the functional constraints
source [file join [file dirname [info script]] func.sdc]

# Release scan_en from case analysis
# The flow times functional paths with scan_en free, so that the shift paths from each flop to the next scan
# input are also timed, at the core period, and get their hold repair.
unset_case_analysis [get_ports scan_en]

# Give scan_en the whole core period
# scan_en only switches in shift mode, where both clocks run at 10 ns and its 40% budget leaves 6 ns for the
# tree. Against the 1.25 ns core clock with a 500 ps delay its tree would drive setup repair on 7,800 SE pins.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
