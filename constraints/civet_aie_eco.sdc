# civet_aie, second stepping (ps, fF)

# Base constraints of the mode: functional unless CIVET_MODE is shift
set base_sdc civet_aie.sdc
if {[info exists ::env(CIVET_MODE)] && $::env(CIVET_MODE) eq "shift"} {
  set base_sdc civet_aie_shift.sdc
}
source [file join [file dirname [info script]] $base_sdc]

# Hold uncertainty
set_clock_uncertainty -hold 10 [get_clocks {clk strm_clk}]

# Slew limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 55 [get_clocks {clk strm_clk}]
