# SLVT share and hold-buffer area of one level's own cells

source [file join [file dirname [info script]] check_common.tcl]

set level [setting CHECK_LEVEL]
set block [open_database [setting CHECK_ODB]]

# The resizer names its hold buffers hold1, hold2 and so on
set hold_pattern hold*
if {[info exists ::env(CHECK_HOLD_PATTERN)]} {
  set hold_pattern $::env(CHECK_HOLD_PATTERN)
}

set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [placed_cells $block] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set size [cell_area $inst]
  set area [expr {$area + $size}]
  if {[string match $hold_pattern [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $size}]
  }
}
if {$cells == 0} {
  cannot_run "the database holds no standard cell"
}

set share [expr {100.0 * $slvt / $cells}]
result cells/$level/slvt_share [expr {$share <= 25.0}] \
  [format "%.1f%% SLVT (%d of %d cells, at most 25%%)" $share $slvt $cells]

set hold_share [expr {100.0 * $hold_area / $area}]
result cells/$level/hold_buffer_area [expr {$hold_share < 10.0}] \
  [format "%.2f%% of cell area in %d hold buffers (%.1f of %.1f um2, under 10%%)" $hold_share $hold_count $hold_area $area]

finish
