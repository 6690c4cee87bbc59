# Second stepping of a partition: its abstract's obstructions drawn where
# its metal is.
#
# The flow's abstract (write_abstract_lef -bloat_occupied_layers) covers
# every layer with one rectangle, the bounding box of all the partition's
# metal. civet_conv's stepping routed six tile nets up to 0.144 um past the
# base's box, along 38 um of its north and south edges (local x = 46.5 to
# 84.2 um), so the flow's box for the stepping reaches 0.031 um from those
# edges along their whole length, and a top cell's pin wire beside the
# edge, 18 um away from the nearest of those wires, broke the spacing to it
# at the top (eighth pass).
#
# This script writes the stepping's abstract with the base's box and, on
# each layer, the shapes of the stepping's wires that leave that box. It
# checks that the two together reach exactly as far as the flow's box, so
# that no metal goes uncovered.
#
# ECO_RESULT: the stepping's database; ECO_BASE_LEF: the base's abstract;
# ECO_FLOW_LEF: the flow's abstract of the stepping; ECO_LEF: the output

foreach name {ECO_RESULT ECO_BASE_LEF ECO_FLOW_LEF ECO_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "abstract: $name is not set"
  }
}

# The OBS section of a LEF: its text and its rectangles as a list of
# {layer x0 y0 x1 y1}, in microns
proc abstract_obs {text file} {
  if {![regexp -indices {\n(\s*OBS\s*\n.*?\n\s*END)\s*\n} $text -> span]} {
    error "abstract: no OBS section in $file"
  }
  set obs [string range $text {*}$span]
  set rects {}
  set layer {}
  foreach line [lrange [split $obs \n] 1 end-1] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
      continue
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
      if {$layer eq ""} {
        error "abstract: a rectangle before any layer in the OBS section of $file"
      }
      lappend rects [list $layer $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] ne ""} {
      error "abstract: unparsed line in the OBS section of $file: $line"
    }
  }
  if {$rects eq ""} {
    error "abstract: an empty OBS section in $file"
  }
  return [list $span $rects]
}

proc abstract_read {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# The bounding box of a list of {layer x0 y0 x1 y1}
proc abstract_bbox {rects} {
  set box {}
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    if {$box eq ""} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $box a b c d
      set box [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
    }
  }
  return $box
}

# Every shape of a wire as {layer x0 y0 x1 y1} in database units: path
# segments at their layer's width (or the rule's, if wider) and with their
# end extensions, vias' boxes on each of their layers, and the router's
# rectangles
proc abstract_wire_shapes {wire} {
  # Rectangles' offsets are read raw from the wire's encoding, which the
  # decoder gives to no script: opcode 14, then dx1 dy1 dx2 dy2
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set net [[$wire getNet] getName]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer NULL
  set width 0
  set last {}
  set rect_at 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [expr {max($width, [[$decoder getRule] getWidth])}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
      } else {
        lassign [$decoder getPoint] x y
        set ext 0
      }
      set reach [expr {max($width / 2, $ext)}]
      if {$last eq ""} {
        lassign [list $x $y] px py
      } else {
        lassign $last px py
      }
      lappend shapes [list [$layer getName] [expr {min($x, $px) - $reach}] [expr {min($y, $py) - $reach}] \
        [expr {max($x, $px) + $reach}] [expr {max($y, $py) + $reach}]]
      set last [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      if {$last eq ""} {
        error "abstract: a via with no point in $net"
      }
      lassign $last x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      # The path goes on in the via's other metal
      if {[[$via getBottomLayer] getName] eq [$layer getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
      set width [$layer getWidth]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {$last eq "" || $rect_at >= [llength $rects]} {
        error "abstract: a rectangle that this script can't place in $net"
      }
      lassign $last x y
      lassign [lindex $rects $rect_at] dx0 dy0 dx1 dy1
      incr rect_at
      lappend shapes [list [$layer getName] [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
        [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM || $opcode == $odb::dbWireDecoder_BTERM} {
      continue
    } else {
      error "abstract: wire opcode $opcode of $net is not read by this script"
    }
  }
  if {$rect_at != [llength $rects]} {
    error "abstract: [llength $rects] rectangles encoded, $rect_at decoded in $net"
  }
  return $shapes
}

read_db $::env(ECO_RESULT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set design [$block getName]

# The base's box, from its abstract's routing layers
lassign [abstract_obs [abstract_read $::env(ECO_BASE_LEF)] $::env(ECO_BASE_LEF)] -> base_rects
set metal {}
foreach rect $base_rects {
  if {[string match M* [lindex $rect 0]]} {
    lappend metal $rect
  }
}
if {$metal eq ""} {
  error "abstract: no metal obstruction in $::env(ECO_BASE_LEF)"
}
set base_box [abstract_bbox $metal]
lassign $base_box x0 y0 x1 y1
set inside [list [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
  [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]]
puts "abstract: base box $base_box um"

# Shapes of every signal wire that leave the base's box. Power and ground
# are the base's grid, which the stepping does not change.
set outside {}
set nets {}
lassign $inside a b c d
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [abstract_wire_shapes $wire] {
    lassign $shape layer sx0 sy0 sx1 sy1
    if {$sx0 < $a || $sy0 < $b || $sx1 > $c || $sy1 > $d} {
      lappend outside [list $layer [expr {$sx0 / double($micron)}] [expr {$sy0 / double($micron)}] \
        [expr {$sx1 / double($micron)}] [expr {$sy1 / double($micron)}]]
      dict incr nets [$net getName]
    }
  }
}
puts "abstract: [llength $outside] shapes of [dict size $nets] nets leave the base's box"

# A shape inside another of its layer adds nothing
proc abstract_within {inner outer} {
  lassign $inner l a b c d
  lassign $outer m e f g h
  return [expr {$l eq $m && $a >= $e && $b >= $f && $c <= $g && $d <= $h}]
}
set kept {}
foreach shape [lsort -unique $outside] {
  set covered 0
  foreach other [lsort -unique $outside] {
    if {$other ne $shape && [abstract_within $shape $other]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend kept $shape
  }
}
set outside $kept
puts "abstract: [llength $outside] of them not within another"
dict for {name count} $nets {
  puts "abstract:   $name $count"
}

# The flow's abstract: its box must be that of the base's box and the
# shapes outside it, or some metal would go uncovered
set flow_text [abstract_read $::env(ECO_FLOW_LEF)]
lassign [abstract_obs $flow_text $::env(ECO_FLOW_LEF)] span flow_rects
set flow_box [abstract_bbox $flow_rects]
set ours [abstract_bbox [concat [list [list M0 {*}$base_box]] $outside]]
foreach want $flow_box got $ours {
  if {abs($want - $got) > 0.5 / $micron} {
    error "abstract: the flow's box $flow_box is not that of the base's box and the shapes outside it ($ours)"
  }
}
puts "abstract: the flow's box $flow_box is the base's box with the shapes outside it"

# The new OBS section: the flow's layers, each with the base's box, then
# the shapes outside it on their own layers
set layers {}
foreach rect $flow_rects {
  if {[lindex $rect 0] ni $layers} {
    lappend layers [lindex $rect 0]
  }
}
foreach rect $outside {
  if {[lindex $rect 0] ni $layers} {
    lappend layers [lindex $rect 0]
  }
}
set obs "  OBS\n"
foreach layer $layers {
  append obs "    LAYER $layer ;\n"
  if {[lsearch -index 0 $flow_rects $layer] >= 0} {
    append obs [format "     RECT  %s %s %s %s ;\n" {*}$base_box]
  }
  foreach rect $outside {
    if {[lindex $rect 0] eq $layer} {
      append obs [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lrange $rect 1 end]]
    }
  }
}
append obs "  END"
set text [string replace $flow_text {*}$span $obs]
set channel [open $::env(ECO_LEF) w]
puts -nonewline $channel $text
close $channel
puts "abstract: $::env(ECO_LEF) written, [llength $layers] layers"
