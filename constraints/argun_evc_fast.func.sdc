# CLOCKS
create_clock -name clk_core -period 8.0 [get_ports clk_core]
create_clock -name clk_ro -period 12.5 [get_ports clk_ro]
create_clock -name clk_tx -period 8.0 [get_ports clk_tx]
create_clock -name clk_cfg -period 100.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_ro]
set_clock_uncertainty -setup 0.24 [get_clocks clk_tx]
set_clock_uncertainty -setup 3.0 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: the scan multiplexers, the reset bypass and the test enable of the root gate are held off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# hit ports, north
set ro_edge [at_mean_arrival clk_ro]
set hit_inputs [get_ports {hit*_data* hit*_valid}]
set_input_delay {*}$ro_edge -max 5.6 $hit_inputs
set_input_delay {*}$ro_edge -min 0.0 $hit_inputs
set_output_delay {*}$ro_edge -max 5.0 [get_ports hit*_ready]
set_output_delay {*}$ro_edge -min 0.0 [get_ports hit*_ready]

# serializer, south
set tx_edge [at_mean_arrival clk_tx]
set_output_delay {*}$tx_edge -max 4.0 [get_ports {evt_data* evt_valid evt_last}]
set_output_delay {*}$tx_edge -min 0.0 [get_ports {evt_data* evt_valid evt_last}]
set_input_delay {*}$tx_edge -max 3.6 [get_ports evt_ready]
set_input_delay {*}$tx_edge -min 0.0 [get_ports evt_ready]

# register ring, south
set cfg_edge [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_edge -max 40.0 [get_ports {cfg_sdi cfg_stb}]
set_input_delay {*}$cfg_edge -min 0.0 [get_ports {cfg_sdi cfg_stb}]
set_output_delay {*}$cfg_edge -max 40.0 [get_ports cfg_sdo]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports cfg_sdo]

# scan ports
# The kit's scan flops check their scan data pin whatever scan_en holds, so the chain ends are timed here
# too, at a quarter of their own clock's period. Chains 0 to 3 shift on clk_core, 4 and 5 on clk_ro,
# 6 on clk_tx and 7 on clk_cfg.
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_edge -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ro_edge -max 3.125 [get_ports {scan_in[4] scan_in[5]}]
set_input_delay {*}$ro_edge -min 0.0 [get_ports {scan_in[4] scan_in[5]}]
set_output_delay {*}$ro_edge -max 3.125 [get_ports {scan_out[4] scan_out[5]}]
set_output_delay {*}$ro_edge -min 0.0 [get_ports {scan_out[4] scan_out[5]}]
set_input_delay {*}$tx_edge -max 2.0 [get_ports scan_in[6]]
set_input_delay {*}$tx_edge -min 0.0 [get_ports scan_in[6]]
set_output_delay {*}$tx_edge -max 2.0 [get_ports scan_out[6]]
set_output_delay {*}$tx_edge -min 0.0 [get_ports scan_out[6]]
set_input_delay {*}$cfg_edge -max 25.0 [get_ports scan_in[7]]
set_input_delay {*}$cfg_edge -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$cfg_edge -max 25.0 [get_ports scan_out[7]]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports scan_out[7]]

# CLOCK CROSSINGS
# The four clocks are asynchronous. Every crossing passes a two-stage synchronizer, a Gray pointer or
# words held under a synchronized handshake, so each direction is bounded by the shorter of the two
# periods, without clock latency, and hold between unrelated clocks is not checked. At 125 MHz the
# core's 8 ns period is the shorter one on every crossing of clk_core.

# hit FIFOs: Gray write pointers and stored words into the core, read pointers, the discard request and the
# core reset, which closes the hit ports, back
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ro] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ro]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ro]

# event FIFO: Gray write pointer and stored records to the serializer, read pointer and discard request back
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# ring: handshake request with its held payload, clock enable, pending access and soft reset into the core,
# acknowledge and read data back
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# ring soft resets into the reset synchronizers of the readout and serializer domains, the core soft reset
# also into the one that closes the hit ports
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_ro]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_ro]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_tx]

# CHIP RESET
# rst_n is asynchronous and clears the reset synchronizers, so its assertion into them is bounded by
# the shortest period and its removal is not timed against any clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_clock_reset.u_*reset.stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_clock_reset.u_*reset.stage*]
