# Flow checks that stop the make target

# Read an SDC with every object lookup held to match something. Each
# pattern of a lookup is tried on its own, because a list in which one
# name matches nothing still returns the others.
proc civet_check_sdc {sdc_file} {
  set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::civet_unmatched {}
  foreach lookup $lookups {
    rename ::$lookup ::civet_unchecked_$lookup
    proc ::$lookup {args} [string map [list LOOKUP $lookup] {
      set flags {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
          return [::civet_unchecked_LOOKUP {*}$args]
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          set patterns [concat $patterns $word]
        }
      }
      if {[lsearch -exact $flags -quiet] < 0} {
        foreach pattern $patterns {
          if {[llength [::civet_unchecked_LOOKUP -quiet {*}$flags $pattern]] == 0} {
            lappend ::civet_unmatched "LOOKUP $pattern"
          }
        }
      }
      return [::civet_unchecked_LOOKUP {*}$args]
    }]
  }
  set failed [catch {uplevel #0 [list source $sdc_file]} message]
  foreach lookup $lookups {
    rename ::$lookup {}
    rename ::civet_unchecked_$lookup ::$lookup
  }
  if {$failed} {
    error "civet: $sdc_file failed: $message"
  }
  foreach miss $::civet_unmatched {
    puts "civet: $sdc_file: $miss matches nothing"
  }
  if {[llength $::civet_unmatched]} {
    error "civet: [llength $::civet_unmatched] names in $sdc_file match nothing"
  }
  puts "civet: every object named in $sdc_file exists"
}

# check_setup prints its findings and returns nothing useful, so its
# report is read back and any finding fails the step.
proc civet_check_setup {} {
  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  if {[string trim $report] ne ""} {
    puts $report
    error "civet: check_setup is not clean"
  }
  puts "civet: check_setup is clean"
}

# Macros inside the core, apart, and with their pin strips free
proc civet_check_macros {pin_strip} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set strip [expr {round($pin_strip * $micron)}]
  set macros [find_macros]
  set faults 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
      puts "civet: $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "civet: $name lies outside the core"
      incr faults
    }

    # Every pin of these SRAMs is on the master's west edge, which the
    # orientation turns to the east for MY and R180. The top's partitions
    # have no pin strip.
    if {$strip == 0} {
      set front {0 0 0 0}
    } elseif {[$macro getOrient] in {MY R180}} {
      set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
    } else {
      set front [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "civet: $name overlaps [$other getName]"
        incr faults
      }
      lassign $front x0 y0 x1 y1
      if {$strip > 0 && $x0 < [$other_box xMax] && [$other_box xMin] < $x1 &&
          $y0 < [$other_box yMax] && [$other_box yMin] < $y1} {
        puts "civet: [$other getName] stands in the pin strip of $name"
        incr faults
      }
    }
    if {$strip > 0 && ([lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax])} {
      puts "civet: the pin strip of $name leaves the core"
      incr faults
    }
  }
  if {$faults} {
    error "civet: $faults macro placement faults"
  }
  puts "civet: [llength $macros] macros placed legally with $pin_strip um pin strips"
}

# Both supplies connected, and once cells are placed every instance on
# them. check_power_grid stops the step itself on a fault (PSM-0069).
proc civet_check_power {stage} {
  # Before placement only the macros, taps and end caps stand on the grid.
  # The tie cells that synthesis left at the origin are unplaced again, so
  # that the check holds every instance that is placed.
  if {$stage eq "floorplan"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
    puts "civet: $net is connected at $stage"
  }
}

# Legal placement of every cell. check_placement stops the step itself on
# a fault (DPL-0033).
proc civet_check_placement {} {
  check_placement -verbose
  puts "civet: placement is legal"
}

# Placed timing at each corner, the worst paths and the utilization
proc civet_report_placed {file_name} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set core_area [expr {[[$block getCoreArea] area] / double($micron) / $micron}]
  set macro_area 0
  set cell_area 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

  sta::redirect_file_begin $file_name
  puts [format "cells %d, cell area %.1f um2, core %.1f um2, macros %.1f um2" \
    $cells $cell_area $core_area $macro_area]
  puts [format "utilization %.1f%% of the core less the macros" $utilization]
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew} -digits 1
  sta::redirect_file_end
  puts [format "civet: placed utilization %.1f%%, see %s" $utilization $file_name]
}
