# civet_aie: one ECO round on the routed top, with the partitions' rounds'
# procedures (eco/lib.tcl). The closing stage (mk/closing.mk) runs it at the
# base revision's limits (140 ps data, 70 ps clock, hold with the base's own
# uncertainty), no slew margin and 2 ps of hold margin; its result is the base revision of the top
# that sign-off judges. The top's second stepping (mk/top_eco.mk) runs it
# at the stepping's limits, on the closing stage's database, with the
# partitions' second-stepping views.
#
# ECO_DATA_LIMIT, ECO_CLOCK_LIMIT: transition limits (ps)
# ECO_SLEW_MARGIN, ECO_HOLD_MARGIN: the resizer's margins (percent, ps)
# ECO_LOG_STEM: the first part of this round's log names

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] lib.tcl]
# A round of the top's second stepping (eco/top_eco_round.tcl) puts some
# procedures of its own in place of eco/lib.tcl's
if {[info procs top_eco_overrides] ne ""} {
  top_eco_overrides
}
foreach name {ECO_DATA_LIMIT ECO_CLOCK_LIMIT ECO_SLEW_MARGIN ECO_HOLD_MARGIN ECO_LOG_STEM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "closing: $name is not set"
  }
}
set data_limit $::env(ECO_DATA_LIMIT)
set clock_limit $::env(ECO_CLOCK_LIMIT)

# Where the router stops at a pin without an access point (DRT-1231), the
# round leaves ECO_OUT_reroute and its database before routing
# (ECO_OUT_preroute.odb). A rerouting session (ECO_REROUTE) starts from that
# database, removes the wires of every net with a pin on a cell within 3 um
# of each pin that the router named so far in the stage's logs, and routes
# again; a new stop names another pin for the next session. The logs read
# are this round's (ECO_LOG_STEM*.log). The fifth pass's closing
# stopped so at u_ce_stream_stage1/data_out[59]$_DFF_P_/SE, a scan enable
# pin two iterations into its route.
proc closing_named_pins {} {
  set text ""
  foreach log [glob -nocomplain $::env(LOG_DIR)/$::env(ECO_LOG_STEM)*.log] {
    set channel [open $log]
    append text [read $channel]
    close $channel
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  set names {}
  foreach {match name} $pins {
    lappend names $name
  }
  if {[llength $names] == 0} {
    error "closing: no pin named by DRT-1231 in $::env(LOG_DIR)/$::env(ECO_LOG_STEM)*.log"
  }
  return [lsort -unique $names]
}

# Removes the wires of the nets in a dictionary by name; returns how many
# had a wire
proc closing_destroy_wires {nets} {
  set removed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}

proc closing_reroute_near {pin_names reach} {
  set block [ord::get_db_block]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set nets {}
  foreach pin_name $pin_names {
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $pin_name]] eq "NULL"} {
      error "closing: no pin $pin_name"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach other_iterm [$inst getITerms] {
        set net [$other_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set removed [closing_destroy_wires $nets]
  puts "closing: wires of $removed nets removed near [join $pin_names {, }]"
  eco_detailed_route [file tail $::env(ECO_OUT)]_reroute
}

# Where DRT-1231 comes from. The router's workers are boxes on the global
# route's cell grid (0.57 um). A worker takes a pin into its net when a
# wire of that net has a point inside the box on the pin's shape, and stops
# with DRT-1231 when none of the pin's access points lies inside the box. A
# wire point exactly on a grid line, on a pin whose access points all lie
# on the line's far side, does that: each box edge counts as inside. The
# stops of the sixth and seventh passes were of that kind (for example
# u_ce_stream_stage2/data_out[49]$_DFF_P_/SE, whose net's wire meets the
# 1 um M2 bar at x = 176.700 um, a grid line, with the pin's access points
# west of it; and u_hw/u_cap_input/in_data[46]$_DFFE_PP_/D, met at
# x = 17.100 um, 9 nm from its access point on the line's far side). The
# base route leaves a few such points: after the seventh pass's closing
# edits, 75 nets had a wire point on a grid line inside the box of one of
# their pins, among them the nets of three of the four stopped pins (the
# fourth, of the fifth pass, was on another build). So before each detailed route
# the round removes the wires of every net with a wire point on a grid line
# inside the box of one of its standard-cell pins, and the router draws
# them again.
proc closing_line_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "closing: the database has no global routing grid"
  }
  set lines_x {}
  set lines_y {}
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set points {}
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
          lappend points $x $y
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      foreach {x y} $points {
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

# Short pieces of the clock crossings' wide rule. The crossing rule
# (civet_clock_crossing in flow/late/civet_aie_clock.tcl) draws M6 and M7
# at twice their width. Where a crossing drops from M7 to M5 beside its
# land buffer, the router joins the two via stacks with an M6 piece 44 nm
# long, drawn at the rule's 64 nm: 108 nm by 64 nm with its ends. The
# deck's M6.W.3 marks an M6 shape under 641 nm long whose width is an even
# multiple of 32 nm, and the seventh pass's record run of the closing
# database found that piece (2 markers, at x = 124.592 and 124.700 um,
# y = 99.760 um, on clkcross_clk_launch_clk). 64 nm is also missing from
# the layer's width table (LEF58_WIDTHTABLE 0.032 0.16 0.288 ...), so the
# rule itself is at fault; mending it in the tree's script rebuilds the
# top from its clock tree. This stage draws every such piece of a net with
# a non-default rule, on any layer, at the layer's own width instead; the
# via enclosures that it joins are that wide too, and every neighbour
# keeps the rule's spacing. The router's patches (RECT in the wire's
# encoding) are read from the encoding itself, since the decoder gives
# their offsets to no script.
proc closing_wire_ops {wire} {
  # Raw RECT deltas in the wire's own encoding (the decoder gives them to
  # no script): opcode 14, then four data words dx1 dy1 dx2 dy2
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set rect_at 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $odb::dbWireDecoder_PATH} {
      lappend ops [list PATH [$decoder getLayer] [$decoder getWireType]]
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      lappend ops [list RULE [$decoder getRule]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend ops [list POINT {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list POINT {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list TECH_VIA [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend ops [list VIA [$decoder getVia]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {$rect_at >= [llength $rects]} {
        error "closing: more rectangles decoded than encoded in [[$wire getNet] getName]"
      }
      lappend ops [list RECT {*}[lindex $rects $rect_at]]
      incr rect_at
    } else {
      error "closing: wire opcode $opcode of [[$wire getNet] getName] is not rewritten by this stage"
    }
  }
  if {$rect_at != [llength $rects]} {
    error "closing: [llength $rects] rectangles encoded, $rect_at decoded in [[$wire getNet] getName]"
  }
  return $ops
}

# The paths of a decoded wire: each a list {layer type rule points tail},
# points a list of {x y ext}, tail the via or rectangle ops after them
proc closing_wire_paths {ops net_name} {
  set paths {}
  set path {}
  foreach op $ops {
    switch [lindex $op 0] {
      PATH {
        if {$path ne ""} {
          lappend paths $path
        }
        set path [dict create layer [lindex $op 1] type [lindex $op 2] rule NULL points {} tail {}]
      }
      RULE {
        dict set path rule [lindex $op 1]
      }
      POINT {
        if {[llength [dict get $path tail]] > 0} {
          error "closing: a point after a via or rectangle in a path of $net_name"
        }
        dict lappend path points [lrange $op 1 end]
      }
      default {
        dict lappend path tail $op
      }
    }
  }
  if {$path ne ""} {
    lappend paths $path
  }
  return $paths
}

proc closing_encode_wire {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    set rule [dict get $path rule]
    if {$rule eq "NULL"} {
      $encoder newPath [dict get $path layer] [dict get $path type]
    } else {
      $encoder newPath [dict get $path layer] [dict get $path type] $rule
    }
    foreach point [dict get $path points] {
      $encoder addPoint {*}$point
    }
    foreach op [dict get $path tail] {
      switch [lindex $op 0] {
        TECH_VIA { $encoder addTechVia [lindex $op 1] }
        VIA { $encoder addVia [lindex $op 1] }
        RECT { $encoder addRect {*}[lrange $op 1 end] }
      }
    }
  }
  $encoder end
}

# A path piece of a non-default rule whose width is an even multiple of its
# layer's width and which is shorter than the deck's 641 nm along its
# direction is drawn at the layer's own width instead
proc closing_short_wide_pieces {} {
  set rewritten {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [closing_wire_paths [closing_wire_ops [$net getWire]] [$net getName]]
    set changed 0
    set new_paths {}
    foreach path $paths {
      set rule [dict get $path rule]
      set points [dict get $path points]
      if {$rule ne "NULL" && [llength $points] == 2} {
        set layer [dict get $path layer]
        set width [$rule getWidth]
        set own [$layer getWidth]
        if {$width > $own && $width % (2 * $own) == 0} {
          lassign [lindex $points 0] x0 y0 e0
          lassign [lindex $points 1] x1 y1 e1
          if {$e0 eq ""} { set e0 [expr {$width / 2}] }
          if {$e1 eq ""} { set e1 [expr {$width / 2}] }
          set length [expr {abs($x1 - $x0) + abs($y1 - $y0) + $e0 + $e1}]
          set dbu [[ord::get_db_block] getDbUnitsPerMicron]
          if {$length < round(0.641 * $dbu)} {
            dict set path rule NULL
            incr changed
            lappend rewritten [format "%s %s %.3f %.3f to %.3f %.3f (%d nm long, %d nm wide)" [$net getName] \
              [$layer getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
              [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
              [expr {round($length * 1000.0 / $dbu)}] [expr {round($width * 1000.0 / $dbu)}]]
          }
        }
      }
      lappend new_paths $path
    }
    if {$changed > 0} {
      closing_encode_wire [$net getWire] $new_paths
    }
  }
  return $rewritten
}

rename eco_detailed_route eco_detailed_route_base
proc eco_detailed_route {name} {
  set nets [closing_line_nets]
  set removed [closing_destroy_wires $nets]
  puts "closing: wires of $removed nets with a point on a grid line on a pin removed: [join [dict keys $nets] {, }]"
  eco_detailed_route_base $name
}

# Slew repair runs after setup repair. Setup repair takes a routed
# design's changed nets from incremental global routes, and in the twelfth
# pass the global router found no segment reaching a partition's pin on the
# net of a buffer that slew repair had put on a partition output
# (u_ce/_0592_/A2 at 147.0 ps): the session stopped at GRT-0703, with the
# nets estimated from placement as well. With no such buffer the repair
# went through. The round's routing and extraction give the end figures.
#
# Setup repair here sizes cells and swaps pins but inserts no buffer: in
# the thirteenth pass's top it stopped with RSZ-0074 (no tree from the
# global routes for the net of fanout4465/Y, a scan_en fanout buffer, route
# to 1 of its 4 loads) two iterations into mending -4.0 ps on the
# scan_en path delays into u_conv1 and u_conv2.
#
# Hold is repaired once more after both: in the fifteenth pass's closing,
# the resizing of setup repair took hold at FF from -0.5 ps to an estimated
# -17.5 ps (7 endpoints), which the hold repair before it could not see.
#
# The second stepping's rounds (eco/top_eco_round.tcl) keep slew repair
# first: at 100 ps it adds hundreds of buffers, which setup repair must
# follow. With slew repair last, the twelfth pass's first round repaired to
# setup -11.9 ps (22 endpoints) and its second to -15.4 ps (51).
if {[info procs top_eco_overrides] eq ""} {
  rename repair_design closing_repair_design_base
  proc repair_design {args} {
    set ::closing_design_args $args
    puts "closing: slew repair deferred until after setup repair"
  }
  rename repair_timing closing_repair_timing_base
  proc repair_timing {args} {
    if {"-setup" ni $args} {
      return [closing_repair_timing_base {*}$args]
    }
    set result [closing_repair_timing_base {*}$args -skip_buffering -skip_gate_cloning -skip_buffer_removal]
    est::set_parasitics_src placement
    closing_repair_design_base {*}$::closing_design_args
    closing_repair_timing_base -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    return $result
  }
}

# Libraries, the routed database and the flow's extraction of it, which
# serves both corners as sign-off's one set of RC rules does
suppress_message STA 1212
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "1"}]
if {$reroute} {
  read_db $::env(ECO_OUT)_preroute.odb
} else {
  read_db $::env(ECO_START)
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(ECO_OUT).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Repair and routing of the touched nets
if {$reroute} {
  closing_reroute_near [closing_named_pins] 3.0
} else {
  remove_fillers
  if {[eco_report start $data_limit $clock_limit] > 0} {
    eco_round $data_limit $clock_limit $::env(ECO_SLEW_MARGIN) $::env(ECO_HOLD_MARGIN)
  }
}
foreach piece [closing_short_wide_pieces] {
  puts "closing: drawn at the layer's own width: $piece"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Results, as the flow's finish writes them
write_db $::env(ECO_OUT).odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_OUT).def
write_verilog $::env(ECO_OUT).v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT).spef
read_spef -corner slow $::env(ECO_OUT).spef
read_spef -corner fast $::env(ECO_OUT).spef
eco_report end $data_limit $clock_limit
