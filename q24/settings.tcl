# Margao-VP settings of the derivative with a 24-entry validation queue
# Every setting of the 800 MHz flow stands unless it is given again below.
source flow/settings.tcl

# Threads
# Four, as the releases: run 22's placement at eight threads did not repeat byte for byte.
set threads 4

# Synthesis
# The queue depth: make, synthesis and the copy's RTL default all take it from here.
set vq_depth 24

# Floorplan
# Release 1.2's netlist at depth 24, at 52% of cells, taps and macros over the core on a 1.5:1 rectangle with the
# 1.08 um core margin, gives this outline. It is fixed here, so that a later netlist change does not move it.
set die_size {162.000 108.000}
set bumps_file build/flow/ir/margao_vp_q24.bumps.toml

# Placement
# Release 1.1's spare groups go in after global placement, on tiles of at most 25 um below the macro row:
# 7 x 3 = 21 groups on this outline.
set spare_groups 1

# Clock tree
# Each macro clock buffer is centred on the channel's M5 strap pair nearest its macro's pin edge, so that its
# supply current reaches the straps through the rails under it, not along them.
set macro_clock_buffer_on_straps 1

# Routing
# In run 21 detailed routing raised three nets beside the macro row up to 33% over the repair's target at global
# route (20% under the slew limit), to 322 to 340 ps against 320 ps. The ECO's wire buffer and resize for them
# were rerouted beside kept wires with 44 shorts left. A margin of 35% covers that rise at global route, so that
# the ECO is left with flavour swaps and hold buffers.
set route_slew_margin_pct 35

# ECO on the routed database
# Release 1.1's repair rounds follow the routing, so that a net still over the slew limit is sized or buffered
# and rerouted. Hold is repaired to 12 ps on extracted parasitics, and the rounds go on while it is under 10 ps.
set eco_stage repair
set eco_hold_margin_ps 12
set eco_hold_floor_ps 10
