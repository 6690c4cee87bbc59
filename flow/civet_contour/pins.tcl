# civet_contour pins, on the west and east edges between the store pairs
source $::env(CIVET_LIB)/civet.tcl

proc civet_return {index} {
  concat [civet_bus ret${index}_valid] [civet_bus ret${index}_ref] [civet_bus ret${index}_cap]
}

# Returns level with the convolution partitions' own return pins. u_conv0
# and u_conv2 sit north of the centre line, u_conv1 and u_conv3 south.
set centre [expr {[[[ord::get_db_block] getDieArea] dy] / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
civet_place_pins [civet_return 0] west M4 [expr {$centre + 6.9}] [expr {$centre + 25.9}]
civet_place_pins [civet_return 1] west M4 [expr {$centre - 25.9}] [expr {$centre - 6.9}]
civet_place_pins [civet_return 2] east M4 [expr {$centre + 6.9}] [expr {$centre + 25.9}]
civet_place_pins [civet_return 3] east M4 [expr {$centre - 25.9}] [expr {$centre - 6.9}]

# Site control and records face the sequencer and the record FIFO in hw
set west_middle [concat [civet_bus site_start] [civet_bus site_tag] [civet_bus site_err] \
  [civet_bus released] [civet_bus rec_valid] [civet_bus rec_ready] [civet_bus rec_data]]
civet_place_pins $west_middle west M4 [expr {$centre - 5.9}] [expr {$centre + 5.9}]

# The configuration link comes from the register port in he
set east_middle [concat [civet_bus cfg_req] [civet_bus cfg_we] [civet_bus cfg_addr] \
  [civet_bus cfg_wdata] [civet_bus cfg_ack] [civet_bus cfg_rdata] [civet_bus clk] \
  [civet_bus rst_n] [civet_bus scan_en] [civet_bus scan_in] [civet_bus scan_out]]
civet_place_pins $east_middle east M4 [expr {$centre - 5.9}] [expr {$centre + 5.9}]
