# civet_aie, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks. No functional path joins clk and strm_clk, and every crossing
# into either domain starts at an asynchronous port, so no clock groups are
# needed.
set clk_period 943
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name strm_clk -period 1000 [get_ports strm_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk strm_clk}]
set_clock_uncertainty -hold 5 [get_clocks {clk strm_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Slew limits
set_max_transition 140 [current_design]
set_max_transition -clock_path 70 [get_clocks {clk strm_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set stream [at_mean_arrival strm_clk]

# Tile inputs and records (west edge)
set tile_inputs [get_ports {ref_tdata[*] ref_tvalid ref_tlast ref_tuser[*] cap_tdata[*] cap_tvalid cap_tlast cap_tuser[*] rec_tready}]
set_input_delay {*}$core -max 380 $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs
set tile_outputs [get_ports {ref_tready cap_tready rec_tdata[*] rec_tvalid}]
set_output_delay {*}$core -max 425 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs

# Register port (east edge). The data is held while reg_req is high and is
# sampled in clk after the request has passed the synchronizer.
set register_inputs [get_ports {reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core -max 470 $register_inputs
set_input_delay {*}$core -min 0 $register_inputs

# reg_req enters a two-flop synchronizer, so it is bounded by one core
# period and has no hold check.
set_input_delay -clock clk 0 [get_ports reg_req]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports reg_req]
set_false_path -hold -from [get_ports reg_req]

# reg_ack and reg_rdata go to the host's own synchronizer, so they are
# bounded by one core period, which replaces the zero output delay, and
# have no hold check.
set_output_delay -clock clk 0 [get_ports {reg_ack reg_rdata[*]}]
set_max_delay $clk_period -ignore_clock_latency -to [get_ports {reg_ack reg_rdata[*]}]
set_false_path -hold -to [get_ports {reg_ack reg_rdata[*]}]

# Resets are asserted at any time and pass a synchronizer in their own
# domain, so they are bounded by one core period and have no hold check.
# These bounds and those of reg_req, reg_ack, reg_rdata and scan_en start at
# the ideal clock edge, because a reference pin would add the tree's
# latency to a bound that ignores it (the top's tree is about 600 ps).
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock strm_clk 0 [get_ports strm_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n strm_rst_n}]
set_false_path -hold -from [get_ports {rst_n strm_rst_n}]

# Stream pass-through (north to south)
set_input_delay {*}$stream -max 550 [get_ports {strm_in_data[*] strm_in_valid}]
set_input_delay {*}$stream -min 0 [get_ports {strm_in_data[*] strm_in_valid}]
set_output_delay {*}$stream -max 500 [get_ports {strm_out_data[*] strm_out_valid}]
set_output_delay {*}$stream -min 0 [get_ports {strm_out_data[*] strm_out_valid}]

# Scan chains 0 to 21 are in clk, 22 and 23 in strm_clk. They carry data
# only in shift, so here they get half a period each way, which keeps the
# paths constrained and the shift hold repaired.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set_input_delay {*}$core -max 470 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 470 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$stream -max 500 [get_ports {scan_in[22] scan_in[23]}]
set_input_delay {*}$stream -min 0 [get_ports {scan_in[22] scan_in[23]}]
set_output_delay {*}$stream -max 500 [get_ports {scan_out[22] scan_out[23]}]
set_output_delay {*}$stream -min 0 [get_ports {scan_out[22] scan_out[23]}]

# scan_en is left free so that the gated array registers stay clocked and
# the shift paths get hold repair. It is static in functional operation,
# switches only between shift and capture and reaches both domains, so it
# is bounded like an asynchronous input instead of timed against a clock.
set_input_delay -clock clk 0 [get_ports scan_en]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
