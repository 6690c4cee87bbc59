# civet_conv pins, all on the east edge facing the contour partition
source $::env(CIVET_LIB)/civet.tcl

# The frame's south end lies at the die's centre line in every copy, so the
# returns sit there, level with the contour partition's pins.
civet_place_pins [concat [civet_bus ret_valid] [civet_bus ret_ref] [civet_bus ret_cap]] east M4 1.0 20.0

# Site control and the configuration link
set control [concat [civet_bus run] [civet_bus busy] [civet_bus cfg_req] [civet_bus cfg_we] \
  [civet_bus cfg_addr] [civet_bus cfg_wdata] [civet_bus cfg_ack] [civet_bus cfg_rdata]]
civet_place_pins $control east M4 21.0 33.0

# Tile broadcast, captured bits toward the captured banks in the south
civet_place_pins [concat [civet_bus tin_cap] [civet_bus tin_valid] [civet_bus tin_first] \
  [civet_bus tin_ref]] east M4 34.0 53.0

# Clock, reset and scan
civet_place_pins [concat [civet_bus clk] [civet_bus rst_n] [civet_bus scan_en] \
  [civet_bus scan_in] [civet_bus scan_out]] east M4 54.0 57.0
