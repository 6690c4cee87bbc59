# civet_aie: one round of the top's second stepping (mk/top_eco.mk). It is
# the closing stage's round (eco/top_closing.tcl) with four changes.
#
# Setup repair removes no buffer. In the seventh pass the first round's
# repair_timing -setup removed a buffer on its second pass and the
# incremental global route then stopped with GRT-0703 (no segment of the
# routing connects to the pin position). The closing stage keeps its own
# script, whose database sign-off judges.
#
# Setup is repaired to ECO_SETUP_MARGIN ps where that is set, in place of
# the partitions' 2 ps (eco/lib.tcl). In the seventh pass each round's
# routed extraction read setup worse than its repair had estimated: by
# 24 ps in the first round (567 cells added), 8 ps in the second and
# 11.6 ps in the third, which repaired to a 10 ps margin and ended at
# -3.9 ps.
#
# A partition's output pin gets a buffer beside it where its net is slow
# and no load stands near the pin (top_eco_buffer_partition_outputs).
#
# Ports count in the transitions. The procedures of eco/lib.tcl read the
# pins of cells only, and in the seventh pass sign-off found five ports
# over the stepping's 100 ps that no round had reported: the input
# rec_tready (132 ps) and the outputs rec_tvalid, rec_tdata[57], [55] and
# [54] (113 to 103 ps). Their pins stand on the west edge beside u_conv0,
# 60 um from the nearest row. A round now reports the ports and resizes
# the driver of an output port's net like any other data net's; an input
# port's net has no driver in the block.
if {[info exists ::env(ECO_SETUP_MARGIN)] && ![string is double -strict $::env(ECO_SETUP_MARGIN)]} {
  error "top_eco_round: ECO_SETUP_MARGIN is not a number"
}
rename repair_timing eco_repair_timing_with_removal
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal
    set at [lsearch -exact $args -setup_margin]
    if {$at >= 0 && [info exists ::env(ECO_SETUP_MARGIN)]} {
      lset args [expr {$at + 1}] $::env(ECO_SETUP_MARGIN)
    }
  }
  eco_repair_timing_with_removal {*}$args
}

# The procedures below take the place of eco/lib.tcl's, which
# eco/top_closing.tcl sources first and then calls this
proc top_eco_overrides {} {
  # A port's worst slew. OpenSTA's slew_max of a port is its falling
  # slew alone (rec_tready: 99.2 ps, against 132.0 ps rising in
  # report_check_types); of a cell's pin it is the worse of the two.
  proc top_eco_port_slew {port} {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    if {$rise eq "" || $fall eq ""} {
      return ""
    }
    return [expr {max($rise, $fall)}]
  }

  # Ports with their slew at the slow corner and their net, clock ports apart
  proc top_eco_port_slews {} {
    set block [ord::get_db_block]
    set clock_nets {}
    foreach net [sta::find_all_clk_nets] {
      dict set clock_nets [$net getName] 1
    }
    set ports {}
    foreach port [get_ports *] {
      set slew [top_eco_port_slew $port]
      if {$slew eq ""} {
        continue
      }
      set name [get_full_name $port]
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "top_eco_round: port $name has no net in the database"
      }
      set net [$bterm getNet]
      dict set ports $name [list $slew $net [dict exists $clock_nets [$net getName]]]
    }
    return $ports
  }

  rename eco_net_slew eco_net_slew_pins
  proc eco_net_slew {net} {
    set worst [eco_net_slew_pins $net]
    foreach bterm [$net getBTerms] {
      set slew [top_eco_port_slew [lindex [get_ports [$bterm getName]] 0]]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    return $worst
  }

  rename eco_slow_nets eco_slow_nets_pins
  proc eco_slow_nets {limit clock_pins} {
    set nets [eco_slow_nets_pins $limit $clock_pins]
    dict for {name entry} [top_eco_port_slews] {
      lassign $entry slew net clock
      if {!$clock && $slew > $limit && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
    return $nets
  }

  # A partition's output pin gets a buffer beside it where its net is over
  # nine tenths of the limit and no load stands within 5 um of the pin. The
  # partitions' output drivers are sized for the 5 fF load of their own
  # constraints (civet_conv's cfg_rdata: 81 ps at 5 fF, 8 ps more for each
  # further fF at SS), the round cannot resize them, and the resizer
  # repeats long wires but does not shorten the first one: in the twelfth
  # pass the routed net from u_conv3/cfg_rdata[19] to the round's buffer,
  # 20 um up the channel, read 110.6 ps at the pin and 111.0 ps at the
  # buffer against 100 ps. The buffer goes 1 um outside the partition's
  # edge at the pin, and legalization puts it on the nearest free site.
  # The buffers and their nets take prefixes of their own: insert_buffer
  # numbers instances and nets apart, and with one prefix for both a
  # buffer and a net of the same name stopped sign-off's netlist reader.
  proc top_eco_buffer_partition_outputs {limit} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set master BUFx4f_ASAP7_75t_L
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      error "top_eco_round: no $master for the partitions' output buffers"
    }
    set clock_nets {}
    foreach net [sta::find_all_clk_nets] {
      dict set clock_nets [$net getName] 1
    }
    set near [expr {5 * $micron}]
    set outside [expr {1 * $micron}]
    set buffered 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
          continue
        }
        if {[eco_net_slew $net] <= 0.9 * $limit} {
          continue
        }
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set nearest ""
        foreach other [$net getITerms] {
          if {$other eq $iterm} {
            continue
          }
          set load [$other getBBox]
          set distance [expr {abs(([$load xMin] + [$load xMax]) / 2 - $px) + abs(([$load yMin] + [$load yMax]) / 2 - $py)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest eq "" || $nearest <= $near} {
          continue
        }
        # The edge that the pin stands on, and a point outside it
        set edges [list \
          [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $outside}] $py] \
          [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $outside}] $py] \
          [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $outside}]] \
          [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $outside}]]]
        lassign [lindex [lsort -real -index 0 $edges] 0] - x y
        set name [$net getName]
        insert_buffer -net [get_nets $name] -buffer_cell $master \
          -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
          -buffer_name eco_partition_out_buf -net_name eco_partition_out_net
        incr buffered
      }
    }
    puts "eco: $buffered partition outputs buffered at their pins"
    return $buffered
  }

  rename eco_resize_drivers eco_resize_drivers_cells
  proc eco_resize_drivers {limit passes} {
    set resized [eco_resize_drivers_cells $limit $passes]
    top_eco_buffer_partition_outputs $limit
    return $resized
  }

  rename eco_report eco_report_pins
  proc eco_report {label data_limit clock_limit} {
    set misses [eco_report_pins $label $data_limit $clock_limit]
    set worst 0.0
    set where none
    set over {}
    dict for {name entry} [top_eco_port_slews] {
      lassign $entry slew net clock
      set limit [expr {$clock ? $clock_limit : $data_limit}]
      if {$slew > $limit} {
        lappend over $name
      }
      if {$slew > $worst} {
        set worst $slew
        set where $name
      }
    }
    puts [format "eco: %s port transition %.1f ps at %s, %d ports over their limit%s" \
      $label $worst $where [llength $over] [expr {[llength $over] > 0 ? ": [join $over {, }]" : ""}]]
    return [expr {$misses + [llength $over]}]
  }
}
source [file join [file dirname [info script]] top_closing.tcl]
