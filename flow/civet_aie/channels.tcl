# civet_aie channels and the fences that place each channel's logic
source $::env(CIVET_LIB)/civet.tcl

# Bounding box of the rows that overlap a box (DBU)
proc civet_rows_in {x0 y0 x1 y1} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$found eq ""} {
        set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $found u0 v0 u1 v1
        set found [list [expr {min($u0, [$box xMin])}] [expr {min($v0, [$box yMin])}] \
          [expr {max($u1, [$box xMax])}] [expr {max($v1, [$box yMax])}]]
      }
    }
  }
  if {$found eq ""} {
    error "civet: no rows between $x0 $y0 and $x1 $y1"
  }
  return $found
}

# Rows of each channel (DBU). cw and ce run the full height and take their
# width from the rows beside the north partitions. hw and he end at them and
# take their height from the rows west and east of them.
proc civet_channel_boxes {} {
  set core [[ord::get_db_block] getCoreArea]
  set northwest [[civet_instance civet_conv *u_conv0] getBBox]
  set southwest [[civet_instance civet_conv *u_conv1] getBBox]
  set northeast [[civet_instance civet_conv *u_conv2] getBBox]
  set southeast [[civet_instance civet_conv *u_conv3] getBBox]
  set contour [[civet_instance civet_contour *u_contour] getBBox]

  lassign [civet_rows_in [$northwest xMax] [$northwest yMin] [$contour xMin] [$northwest yMax]] \
    cw_west - cw_east -
  lassign [civet_rows_in [$contour xMax] [$northeast yMin] [$northeast xMin] [$northeast yMax]] \
    ce_west - ce_east -
  lassign [civet_rows_in [$core xMin] [$southwest yMax] [$southwest xMax] [$northwest yMin]] \
    - hw_south - hw_north
  lassign [civet_rows_in [$southeast xMin] [$southeast yMax] [$core xMax] [$northeast yMin]] \
    - he_south - he_north
  return [dict create \
    cw [list $cw_west [$core yMin] $cw_east [$core yMax]] \
    ce [list $ce_west [$core yMin] $ce_east [$core yMax]] \
    hw [list [$core xMin] $hw_south $cw_west $hw_north] \
    he [list $ce_east $he_south [$core xMax] $he_north]]
}

# Fence, its channel, the part of the channel and the instances in it.
# Each stream stage takes the end of its channel next to its pins.
proc civet_fence_plan {} {
  return {
    hw       hw whole  {u_hw}
    he       he whole  {u_he}
    cw       cw middle {u_cw}
    ce       ce middle {u_ce}
    cw_north cw north  {u_cw_stream_stage1}
    ce_north ce north  {u_ce_stream_stage1}
    cw_south cw south  {u_cw_stream_stage2}
    ce_south ce south  {u_ce_stream_stage2 u_ce_stream_reset}
  }
}

# Box of each fence (DBU). The stream ends are CIVET_STREAM_END um long,
# rounded down to whole rows.
proc civet_fence_boxes {} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set end [expr {int($::env(CIVET_STREAM_END) * $micron / $row_height) * $row_height}]
  set channels [civet_channel_boxes]
  set boxes {}
  foreach {fence channel part instances} [civet_fence_plan] {
    lassign [dict get $channels $channel] x0 y0 x1 y1
    switch $part {
      north { set y0 [expr {$y1 - $end}] }
      south { set y1 [expr {$y0 + $end}] }
      middle {
        set y0 [expr {$y0 + $end}]
        set y1 [expr {$y1 - $end}]
      }
    }
    dict set boxes $fence [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

# Fence of an instance by its hierarchy, or "" for a cell of the top's own
proc civet_fence_of {name} {
  foreach {fence channel part instances} [civet_fence_plan] {
    foreach instance $instances {
      if {[string match $instance/* $name]} {
        return $fence
      }
    }
  }
  return ""
}

# Movable standard cells
proc civet_movable_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Fence that holds most of the cells on an instance's signal nets, or ""
proc civet_fence_by_nets {inst members} {
  upvar $members member
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [info exists member($neighbour)]} {
        dict incr votes $member($neighbour)
      }
    }
  }
  set best ""
  set most 0
  dict for {fence count} $votes {
    if {$count > $most} {
      set best $fence
      set most $count
    }
  }
  return $best
}

# Fence nearest to the middle of the fixed pins (ports and partition pins)
# on an instance's signal nets
proc civet_fence_by_pins {inst boxes} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        lappend pins [$other getBBox]
      }
    }
    foreach pin $pins {
      set sum_x [expr {$sum_x + [$pin xCenter]}]
      set sum_y [expr {$sum_y + [$pin yCenter]}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set best ""
  set nearest inf
  dict for {fence box} $boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$distance < $nearest} {
      set best $fence
      set nearest $distance
    }
  }
  return $best
}

# One exclusive region and group per fence, holding every movable cell.
# A movable cell outside every fence would bring back the placer's
# top-level region, with its fillers over the partitions. A cell of the
# top's own (ties, glue) joins the fence of most of its neighbours, or else
# the fence nearest to its fixed pins. Each cell of a channel module keeps
# its fence's name as a property, which outlives the fences.
proc civet_make_fences {} {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes [civet_fence_boxes]
  set groups {}
  dict for {fence box} $boxes {
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set groups $fence [odb::dbGroup_create $region $fence]
  }

  set pending {}
  foreach inst [civet_movable_cells] {
    set fence [civet_fence_of [$inst getName]]
    if {$fence eq ""} {
      lappend pending $inst
    } else {
      set member($inst) $fence
      odb::dbStringProperty_create $inst civet_fence $fence
    }
  }
  while {[llength $pending]} {
    set left {}
    foreach inst $pending {
      set fence [civet_fence_by_nets $inst member]
      if {$fence eq ""} {
        lappend left $inst
      } else {
        set member($inst) $fence
      }
    }

    # Where no cell joined through its neighbours, those with fixed pins
    # join by their pins, and the rest may then follow them
    if {[llength $left] == [llength $pending]} {
      set pending $left
      set left {}
      foreach inst $pending {
        set fence [civet_fence_by_pins $inst $boxes]
        if {$fence eq ""} {
          lappend left $inst
        } else {
          set member($inst) $fence
        }
      }
      if {[llength $left] == [llength $pending]} {
        error "civet: [llength $left] cells reach no fence and no fixed pin, [[lindex $left 0] getName] first"
      }
    }
    set pending $left
  }
  dict for {fence box} $boxes {
    dict set cells $fence 0
    dict set area $fence 0.0
  }
  foreach inst [array names member] {
    set fence $member($inst)
    [dict get $groups $fence] addInst $inst
    dict incr cells $fence
    set master [$inst getMaster]
    dict set area $fence [expr {[dict get $area $fence] + [$master getWidth] * double([$master getHeight])}]
  }
  dict for {fence box} $boxes {
    lassign $box x0 y0 x1 y1
    set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "civet: fence %-8s %5d cells, %6.1f um2 on %7.1f um2 (%4.1f%%), %.3f %.3f to %.3f %.3f" \
      $fence [dict get $cells $fence] [expr {[dict get $area $fence] / $micron / $micron}] \
      [expr {$box_area / $micron / $micron}] [expr {100 * [dict get $area $fence] / $box_area}] \
      [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}] \
      [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}]]
  }
}

# Room at the west end of hw for the cells that arrive after global
# placement: the port buffers of the tile and record ports, which are
# moved to the row nearest their pins (civet_place_port_buffers), and the
# hold buffers of the tile inputs. Global placement sees a partial
# placement blockage over the first CIVET_PORT_ROOM um of hw at
# CIVET_PORT_ROOM_DENSITY percent, and it is removed with the fences.
proc civet_reserve_port_room {} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [dict get [civet_channel_boxes] hw] x0 y0 x1 y1
  set x1 [expr {$x0 + round($::env(CIVET_PORT_ROOM) * $micron)}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $::env(CIVET_PORT_ROOM_DENSITY)
  puts [format "civet: room for the port buffers, %.3f %.3f to %.3f %.3f at %s%%" \
    [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}] \
    [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}] [$blockage getMaxDensity]]
}

# Removes the room's blockage, the block's only placement blockage
proc civet_release_port_room {} {
  set blockages [[ord::get_db_block] getBlockages]
  if {[llength $blockages] != 1 || [[lindex $blockages 0] getMaxDensity] != $::env(CIVET_PORT_ROOM_DENSITY)} {
    error "civet: [llength $blockages] placement blockages where the port room's one was expected"
  }
  odb::dbBlockage_destroy [lindex $blockages 0]
  puts "civet: room for the port buffers released"
}

# Each port buffer is moved to the row nearest its pin, so that the long
# wire lies on the inner net, which repair can buffer, and not between the
# buffer and the pin. Many pins stand over a partition, where global
# placement leaves the buffer anywhere between the pin and its logic.
proc civet_place_port_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  set upsized 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[$inst isFixed] || ![string match BUF* [[$inst getMaster] getName]]} continue

    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set best ""
    set nearest inf
    foreach row [$block getRows] {
      set box [$row getBBox]
      set x [expr {min(max([$pin xCenter] - $width / 2, [$box xMin]), [$box xMax] - $width)}]
      set y [$box yMin]
      set distance [expr {abs($x + $width / 2 - [$pin xCenter]) + abs($y - [$pin yCenter])}]
      if {$distance < $nearest} {
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        set best [list $x $y [$row getOrient]]
        set nearest $distance
      }
    }
    lassign $best x y orient
    $inst setLocation $x $y
    $inst setOrient $orient
    incr moved

    # An output buffer far from its pin drives the port's load behind that
    # wire, which the resizer does not count against the buffer: in the
    # fourth pass 33 record-port buffers (BUFx2) stood 41 to 66 um from
    # their west-edge pins over civet_conv and reached 171.5 ps at SS
    # against 140 ps. They get a stronger size of the same flavour.
    if {[$bterm getIoType] eq "OUTPUT" && $nearest > 15 * [$block getDbUnitsPerMicron]} {
      set size [expr {$nearest > 30 * [$block getDbUnitsPerMicron] ? "BUFx6f" : "BUFx4f"}]
      set name [regsub {^BUF[^_]*} [[$inst getMaster] getName] $size]
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "civet: no $name for port buffer [$inst getName]"
      }
      $inst swapMaster $master
      incr upsized
    }
  }
  puts "civet: $moved port buffers moved to the rows at their pins, $upsized output buffers upsized"
}

# The fences bind global placement only. Repair, clock and hold buffers
# join no group, and the legalizer keeps every cell out of a fence that it
# does not belong to, while the fences cover every row.
proc civet_remove_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "civet: fences removed"
}

# Every cell of a channel module still within CIVET_FENCE_SLACK um of its
# fence. Legalization and repair may push a cell across a fence edge, but
# only by a few rows or sites. Cells of the top's own and those that repair
# added are free.
proc civet_check_channels {} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set slack [expr {round($::env(CIVET_FENCE_SLACK) * $micron)}]
  set channels [civet_channel_boxes]
  set boxes [civet_fence_boxes]
  set faults 0
  set checked 0
  set widest 0
  foreach inst [civet_movable_cells] {
    set property [odb::dbStringProperty_find $inst civet_fence]
    if {$property eq "NULL"} continue
    set fence [$property getValue]
    lassign [dict get $boxes $fence] x0 y0 x1 y1
    set box [$inst getBBox]
    set outside [expr {max($x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1, 0)}]
    set widest [expr {max($widest, $outside)}]
    if {$outside > $slack} {
      if {$faults < 20} {
        puts [format "civet: %s at %.3f %.3f lies %.3f um outside fence %s" [$inst getName] \
          [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
          [expr {$outside / double($micron)}] $fence]
      }
      incr faults
    }
    incr checked
  }
  if {$checked == 0} {
    error "civet: no cell carries its fence"
  }
  if {$faults} {
    error "civet: $faults of $checked fenced cells more than $::env(CIVET_FENCE_SLACK) um outside their fence"
  }
  puts [format "civet: %d fenced cells within %s um of their fences, %.3f um at most" $checked \
    $::env(CIVET_FENCE_SLACK) [expr {$widest / double($micron)}]]

  # Cell area of each channel and stream end over its rows, taps and
  # repair buffers included
  set areas [dict merge $channels [dict filter $boxes key *_north *_south]]
  dict for {name bound} $areas {
    dict set area $name 0.0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {name bound} $areas {
      lassign $bound x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        dict set area $name [expr {[dict get $area $name] + [$master getWidth] * double([$master getHeight])}]
      }
    }
  }
  dict for {name bound} $areas {
    lassign $bound x0 y0 x1 y1
    set rows [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "civet: %-8s %6.1f um2 of cells on %7.1f um2 of rows, %4.1f%%" $name \
      [expr {[dict get $area $name] / $micron / $micron}] [expr {$rows / $micron / $micron}] \
      [expr {100 * [dict get $area $name] / $rows}]]
  }
}
