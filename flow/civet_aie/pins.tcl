# civet_aie pins. West and east pins are on M6 and north and south pins on
# M7, which the top owns over the partitions.
source $::env(CIVET_LIB)/civet.tcl

# Pins over one channel's width on the vertical layers M3, M5 and M7, on
# their tracks, two pitches apart on each layer, evenly spread along the
# channel with the layers mixed. M5 pins keep clear of the channel's M5
# straps (VDD and VSS, 0.216 um at 1.35 and 4.05 um in every 5.4 um from
# the core's west edge, as the power grid script draws them).
proc civet_place_channel_pins {names edge from to core_west {m7_from ""} {m7_to ""}} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set height [expr {[$die dy] / double($micron)}]
  set margin 0.1
  set candidates {}
  foreach {layer offset} {M3 0.009 M5 0.012 M7 0.016} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {[$tech_layer getPitch] / double($micron)}]
    set step [expr {2 * $pitch}]
    set low $from
    set high $to
    if {$layer eq "M7" && $m7_from ne ""} {
      set low $m7_from
      set high $m7_to
    }
    set first [expr {int(ceil(($low + $margin - $offset) / $step))}]
    for {set k $first} {$offset + $k * $step <= $high - $margin} {incr k} {
      set x [expr {$offset + $k * $step}]
      # Over the contour partition, M7 pins keep clear of the top's M7
      # landing straps (0.544 um, one above each of the partition's M5
      # straps, every 2.7 um from its west edge)
      if {$layer eq "M7" && ($x < $from || $x > $to)} {
        set phase [expr {fmod($x - $::civet_contour_west, 2.7)}]
        if {$phase < 0.45 || $phase > 2.25} {
          continue
        }
      }
      if {$layer eq "M5"} {
        set phase [expr {fmod($x - $core_west, 5.4)}]
        if {($phase > 1.15 && $phase < 1.80) || ($phase > 3.85 && $phase < 4.50)} {
          continue
        }
      }
      lappend candidates [list $x $layer [expr {[$tech_layer getWidth] / double($micron)}]]
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  set count [llength $names]
  set available [llength $candidates]
  if {$available < $count} {
    error "civet: $count pins do not fit over the channel from $from to $to ($available places)"
  }
  set index 0
  foreach name $names {
    lassign [lindex $candidates [expr {int(($index + 0.5) * $available / $count)}]] x layer width
    set depth [expr {4 * $width}]
    switch $edge {
      south { set location [list $x 0] }
      north { set location [list $x $height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $depth] \
      -force_to_die_boundary
    incr index
  }
  puts "civet: [llength $names] pins on the $edge edge from $from to $to, $available places"
}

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
# rec_tready, the group's only input, comes first, nearest hw: its
# external driver (a BUFx2 in the constraints) drives the wire from the pin
# to the first row, which no buffer can shorten. At the group's far end,
# 66 um above the centre line, that wire gave the port 124.8 ps at SS,
# over the second stepping's 100 ps limit, and each stepping round buffered
# its net once more (twelfth pass).
set records [concat [civet_bus rec_tready] [civet_bus rec_tvalid] [civet_bus rec_tdata]]
civet_place_pins $records west M6 [expr {$middle_y + 41}] [expr {$middle_y + 66}]

# Register port on the east edge, around he
set register [concat [civet_bus reg_req] [civet_bus reg_we] [civet_bus reg_addr] \
  [civet_bus reg_wdata] [civet_bus reg_ack] [civet_bus reg_rdata]]
civet_place_pins $register east M6 [expr {$middle_y - 20}] [expr {$middle_y + 20}]

# Stream in on the north edge over cw (bits 255:0) and ce (511:256 and
# valid), each half over its channel's own width on M3, M5 and M7, and on
# M7 also over the contour partition beside it. Spread over 40 um of M7 on
# both sides, the fan-in overflowed global routing at the four stream ends
# while the router held 10% of M6 and M7 in reserve (second pass); within
# the channel alone, the pins crowded the detailed router at the north
# ends (fourth pass).
set cw_span [list [expr {$core_west + $conv_width}] [expr {$core_west + $conv_width + $channel}]]
set ce_west [expr {$core_west + $conv_width + $channel + $contour_width}]
set ce_span [list $ce_west [expr {$ce_west + $channel}]]
# The M7 pins may also stand CIVET_STREAM_PIN_SPREAD um over the contour
# partition beside their channel, which the top owns on M7, clear of the
# scan ports on the convolution partitions' side.
set spread $::env(CIVET_STREAM_PIN_SPREAD)
set ::civet_contour_west [expr {$core_west + $conv_width + $channel}]
set cw_m7 [list [lindex $cw_span 0] [expr {[lindex $cw_span 1] + $spread}]]
set ce_m7 [list [expr {[lindex $ce_span 0] - $spread}] [lindex $ce_span 1]]
set stream_in [civet_bus strm_in_data]
civet_place_channel_pins [lrange $stream_in 0 255] north {*}$cw_span $core_west {*}$cw_m7
civet_place_channel_pins [concat [lrange $stream_in 256 511] [civet_bus strm_in_valid]] north \
  {*}$ce_span $core_west {*}$ce_m7

# Stream out on the south edge, the same way
set stream_out [civet_bus strm_out_data]
civet_place_channel_pins [lrange $stream_out 0 255] south {*}$cw_span $core_west {*}$cw_m7
civet_place_channel_pins [concat [lrange $stream_out 256 511] [civet_bus strm_out_valid]] south \
  {*}$ce_span $core_west {*}$ce_m7

# Clock ports at the south end of their home channels, where their trunks
# start: clk under cw, strm_clk under ce
set cw_west [lindex $cw_span 0]
set ce_east [lindex $ce_span 1]
civet_place_pins [civet_bus clk] south M7 [expr {$cw_west - 1.2}] [expr {$cw_west - 0.2}]
civet_place_pins [civet_bus strm_clk] south M7 [expr {$ce_west - 1.2}] [expr {$ce_west - 0.2}]

# Scan ports of each convolution partition on the edge nearest its scan
# pins, beside the channel but clear of the stream pins
proc civet_chain_ports {first last} {
  concat [lrange [civet_bus scan_in] $first $last] [lrange [civet_bus scan_out] $first $last]
}
civet_place_pins [civet_chain_ports 0 3] north M7 [expr {$cw_west - 10}] [expr {$cw_west - 1.5}]
civet_place_pins [civet_chain_ports 4 7] south M7 [expr {$cw_west - 10}] [expr {$cw_west - 1.5}]
civet_place_pins [civet_chain_ports 8 11] north M7 [expr {$ce_east + 1.5}] [expr {$ce_east + 10}]
civet_place_pins [civet_chain_ports 12 15] south M7 [expr {$ce_east + 1.5}] [expr {$ce_east + 10}]

# Resets, scan enable and the chains of the contour partition and the top
# on the south edge under the contour partition
set test [concat [civet_bus rst_n] [civet_bus strm_rst_n] [civet_bus scan_en] \
  [civet_chain_ports 16 23]]
civet_place_pins $test south M7 [expr {$middle_x - 8}] [expr {$middle_x + 8}]
