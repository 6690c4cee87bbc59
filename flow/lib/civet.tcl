# Shared procedures for the floorplan, pin and check scripts

# Instances of a master, in name order
proc civet_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# The one instance of a master whose name matches a pattern
proc civet_instance {master_name pattern} {
  set matches {}
  foreach inst [civet_instances $master_name] {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "civet: [llength $matches] instances of $master_name match $pattern"
  }
  return [lindex $matches 0]
}

# Offset (dbu) of an SRAM's M4 pins above its lower edge once placed. The
# SRAM views put every M4 pin on one 48 nm grid.
proc civet_m4_pin_offset {inst orient} {
  set master [$inst getMaster]
  if {![string match fakeram* [$master getName]]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orient in {MX R180}} {
          return [expr {[$master getHeight] - $centre}]
        }
        return $centre
      }
    }
  }
  return ""
}

# Place a macro with its lower left corner at x y (um) on the row grid. The
# router finds no path to SRAM pins that lie off the M4 tracks (DRT-0255),
# so a macro with M4 pins is moved down, or up at the core's lower edge, by
# up to one track until its pins are on them.
proc civet_place_macro {inst x y orient} {
  set site_width 0.054
  set row_height 0.270
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {floor($y / $row_height + 1e-6) * $row_height}]
  set offset [civet_m4_pin_offset $inst $orient]
  if {$offset ne ""} {
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set track_pitch [expr {round(0.048 * $micron)}]
    set track_offset [expr {round(0.012 * $micron)}]
    set y_dbu [expr {round($y * $micron)}]
    set misfit [expr {($y_dbu + $offset - $track_offset) % $track_pitch}]
    set y_dbu [expr {$y_dbu - $misfit}]
    if {$y_dbu < [[[ord::get_db_block] getCoreArea] yMin]} {
      set y_dbu [expr {$y_dbu + $track_pitch}]
    }
    set y [expr {$y_dbu / double($micron)}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set box [$inst getBBox]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "civet: %-40s %-4s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# Ports of a bus in bit order, or a single port
proc civet_bus {name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 0} {
    set ports [get_ports -quiet "$name\[*\]"]
  }
  if {[llength $ports] == 0} {
    error "civet: no port $name"
  }
  set keyed {}
  foreach port $ports {
    set port_name [get_full_name $port]
    set bit 0
    regexp {\[([0-9]+)\]$} $port_name -> bit
    lappend keyed [list $bit $port_name]
  }
  set names {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend names [lindex $pair 1]
  }
  return $names
}

# Spread pins evenly along one die edge between two offsets (um). The
# offsets run along the edge from its lower or left end. Pins are put on
# the layer's own tracks.
proc civet_place_pins {names edge layer from to} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / double($micron)}]
  set height [expr {[$die dy] / double($micron)}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / double($micron)}]
  set min_width [expr {[$tech_layer getWidth] / double($micron)}]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double(max($count, 1))}]
  if {$step < 2 * $pitch} {
    error "civet: $count pins do not fit on $edge $layer between $from and $to"
  }

  # Track offsets follow make_tracks for the platform
  set offset [dict get {M2 0.045 M3 0.009 M4 0.012 M5 0.012 M6 0.016 M7 0.016} $layer]
  set depth [expr {4 * $min_width}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] ; set size [list $depth $min_width] }
      east  { set location [list $width $along] ; set size [list $depth $min_width] }
      south { set location [list $along 0] ; set size [list $min_width $depth] }
      north { set location [list $along $height] ; set size [list $min_width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
