# Before the tree: SRAM clock pins off the net, clock wires on M5
source $::env(CIVET_LIB)/clock.tcl

set ::civet_detached [civet_detach_sram_clocks]

# The platform's clock wire estimate (51 ohm/um) is far above M5's, where
# the tree's upper levels are routed.
set_wire_rc -clock -layer M5

# The tree is built for 50 ps of clock transition at SS, below the 70 ps
# limit, because the ECO stepping may only resize clock cells.
set_max_transition -clock_path $::env(CIVET_CLOCK_SLEW) [all_clocks]
