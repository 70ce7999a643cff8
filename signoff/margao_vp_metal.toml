# Margao-VP release 1.2 sign-off configuration: the metal-only ECO on release 1.1

include = ["signoff/margao_vp.limits.toml", "signoff/margao_vp.bumps.toml"]
design = "build/release12/design.json"

[files]
synth = "build/release12/src/build/flow/1_synth.v"
odb = "build/flow/10_final.odb"
gds = "build/flow/10_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros
# The kit ships only a typical Liberty for these macros, so every corner times them on it with a 10% derate.
# The copies in build/views/ keep the kit's timing and drop its internal power and leakage, so that each macro
# counts the 1.5 mW of the limits and nothing more.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["build/release12/src/views/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["build/release12/src/views/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains by placement after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request*", "u_regs.ack_out*"]
reason = "request and acknowledge levels of the register port handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_*", "u_regs.read_data*"]
reason = "hold registers and read data, stable from before the level that qualifies them rises until it falls"

# Release 1.2 changes metal and vias alone on release 1.1's final database
[frozen]
start = "build/flow/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "release 1.2 rewires spare cells in metal and via layers, and M8 and M9 carry only the supply mesh"

# Targets of the ECO: no cell added, removed, moved or resized, and no net rerouted beyond those whose pins changed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch's report lists the nets whose pins it changed (build/flow/reports/9_1_patch.txt).
[[goal]]
figure = "nets_rerouted"
max = 43

# Power at the peak workload
[power]
mode = "func"
