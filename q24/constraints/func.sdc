# Margao-VP 24-entry derivative: functional mode

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, since their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Lookup
set_input_delay {*}$core_outside -max 625 [get_ports {lkp_valid lkp_pc*}]
set_input_delay {*}$core_outside -min 0 [get_ports {lkp_valid lkp_pc*}]

# Branch outcomes
set_input_delay {*}$core_outside -max 500 [get_ports {bro_count* bro_taken*}]
set_input_delay {*}$core_outside -min 0 [get_ports {bro_count* bro_taken*}]

# Branch flush
set_input_delay {*}$core_outside -max 625 [get_ports {bfl_valid bfl_qid* bfl_hcount* bfl_taken}]
set_input_delay {*}$core_outside -min 0 [get_ports {bfl_valid bfl_qid* bfl_hcount* bfl_taken}]

# Writeback results
set_input_delay {*}$core_outside -max 625 [get_ports {wb0_* wb1_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {wb0_* wb1_*}]

# Commit
set_input_delay {*}$core_outside -max 625 [get_ports cmt_valid]
set_input_delay {*}$core_outside -min 0 [get_ports cmt_valid]

# Prediction
set_output_delay {*}$core_outside -max 500 [get_ports {pred_valid pred_track pred_qid* pred_value*}]
set_output_delay {*}$core_outside -min 0 [get_ports {pred_valid pred_track pred_qid* pred_value*}]

# Value flush
set_output_delay {*}$core_outside -max 550 [get_ports {vfl_valid vfl_qid*}]
set_output_delay {*}$core_outside -min 0 [get_ports {vfl_valid vfl_qid*}]

# Register port
set_input_delay {*}$cfg_outside -max 4500 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_outside -max 4500 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Scan chains 0 to 14 on clk, chain 15 on cfg_clk, at 40% of their clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Scan enable
# scan_en also reaches the cfg_clk flops and clock gates. It is timed against clk alone, so that with scan_en
# free in the flow its paths into the cfg_clk domain are bounded as crossings instead of starting 40% into a
# cfg_clk period.
set_input_delay {*}$core_outside -max 500 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Reset pins
# The resets have no timing relation to either clock. Each is given a zero delay against its own clock, so that
# the synchronizer's first stage is a constrained endpoint, and is then bounded below like the crossings.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]

# Clock crossings
# clk and cfg_clk are asynchronous. Every crossing is a two-flop synchronizer or data that a synchronized level
# qualifies, so each path is bounded to one core period for skew between the captured bits, and hold is not
# checked because the capture edge has no fixed phase.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and cfg_rst_n only reach the first stage of their reset synchronizers. The bound keeps the wire from
# the pin short, and hold is not checked because the reset has no timing relation to either clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
