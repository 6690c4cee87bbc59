# Delay buffers ahead of clock tree branches, after the tree is built

source $::env(CIVET_LIB)/clock.tcl

# Mean slow arrival (ps) at a list of clock pins
proc civet_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay buffers (CIVET_CLOCK_DELAY_BUFFER) ahead of an instance's clock
# input until the mean arrival that a script gives is within half a buffer
# of a target (never above it by more), or CIVET_CLOCK_MAX_DELAY_BUFFERS
# are spent. Returns the count and the arrival before and after.
proc civet_delay_to {inst_name measure target} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CIVET_CLOCK_DELAY_BUFFER)]
  set start [eval $measure]
  set now $start
  set added 0
  set step 0.0
  while {$added < $::env(CIVET_CLOCK_MAX_DELAY_BUFFERS)} {
    if {$added > 0} {
      set step [expr {($now - $start) / $added}]
    }
    if {$target - $now <= max($step / 2, 5.0)} {
      break
    }
    set inst [$block findInst $inst_name]
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    set delayed [civet_clock_buffer $block $master ${inst_name}_d$added [$input getNet] $x $y]
    $input disconnect
    $input connect $delayed
    incr added
    estimate_parasitics -placement
    set now [eval $measure]
  }
  return [list $added $start $now]
}
