# Margao-VP release 1.1 sign-off configuration: the ECO on release 1.0

include = ["signoff/margao_vp.limits.toml", "signoff/margao_vp.bumps.toml"]
design = "build/release11/design.json"

[files]
synth = "build/release11/src/build/flow/1_synth.v"
odb = "build/flow/8_final.odb"
gds = "build/flow/8_final.gds"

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
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["views/fakeregfile_64x64.v"]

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

# Release 1.1 is an ECO on release 1.0's final database
# The patch's new flops and the spare flops hang on leaves of the core clock tree. Fill is removed before the
# patch and put back after routing, so fill cells under new cells are gone.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.table_disable*", "u_select.l2_table_disable*", "spare_*_flop*"]
reason = "release 1.1 adds the table disable flops of CTRL and of the L1 lookup, and spare cells whose flops take a clock leaf"

# Targets of the ECO: no kept cell moved or removed, and a patch of at most 1% of the cells with the spares
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 545

# Power at the peak workload
[power]
mode = "func"
