# civet_contour, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Shift mode holds scan_en at 1 for the whole mode
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their arcs take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Slew limits
set_max_transition 140 [current_design]
set_max_transition -clock_path 70 [get_clocks clk]

# Loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets
set outside [at_mean_arrival clk]

# Link ports keep their functional budgets, which are set by the channel
set link_inputs [get_ports {rst_n ret*_valid ret*_ref[*] ret*_cap[*] site_start site_tag[*] site_err[*] rec_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 110 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set link_outputs [get_ports {released rec_valid rec_data[*] cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -max 80 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan chains: the top's 4 ns shift budget plus the wire across the die
set_input_delay {*}$outside -max 4100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
