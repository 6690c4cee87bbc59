# civet_aie pins. West and east pins are on M6 and north and south pins on
# M7, which the top owns over the partitions.
source $::env(CIVET_LIB)/civet.tcl

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set middle_y [expr {[$die dy] / 2.0 / $micron}]
set middle_x [expr {[$die dx] / 2.0 / $micron}]

# Channel centres, from the partitions' widths
set core [[ord::get_db_block] getCoreArea]
set core_west [expr {[$core xMin] / double($micron)}]
set core_width [expr {[$core dx] / double($micron)}]
set conv_width [expr {[[[lindex [civet_instances civet_conv] 0] getMaster] getWidth] / double($micron)}]
set contour_width [expr {[[[civet_instance civet_contour *u_contour] getMaster] getWidth] / double($micron)}]
set channel [expr {($core_width - 2 * $conv_width - $contour_width) / 2}]
set cw [expr {$core_west + $conv_width + $channel / 2}]
set ce [expr {$core_west + $conv_width + $channel + $contour_width + $channel / 2}]

# Tile inputs and records on the west edge, around hw
set tiles [concat [civet_bus ref_tdata] [civet_bus ref_tvalid] [civet_bus ref_tlast] \
  [civet_bus ref_tuser] [civet_bus ref_tready]]
civet_place_pins $tiles west M6 [expr {$middle_y + 1}] [expr {$middle_y + 40}]
set captured [concat [civet_bus cap_tdata] [civet_bus cap_tvalid] [civet_bus cap_tlast] \
  [civet_bus cap_tuser] [civet_bus cap_tready]]
civet_place_pins $captured west M6 [expr {$middle_y - 40}] [expr {$middle_y - 1}]
set records [concat [civet_bus rec_tdata] [civet_bus rec_tvalid] [civet_bus rec_tready]]
civet_place_pins $records west M6 [expr {$middle_y + 41}] [expr {$middle_y + 66}]

# Register port on the east edge, around he
set register [concat [civet_bus reg_req] [civet_bus reg_we] [civet_bus reg_addr] \
  [civet_bus reg_wdata] [civet_bus reg_ack] [civet_bus reg_rdata]]
civet_place_pins $register east M6 [expr {$middle_y - 20}] [expr {$middle_y + 20}]

# Stream in on the north edge over cw (bits 255:0) and ce (511:256 and
# valid), each half within 20 um of its first stage
set stream_in [civet_bus strm_in_data]
civet_place_pins [lrange $stream_in 0 255] north M7 [expr {$cw - 20}] [expr {$cw + 20}]
civet_place_pins [concat [lrange $stream_in 256 511] [civet_bus strm_in_valid]] north M7 \
  [expr {$ce - 20}] [expr {$ce + 20}]

# Stream out on the south edge, the same way
set stream_out [civet_bus strm_out_data]
civet_place_pins [lrange $stream_out 0 255] south M7 [expr {$cw - 20}] [expr {$cw + 20}]
civet_place_pins [concat [lrange $stream_out 256 511] [civet_bus strm_out_valid]] south M7 \
  [expr {$ce - 20}] [expr {$ce + 20}]

# Clocks, resets and scan on the south edge under the contour partition
set test [concat [civet_bus clk] [civet_bus strm_clk] [civet_bus rst_n] [civet_bus strm_rst_n] \
  [civet_bus scan_en] [civet_bus scan_in] [civet_bus scan_out]]
civet_place_pins $test south M7 [expr {$middle_x - 8}] [expr {$middle_x + 8}]
