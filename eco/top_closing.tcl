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

rename eco_detailed_route eco_detailed_route_base
proc eco_detailed_route {name} {
  set nets [closing_line_nets]
  set removed [closing_destroy_wires $nets]
  puts "closing: wires of $removed nets with a point on a grid line on a pin removed: [join [dict keys $nets] {, }]"
  eco_detailed_route_base $name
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
