# civet_aie clock structure: trunks, roots, crossings and channel taps
source $::env(CIVET_LIB)/pre_cts.tcl
source $::env(CIVET_ROOT)/flow/civet_aie/channels.tcl

set ::civet_block [ord::get_db_block]
set ::civet_micron [$::civet_block getDbUnitsPerMicron]
set ::civet_span [expr {$::env(CIVET_CLOCK_SPAN) * $::civet_micron}]

# A clock buffer at a point (DBU) driving a new net from a feed net
proc civet_tree_buffer {master_name name feed x y} {
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $::civet_block $master $name]
  set net [odb::dbNet_create $::civet_block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Repeaters from a feed at one point to a buffer at another, one for each
# CIVET_CLOCK_SPAN um of Manhattan distance, then the buffer itself
proc civet_tree_wire {name feed from to master} {
  lassign $from x0 y0
  lassign $to x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {int(ceil(double($distance) / $::civet_span)) - 1}]
  set net $feed
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set net [civet_tree_buffer $::env(CIVET_CLOCK_REPEATER) ${name}_r$stage $net \
      [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
  }
  return [civet_tree_buffer $master $name $net $x1 $y1]
}

# Point inside a box (DBU), a given distance from its edges
proc civet_clamp {point box margin} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [list [expr {min(max($x, $x0 + $margin), $x1 - $margin)}] \
    [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]]
}

# Region of a sink: its channel, and its half of cw or ce
proc civet_sink_region {iterm channels middle} {
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set reach [expr {2 * $::civet_micron}]
  foreach channel {hw he cw ce} {
    lassign [dict get $channels $channel] x0 y0 x1 y1
    if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
      if {$channel in {cw ce}} {
        return [expr {$y >= $middle ? "${channel}_north" : "${channel}_south"}]
      }
      return $channel
    }
  }
  error "civet: clock sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies in no channel"
}

set channels [civet_channel_boxes]
set core [$::civet_block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set margin [expr {$::civet_micron}]
foreach channel {cw ce} {
  lassign [dict get $channels $channel] x0 y0 x1 y1
  set centre($channel) [expr {($x0 + $x1) / 2}]
}

# Each clock enters at the south end of its home channel and runs up it to
# a root level with hw and he. The root feeds the taps of its own channel
# and, across the contour partition on M6, a second root in the other
# channel. The partition is crossed only there, beside the tile broadcast.
set plan {
  clk      cw ce {cw_north cw_south hw} {ce_north ce_south he}
  strm_clk ce cw {ce_north ce_south}    {cw_north cw_south}
}
set ::civet_tap_nets {}
set ::civet_regions {}
set ::civet_partition_pins {}
set ::civet_crossings {}
foreach {clock home away home_regions away_regions} $plan {
  set port [$::civet_block findBTerm $clock]
  set port_net [$port getNet]

  # Sinks by region. The partitions' clock pins are kept apart: their own
  # registers are clocked a view's insertion delay after the pin, so each
  # pin gets a branch of its own from its channel's root.
  set sinks [dict create]
  set partition_pins {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set region [civet_sink_region $iterm $channels $middle]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins [list $iterm $region]
      continue
    }
    dict lappend sinks $region $iterm
  }

  # Port driver and trunk up the home channel
  set entry [list $centre($home) [expr {[$core yMin] + $margin}]]
  set port_driver [civet_tree_buffer $::env(CIVET_CLOCK_ROOT_BUFFER) clkport_$clock $port_net {*}$entry]
  set root_point [list $centre($home) $middle]
  set roots($home) [civet_tree_wire clkroot_${clock}_$home $port_driver $entry $root_point \
    $::env(CIVET_CLOCK_ROOT_BUFFER)]
  set points($home) $root_point

  # Crossing to the other channel's root
  lassign [dict get $channels $home] hx0 - hx1 -
  lassign [dict get $channels $away] ax0 - ax1 -
  set launch [list [expr {$centre($home) < $centre($away) ? $hx1 - $margin : $hx0 + $margin}] $middle]
  set land [list [expr {$centre($home) < $centre($away) ? $ax0 + $margin : $ax1 - $margin}] $middle]
  set launch_net [civet_tree_buffer $::env(CIVET_CLOCK_ROOT_BUFFER) clkcross_${clock}_launch \
    $roots($home) {*}$launch]
  set land_net [civet_tree_buffer $::env(CIVET_CLOCK_ROOT_BUFFER) clkcross_${clock}_land \
    $launch_net {*}$land]
  lappend ::civet_crossings [$launch_net getName]
  set roots($away) [civet_tree_buffer $::env(CIVET_CLOCK_ROOT_BUFFER) clkroot_${clock}_$away \
    $land_net $centre($away) $middle]
  set points($away) [list $centre($away) $middle]

  # A tap at the centre of each region's sinks, fed from its channel's root
  foreach {side regions} [list $home $home_regions $away $away_regions] {
    foreach region $regions {
      if {![dict exists $sinks $region]} {
        error "civet: no $clock sinks in $region"
      }
      set x 0.0
      set y 0.0
      set members [dict get $sinks $region]
      foreach iterm $members {
        set x [expr {$x + [[$iterm getBBox] xCenter]}]
        set y [expr {$y + [[$iterm getBBox] yCenter]}]
      }
      set count [llength $members]
      set region_box [dict get $channels [lindex [split $region _] 0]]
      set tap_point [civet_clamp [list [expr {$x / $count}] [expr {$y / $count}]] $region_box $margin]
      set tap_net [civet_tree_wire clktap_${clock}_$region $roots($side) $points($side) $tap_point \
        $::env(CIVET_CLOCK_TAP_BUFFER)]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $tap_net
      }
      lappend ::civet_tap_nets [$tap_net getName]
      lappend ::civet_regions [list $clock $region clktap_${clock}_$region [llength $members]]
      puts [format "civet: %s %-8s tap at %7.2f %7.2f for %4d sinks" $clock $region \
        [expr {[lindex $tap_point 0] / double($::civet_micron)}] \
        [expr {[lindex $tap_point 1] / double($::civet_micron)}] $count]
    }
  }

  # A branch from the channel's root to a buffer beside each partition pin
  foreach pair $partition_pins {
    lassign $pair iterm region
    set side [lindex [split $region _] 0]
    if {$side ni {cw ce}} {
      error "civet: partition clock pin [[$iterm getInst] getName]/clk beside $side"
    }
    set inst_name [[$iterm getInst] getName]
    set pin_point [civet_clamp [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]] \
      [dict get $channels $side] $margin]
    set name clkpin_${clock}_$inst_name
    set pin_net [civet_tree_wire $name $roots($side) $points($side) $pin_point \
      $::env(CIVET_CLOCK_TAP_BUFFER)]
    $iterm disconnect
    $iterm connect $pin_net
    set first [expr {[$::civet_block findInst ${name}_r1] ne "NULL" ? "${name}_r1" : $name}]
    lappend ::civet_partition_pins [list $clock $region $inst_name [[$iterm getInst] getMaster] $first]
    puts "civet: $clock $inst_name clock pin on its own branch from the $side root"
  }
}

# The crossings keep a wide, spaced rule through routing, on the layers
# that cross the contour partition. With M5 in the rule, the router left
# 12 Rect Only markers on M5 at the crossings' ends (fourth pass), where a
# double-width M5 wire drops to the repeaters' pins.
create_ndr -name civet_clock_crossing -spacing {M6:M7 *2} -width {M6:M7 *2}
foreach net_name $::civet_crossings {
  assign_ndr -ndr civet_clock_crossing -net $net_name
}

# The tree builder works below the taps only, and below each clock gate,
# whose gated net gets no tree unless it is listed
set clock_nets $::civet_tap_nets
foreach inst [$::civet_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[[$clock_pin getNet] getName] in $::civet_tap_nets} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $clock_nets " "]]
puts "civet: tree builder on [llength $clock_nets] nets"
