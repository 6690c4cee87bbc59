# Procedures shared by the partitions' ECO scripts

# Buffers from weakest to strongest. A clock buffer is resized along this
# list and keeps its threshold flavour.
set eco_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Worst slack of one kind at one corner, in ps
proc eco_worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.1f [expr {[$path slack] * 1e12}]]
}

proc eco_failing_endpoints {delay scene} {
  llength [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0]
}

# Pins on clock nets, by full name, with their net
proc eco_clock_pins {} {
  set pins {}
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      dict set pins [get_full_name $pin] $net
    }
  }
  return $pins
}

# Setup at the slow corner, hold at both, and transition against the
# stepping's limits. Slews are the worst over the corners, which is the
# slow one. OpenSTA applies the SDC's clock-path limit to no pin, so clock
# pins are told apart by their net here. Returns the misses that another
# round can mend, which leaves out clock pins on a net that a port drives.
proc eco_report {label data_limit clock_limit} {
  set misses 0
  foreach {delay scene} {max slow min fast min slow} {
    set failing [eco_failing_endpoints $delay $scene]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    puts "eco: $label $kind WNS $scene [eco_worst_slack $delay $scene] ps, $failing endpoints failing"
    incr misses $failing
  }

  set clock_pins [eco_clock_pins]
  set worst_data 0.0
  set worst_clock 0.0
  set data_over 0
  set clock_over 0
  set data_where none
  set clock_where none
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} {
      if {$slew > $clock_limit} {
        incr clock_over
        if {[[dict get $clock_pins $name] getFirstOutput] ne "NULL"} {
          incr misses
        }
      }
      if {$slew > $worst_clock} {
        set worst_clock $slew
        set clock_where $name
      }
    } else {
      if {$slew > $data_limit} {
        incr data_over
        incr misses
      }
      if {$slew > $worst_data} {
        set worst_data $slew
        set data_where $name
      }
    }
  }
  puts [format "eco: %s data transition %.1f ps at %s, %d pins over %g ps" \
    $label $worst_data $data_where $data_over $data_limit]
  puts [format "eco: %s clock transition %.1f ps at %s, %d pins over %g ps" \
    $label $worst_clock $clock_where $clock_over $clock_limit]
  return $misses
}

# Every instance with its master and place, by name
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Every signal net with its pins, by name
proc eco_net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Instances that are new, have another master or stand elsewhere than at
# the start
proc eco_changes {start} {
  set added {}
  set resized {}
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $start $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $inst
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $inst
    }
  }
  return [dict create added $added resized $resized moved $moved]
}

# The next buffer size up (step 1) or down (step -1) in the same flavour,
# or an empty string at either end of the list
proc eco_buffer_step {master step} {
  global eco_buffer_sizes
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} [$master getName] -> size flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $eco_buffer_sizes $size] + $step}]
  if {$index < 0 || $index >= [llength $eco_buffer_sizes]} {
    return ""
  }
  set other [[ord::get_db] findMaster [lindex $eco_buffer_sizes $index]$flavour]
  if {$other eq "NULL"} {
    return ""
  }
  return $other
}

proc eco_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc eco_input_capacitance {master} {
  get_property [lindex [get_lib_pins */[$master getName]/A] 0] capacitance
}

# The largest smaller buffer whose input is lighter by a tenth at least.
# The three largest sizes have the same input.
proc eco_lighter_buffer {master} {
  set capacitance [eco_input_capacitance $master]
  set other [eco_buffer_step $master -1]
  while {$other ne "" && [eco_input_capacitance $other] > 0.9 * $capacitance} {
    set other [eco_buffer_step $other -1]
  }
  return $other
}

# Resizes clock buffers until every clock pin is within the limit. A net
# over it gets a stronger driver. Where the driver is already the largest
# buffer, a clock gate or a port, its buffer loads get a lighter input
# instead, if their own nets stay a quarter under the limit. A net whose
# wire sets its slew, which a stronger driver no longer improves, is left
# to its loads. The tree's cells, nets and places are left as they are.
proc eco_resize_clock_cells {limit passes} {
  set resized {}
  set wired {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    foreach net [sta::find_all_clk_nets] {
      if {[eco_net_slew $net] <= $limit} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![dict exists $wired [$net getName]]} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        set stronger [eco_buffer_step $master 1]
        if {$stronger ne ""} {
          set before [eco_net_slew $net]
          $inst swapMaster $stronger
          if {[eco_net_slew $net] < $before - 1.0} {
            dict set resized [$inst getName] [$stronger getName]
            incr changed
            continue
          }
          $inst swapMaster $master
          dict set wired [$net getName] 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set lighter [eco_lighter_buffer [$load getMaster]]
        set output [eco_output_net $load]
        if {$lighter eq "" || $output eq "NULL"} {
          continue
        }
        set master [$load getMaster]
        $load swapMaster $lighter
        if {[eco_net_slew $output] > 0.75 * $limit} {
          $load swapMaster $master
          continue
        }
        dict set resized [$load getName] [$lighter getName]
        incr changed
      }
    }
    puts "eco: clock resize pass $pass, $changed cells"
    if {$changed == 0} {
      break
    }
  }
  dict for {name master} $resized {
    puts "eco: clock cell $name is now $master"
  }
  return [dict keys $resized]
}

# Sizes and flavours of a cell's function that the flow may use, smallest
# first (AO221x2_ASAP7_75t_R gives every AO221x*_ASAP7_75t_*)
proc eco_sizes {master} {
  if {![regexp {^([A-Z0-9]+?)(x[0-9]+f?)_ASAP7_75t_[LR]$} [$master getName] -> function]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${function}x\[0-9\]+f?_ASAP7_75t_\[LR\]\$" $name]} {
        continue
      }
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable && [get_lib_cells -quiet */$name] ne ""} {
        lappend sizes [list [expr {[$other getWidth]}] $name $other]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $sizes] { lindex $entry 2 }]
}

# Data nets with a pin over the limit, by name
proc eco_slow_nets {limit clock_pins} {
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit || [dict exists $clock_pins [get_full_name $pin]]} {
      continue
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  return [dict keys $nets]
}

# Resizes the drivers of data nets over the limit, on the parasitics as
# read: each takes the smallest size that brings its net a tenth under the
# limit, or else the one that helps most. Resizing keeps the wires, so the
# extracted parasitics stay true. The resizer's buffers do not: it places
# a repeater on the straight line across an SRAM, legalization puts it at
# the SRAM's far edge, and the real wire around the SRAM then gave up to
# 213 ps.
proc eco_resize_drivers {limit passes} {
  set block [ord::get_db_block]
  set clock_pins [eco_clock_pins]
  set resized {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    foreach name [eco_slow_nets $limit $clock_pins] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      set best $master
      set best_slew [eco_net_slew $net]
      set start_slew $best_slew
      foreach other [eco_sizes $master] {
        $inst swapMaster $other
        set slew [eco_net_slew $net]
        if {$slew <= 0.9 * $limit} {
          set best $other
          set best_slew $slew
          break
        }
        if {$slew < $best_slew} {
          set best $other
          set best_slew $slew
        }
      }
      $inst swapMaster $best
      if {$best ne $master && $best_slew < $start_slew - 1.0} {
        dict set resized [$inst getName] 1
        incr changed
      } else {
        $inst swapMaster $master
      }
    }
    puts "eco: driver resize pass $pass, $changed cells"
    if {$changed == 0} {
      break
    }
  }
  return [dict keys $resized]
}

proc eco_overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Movable standard cells that a resized cell now overlaps
proc eco_neighbours {names} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name $names {
    lappend boxes [[$block findInst $name] getBBox]
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $names || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach other $boxes {
      if {[eco_overlaps $box $other]} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

# Resized cells that now overlap a fixed cell, such as a tap at a row's
# end, or run past the end of their row. Only these move.
proc eco_blocked {names} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      lappend fixed [$inst getBBox]
    }
  }
  set rows [lmap row [$block getRows] { $row getBBox }]
  set found {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set inside 0
    foreach row $rows {
      if {[$row yMin] <= [$box yMin] && [$box yMax] <= [$row yMax] && [$row xMin] <= [$box xMin] && [$box xMax] <= [$row xMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend found $name
      continue
    }
    foreach other $fixed {
      if {[eco_overlaps $box $other]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# Locks every placed cell that is not named, so that detailed placement
# moves only the named ones. Returns the cells to release afterwards.
proc eco_lock_except {names} {
  set movable {}
  foreach name $names {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $movable [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc eco_release {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Removes the wires of every net whose pins changed, or whose cells were
# added, resized or moved, so that the router draws them again
proc eco_destroy_wires {start_nets changes} {
  set block [ord::get_db_block]
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $start_nets $name]} {
      dict set touched $name $net
    }
  }
  foreach {name pins} [eco_net_pins] {
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  foreach kind {added resized moved} {
    foreach inst [dict get $changes $kind] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
  return [dict keys $touched]
}

# One round on the routed block: clock cells resized, transitions, hold and
# setup repaired, new and resized cells legalized, touched nets routed again
proc eco_round {data_limit clock_limit slew_margin hold_margin} {
  global_route -start_incremental
  set start [eco_snapshot]
  set start_nets [eco_net_pins]

  # Nets that repair changes are estimated from placement, while the
  # others keep the extracted parasitics. Without a source the resizer
  # takes new nets as bare pins (EST-0027), and its buffers then met
  # 16 fF of real wire. repair_timing sets its own source.
  est::set_parasitics_src placement

  # Clock cells
  set clock_cells [eco_resize_clock_cells $clock_limit 12]

  # Data transitions, first by resizing, then by the resizer's buffers,
  # hold with the new uncertainty, then setup
  eco_resize_drivers $data_limit 4
  repair_design -slew_margin $slew_margin -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  repair_timing -setup -setup_margin 2 -repair_tns 100 -verbose
  eco_report repaired $data_limit $clock_limit

  # Legalization. A resized clock cell keeps its place where it can, and
  # the cells that it now overlaps make room for it.
  set changes [eco_changes $start]
  set movable {}
  foreach inst [concat [dict get $changes added] [dict get $changes resized]] {
    if {[$inst getName] ni $clock_cells} {
      lappend movable [$inst getName]
    }
  }
  set blocked [eco_blocked $clock_cells]
  set held {}
  foreach name $clock_cells {
    if {$name ni $blocked} {
      lappend held $name
    }
  }
  lappend movable {*}$blocked {*}[eco_neighbours $held]
  set locked [eco_lock_except $movable]
  detailed_placement
  eco_release $locked
  check_placement -verbose

  # Routing
  set changes [eco_changes $start]
  puts "eco: [llength [dict get $changes added]] cells added, [llength [dict get $changes resized]] resized, [llength [dict get $changes moved]] moved"
  eco_destroy_wires $start_nets $changes
  set name [file tail $::env(ECO_OUT)]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt
  # The router can stop at a pin without an access point on a net that
  # the round did not touch (DRT-1231, on civet_contour's third-pass base).
  # The round's database before routing is kept, and a session of its own
  # routes it again with every wire removed (eco_reroute_all), because a
  # second detailed_route in one session crashed in pin access.
  write_db $::env(ECO_OUT)_preroute.odb
  if {[catch {eco_detailed_route $name} message]} {
    if {[string match *DRT-1231* $message]} {
      set marker [open $::env(ECO_OUT)_reroute w]
      puts $marker $message
      close $marker
      puts "eco: $message; $::env(ECO_OUT)_preroute.odb is to be routed again with every wire removed"
    }
    error $message
  }
}

proc eco_detailed_route {name} {
  set route_args {-verbose 1 -drc_report_iter_step 5}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  detailed_route -output_drc $::env(REPORTS_DIR)/${name}_route_drc.rpt {*}$route_args
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

# Every signal wire removed and the whole block routed again along the
# guides that the database keeps: those of the base for untouched nets and
# the round's incremental global route for the rest
proc eco_reroute_all {} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: every wire removed ($removed nets), routed again along the kept guides"
  eco_detailed_route [file tail $::env(ECO_OUT)]_reroute
}
