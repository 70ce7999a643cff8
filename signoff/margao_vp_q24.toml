# Margao-VP sign-off configuration of the derivative with a 24-entry validation queue: release 1.2's RTL at
# that depth in a new implementation

include = ["signoff/margao_vp_q24.limits.toml", "signoff/margao_vp_q24.bumps.toml"]
design = "build/q24/design.json"

# The database can be named on the command line (-D odb=...), so that a check can judge an earlier stage
[vars]
odb = "build/q24/src/build/flow/6_final.odb"

[files]
synth = "build/q24/src/build/flow/1_synth.v"
odb = "$odb"
gds = "build/q24/src/build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["q24/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["q24/constraints/shift.sdc"]

# SRAM macros
# The kit ships only a typical Liberty for these macros, so every corner times them on it with a 10% derate.
# The copies in build/views/ keep the kit's timing and drop its internal power and leakage, so that each macro
# counts the power of the limits and nothing more.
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

# Power at the peak workload
[power]
mode = "func"
