# Scan insertion: flops swapped to SDFH at the floorplan, chains stitched
# by location after global placement

# Swap every DFFHQN for the SDFH of the same drive and flavour. SDFH has
# only QN, as DFFHQN does, so D, CLK and QN keep their nets. SI is joined
# when the chains are stitched.
proc civet_scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "civet: $swapped flops swapped to SDFH"
}

# The clock port that reaches a register, through clock gates and buffers
proc civet_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops into a loop that leaves the east or west edge along the upper
# half of their band and comes back along the lower half
proc civet_scan_loop {flops edge} {
  set keyed {}
  set total 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x $y]
    set total [expr {$total + $y}]
  }
  set middle [expr {$total / double(max([llength $keyed], 1))}]
  set outward {}
  set inward {}
  foreach entry $keyed {
    if {[lindex $entry 2] >= $middle} {
      lappend outward $entry
    } else {
      lappend inward $entry
    }
  }
  set away [expr {$edge eq "east" ? "-decreasing" : "-increasing"}]
  set back [expr {$edge eq "east" ? "-increasing" : "-decreasing"}]
  set order {}
  foreach entry [lsort -real $away -index 1 $outward] {
    lappend order [lindex $entry 0]
  }
  foreach entry [lsort -real $back -index 1 $inward] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Net on a port, created if the port has none
proc civet_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_chain"]
    $bterm connect $net
  }
  return $net
}

# Stitch the scan flops of one clock into chains, one per listed chain
# number, in bands of equal count from south to north. A chain never ends
# on the first stage of a synchronizer.
proc civet_scan_stitch {clock chains edge} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[civet_clock_root [$inst findITerm CLK]] ne $clock} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $y]
  }
  set flops [lsort -real -index 1 $flops]
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count < $chain_count} {
    error "civet: $count scan flops on $clock for $chain_count chains"
  }

  set band 0
  foreach chain $chains {
    set first [expr {$band * $count / $chain_count}]
    set last [expr {($band + 1) * $count / $chain_count - 1}]
    set members {}
    foreach entry [lrange $flops $first $last] {
      lappend members [lindex $entry 0]
    }
    set order [civet_scan_loop $members $edge]
    if {[regexp {(^|/)stage1(\$\S*)?$} [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # Scan in, flop to flop, scan out
    set previous [civet_port_net "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    civet_scan_output $chain $previous [lindex $order end]
    civet_remove_idle_ties $::civet_scan_tie_net
    puts "civet: chain $chain on $clock has [llength $order] flops"
    incr band
  }
}

# The chain's end drives its scan_out port through a buffer, as every
# output port is buffered. Ports are buffered before global placement,
# ahead of stitching: the port buffer that the tie fed is reused, and a
# port without one gets a new buffer next to the chain's last flop. The
# net that fed the port before is left in ::civet_scan_tie_net.
proc civet_scan_output {chain end_net last_flop} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set port_buffer ""
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set port_buffer [$driver getInst]
    }
  }
  if {$port_buffer ne ""} {
    set input [$port_buffer findITerm A]
    set ::civet_scan_tie_net [$input getNet]
    $input disconnect
    $input connect $end_net
    return
  }
  set ::civet_scan_tie_net $port_net
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_out_${chain}_port"]
  [$buffer findITerm A] connect $end_net
  [$buffer findITerm Y] connect $net
  $port disconnect
  $port connect $net
  lassign [$last_flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The RTL ties unstitched scan outputs low. Once the chains own those
# ports, a tie cell that drives nothing else is removed.
proc civet_remove_idle_ties {net} {
  if {$net eq "NULL"} return
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
