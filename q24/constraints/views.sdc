# Margao-VP 24-entry derivative: timing model constraints

# Read the functional constraints without their boundary drivers
# write_timing_model adds the driving cell of the clock port to every arc of the model, and the core's own
# timing adds its real driver again. The command is therefore stubbed while func.sdc is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
