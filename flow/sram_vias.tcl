# SRAM supply vias redrawn on a routed partition

# pdngen draws each M4-M5 via of the SRAM grid with an M4 plate as tall as
# the SRAM's supply strip, 0.096 um or four M4 widths, which M4.W.3 forbids.
# Inside the partition the plate merges with the strip, but the kit's
# SRAMs have no layout, so at the top the plates stand alone and every one
# is a marker. Each is redrawn as one row of cuts under a plate of three
# widths (0.072 um), centred in the strip, so that nothing is drawn outside
# the strip. The stage runs on the routed database, because the plate
# follows the strip in pdngen and the grid comes before placement.

read_db $::env(SRAM_VIAS_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set m4_width [$m4 getWidth]

# Supply strips of the SRAMs on M4, as placed
set strips {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  set origin_x [$bbox xMin]
  set origin_y [$bbox yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "sram_vias: [$inst getName] is placed $orient"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} {
          continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend strips [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
      }
    }
  }
}
if {[llength $strips] == 0} {
  error "sram_vias: no SRAM supply strip on M4"
}

proc plate_height {via} {
  global m4
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4} {
      return [expr {[$box yMax] - [$box yMin]}]
    }
  }
  return 0
}

proc on_strip {x y half_width half_height} {
  global strips
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x - $half_width >= $x0 && $x + $half_width <= $x1 && $y - $half_height >= $y0 && $y + $half_height <= $y1} {
      return 1
    }
  }
  return 0
}

# One-row copy of each via whose plate is an even number of M4 widths
set replacements {}
foreach via [$block getVias] {
  if {![$via hasParams] || [$via getBottomLayer] ne $m4} {
    continue
  }
  set height [plate_height $via]
  if {$height % (2 * $m4_width) != 0} {
    continue
  }
  set params [$via getViaParams]
  set cut_height [$params getYCutSize]
  $params setNumCutRows 1
  $params setYBottomEnclosure [expr {(3 * $m4_width - $cut_height) / 2}]
  $params setYTopEnclosure 0
  set name [regsub {^(via4_5_\d+)_\d+_.*} [$via getName] "\\1_[expr {3 * $m4_width}]_1_row"]
  set single [$block findVia $name]
  if {$single eq "NULL"} {
    set single [odb::dbVia_create $block $name]
    $single setViaGenerateRule [$via getViaGenerateRule]
    $single setViaParams $params
  }
  set bbox [$via getBBox]
  dict set replacements [$via getName] [list $single [expr {[$bbox xMax] - [$bbox xMin]}] $height]
  puts "sram_vias: [$via getName] ([expr {$height / 1000.0}] um of M4) becomes $name ([expr {[plate_height $single] / 1000.0}] um)"
}

# Swap them in the supply wiring
set swapped 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set name [[$box getBlockVia] getName]
      if {![dict exists $replacements $name]} {
        continue
      }
      lassign [dict get $replacements $name] single width height
      lassign [$box getViaXY] x y
      if {![on_strip $x $y [expr {$width / 2}] [expr {$height / 2}]]} {
        error "sram_vias: $name of [$net getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) is on no SRAM supply strip"
      }
      odb::dbSBox_create $swire $single $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr swapped
    }
  }
}

# Nothing even may remain
set left 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M4"
          && [plate_height [$box getBlockVia]] % (2 * $m4_width) == 0} {
        incr left
      }
    }
  }
}
puts "sram_vias: $swapped vias redrawn on [llength $strips] SRAM supply strips, $left with an even plate left"
if {$swapped == 0 || $left != 0} {
  error "sram_vias: expected every even plate redrawn"
}

set out $::env(SRAM_VIAS_OUT)
write_db $out.odb
write_def $out.def
