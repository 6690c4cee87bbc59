# civet_aie, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clocks. No path joins clk and strm_clk, as in functional mode.
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name strm_clk -period 10000 [get_ports strm_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk strm_clk}]
set_clock_uncertainty -hold 5 [get_clocks {clk strm_clk}]

# Shift mode. OpenSTA passes no edge through an ICG with SE held at 1, so
# the gated array registers are untimed here and sign-off times them.
set_case_analysis 1 [get_ports scan_en]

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

# Core ports, 4 ns each way
set core [at_mean_arrival clk]
set core_inputs [get_ports {ref_tdata[*] ref_tvalid ref_tlast ref_tuser[*] cap_tdata[*] cap_tvalid cap_tlast cap_tuser[*] rec_tready reg_we reg_addr[*] reg_wdata[*]}]
set core_outputs [get_ports {ref_tready cap_tready rec_tdata[*] rec_tvalid}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Stream ports, 4 ns each way
set stream [at_mean_arrival strm_clk]
set stream_inputs [get_ports {strm_in_data[*] strm_in_valid scan_in[22] scan_in[23]}]
set stream_outputs [get_ports {strm_out_data[*] strm_out_valid scan_out[22] scan_out[23]}]
set_input_delay {*}$stream -max 4000 $stream_inputs
set_input_delay {*}$stream -min 0 $stream_inputs
set_output_delay {*}$stream -max 4000 $stream_outputs
set_output_delay {*}$stream -min 0 $stream_outputs

# reg_req enters a two-flop synchronizer, so it is bounded by one core
# period and has no hold check.
set_input_delay -clock clk 0 [get_ports reg_req]
set_max_delay 943 -ignore_clock_latency -from [get_ports reg_req]
set_false_path -hold -from [get_ports reg_req]

# reg_ack and reg_rdata go to the host's own synchronizer, so they are
# bounded by one core period, which replaces the zero output delay, and
# have no hold check.
set_output_delay -clock clk 0 [get_ports {reg_ack reg_rdata[*]}]
set_max_delay 943 -ignore_clock_latency -to [get_ports {reg_ack reg_rdata[*]}]
set_false_path -hold -to [get_ports {reg_ack reg_rdata[*]}]

# Resets are asserted at any time and pass a synchronizer in their own
# domain, so they are bounded by one core period and have no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock strm_clk 0 [get_ports strm_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n strm_rst_n}]
set_false_path -hold -from [get_ports {rst_n strm_rst_n}]
