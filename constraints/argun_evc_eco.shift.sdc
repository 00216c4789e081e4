# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ro -period 40.0 [get_ports clk_ro]
create_clock -name clk_tx -period 40.0 [get_ports clk_tx]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift: the flops take their scan inputs, every reset synchronizer passes rst_n straight through
# and the root gate is held open by its test enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The functional budgets do not bind here. A 40 ns ring budget cannot hold in a 40 ns period, so every
# port takes a quarter of the shift period outside the block, on its own interface clock.
source /opt/signoff/sdc.tcl
set outside 10.0

# hit ports
set ro_edge [at_mean_arrival clk_ro]
set_input_delay {*}$ro_edge -max $outside [get_ports {hit*_data* hit*_valid}]
set_input_delay {*}$ro_edge -min 0.0 [get_ports {hit*_data* hit*_valid}]
set_output_delay {*}$ro_edge -max $outside [get_ports hit*_ready]
set_output_delay {*}$ro_edge -min 0.0 [get_ports hit*_ready]

# serializer
set tx_edge [at_mean_arrival clk_tx]
set_output_delay {*}$tx_edge -max $outside [get_ports {evt_data* evt_valid evt_last}]
set_output_delay {*}$tx_edge -min 0.0 [get_ports {evt_data* evt_valid evt_last}]
set_input_delay {*}$tx_edge -max $outside [get_ports evt_ready]
set_input_delay {*}$tx_edge -min 0.0 [get_ports evt_ready]

# register ring
set cfg_edge [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_edge -max $outside [get_ports {cfg_sdi cfg_stb}]
set_input_delay {*}$cfg_edge -min 0.0 [get_ports {cfg_sdi cfg_stb}]
set_output_delay {*}$cfg_edge -max $outside [get_ports cfg_sdo]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports cfg_sdo]

# scan chains
# Chains 0 to 3 shift on clk_core, 4 and 5 on clk_ro, 6 on clk_tx and 7 on clk_cfg.
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max $outside [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_edge -max $outside [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ro_edge -max $outside [get_ports {scan_in[4] scan_in[5]}]
set_input_delay {*}$ro_edge -min 0.0 [get_ports {scan_in[4] scan_in[5]}]
set_output_delay {*}$ro_edge -max $outside [get_ports {scan_out[4] scan_out[5]}]
set_output_delay {*}$ro_edge -min 0.0 [get_ports {scan_out[4] scan_out[5]}]
set_input_delay {*}$tx_edge -max $outside [get_ports scan_in[6]]
set_input_delay {*}$tx_edge -min 0.0 [get_ports scan_in[6]]
set_output_delay {*}$tx_edge -max $outside [get_ports scan_out[6]]
set_output_delay {*}$tx_edge -min 0.0 [get_ports scan_out[6]]
set_input_delay {*}$cfg_edge -max $outside [get_ports scan_in[7]]
set_input_delay {*}$cfg_edge -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$cfg_edge -max $outside [get_ports scan_out[7]]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports scan_out[7]]

# CLOCK CROSSINGS
# Chains never leave their domain, but the kit's scan flops keep their functional data checks while they
# shift, so the functional crossings stay timed here. The clocks remain asynchronous, each direction is
# bounded by the shift period without clock latency, and hold between them is not checked.

# hit FIFO pointers and words, and the discard request back
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_ro] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_core]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ro]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ro]

# event FIFO pointers and records, and the discard request back
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# ring handshake with its payload, clock enable and pending access into the core, acknowledge and read data back
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# CHIP RESET
set reset_ends [concat [all_registers -async_pins] [get_cells {u_clock_reset.u_request_sync.stage1* \
  u_event_fifo.u_fifo.g_read_reset_sync.u_open_sync.stage1* u_tx.u_open_sync.stage1*}]]
# In test mode rst_n bypasses the reset synchronizers and is held inactive while the chains shift, so its
# assertion into the clear pin of every flop and into the serializer, event FIFO and core soft reset request
# synchronizers that the bypassed resets feed is bounded by the period and its removal is not timed.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_ends
set_false_path -hold -from [get_ports rst_n] -to $reset_ends
