# After global placement: fences and the port room off, scan chains, then
# the port buffers at their pins
source $::env(CIVET_LIB)/checks.tcl
source $::env(CIVET_LIB)/scan.tcl
source $::env(CIVET_ROOT)/flow/civet_aie/channels.tcl

civet_remove_fences
civet_release_port_room

# The shared stitching orders each chain as a loop that starts and ends at
# the pin edge. The top's scan pins sit in the middle of the south edge,
# far from where those loops start, so each loop is opened next to them
# instead. Ending chain 21 at the west end of hw left 265 um to its pin.
# ORFS sources this file inside a procedure, hence the global.
set ::civet_scan_pins {}
foreach {clock chains edge} $::env(CIVET_SCAN_CHAINS) {
  foreach chain $chains {
    lappend ::civet_scan_pins [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getBBox]
  }
}
rename civet_scan_loop civet_scan_loop_from_edge
proc civet_scan_loop {flops edge} {
  set order [civet_scan_loop_from_edge $flops $edge]
  set nearest inf
  set cut 0
  set index 0
  foreach inst $order {
    lassign [$inst getLocation] x y
    foreach pin $::civet_scan_pins {
      set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
      if {$distance < $nearest} {
        set nearest $distance
        set cut $index
      }
    }
    incr index
  }
  return [concat [lrange $order [expr {$cut + 1}] end] [lrange $order 0 $cut]]
}
foreach {clock chains edge} $::env(CIVET_SCAN_CHAINS) {
  civet_scan_stitch $clock $chains $edge
}
civet_check_setup

# The chains took over scan_out[20] to [23], which the RTL ties low through
# a buffer, and left those buffers and tie cells without a load
set block [ord::get_db_block]
set removed 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" &&
          ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} break
  foreach inst $idle {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
}
puts "civet: $removed idle buffers and tie cells removed"

# Ports are buffered only now, once the chains own their scan ports, and
# ORFS is told not to buffer them before global placement
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
buffer_ports
civet_place_port_buffers
