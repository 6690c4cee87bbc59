# civet_conv, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
set clk_period 943
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their arcs take twice the derate
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Slew limits
set_max_transition 140 [current_design]
set_max_transition -clock_path 70 [get_clocks clk]

# Loads and drivers. The flow (CIVET_FLOW) leaves the driving cell out,
# because the abstracts are written from its copy of this file and a driver
# on clk would be counted into every arc of the views. Sign-off reads this
# file directly and gets the driver.
set_load 5 [all_outputs]
if {![info exists ::env(CIVET_FLOW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets
set outside [at_mean_arrival clk]

# Every port is registered on both sides of the channel. An input budget is
# the far flop's clock-to-output plus the wire across the channel, an output
# budget the wire plus the far flop's setup.
set link_inputs [get_ports {rst_n tin_* run cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 110 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set link_outputs [get_ports {busy ret_valid ret_ref[*] ret_cap[*] cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -max 80 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan ports are wired to the top's pins without a register, so they take
# the top's scan budget plus the wire across the die.
set scan_ports_in [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 570 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max 570 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en is left free so that the gated array registers stay clocked and
# the shift paths get hold repair. It is static in functional operation and
# switches only between shift and capture, so it is bounded like an
# asynchronous input instead of timed against clk. The bound ignores clock
# latency, so its input delay is taken at the ideal edge.
set_input_delay -clock clk 0 [get_ports scan_en]
set_max_delay 700 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
