# civet_conv after the tree: the ungated registers delayed to the gated
# arrays' arrival, then the shared steps
#
# The tree builder balances the clock gates' branches against the ungated
# registers coarsely: in the third pass the ungated registers (the config
# block, the broadcast and return stages) were clocked at 185 to 190 ps at
# SS and the gated MAC arrays at 257 to 286 ps, so the port registers
# spread 53.8 ps about their mean against the 47.2 ps port skew limit.
# Each leaf net of the ungated tree gets delay buffers ahead of it until
# its registers' mean arrival is within half a buffer of the gated
# registers' mean.
source $::env(CIVET_LIB)/clock_delay.tcl

# Register clock pins (not clock gates, not macros) grouped by net: one
# list for the nets reached from the root net through buffers only, one for
# the rest
proc civet_register_groups {root_name} {
  set ungated [dict create]
  set gated {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {[civet_on_root_tree $net $root_name]} {
      dict lappend ungated [$net getName] [$inst getName]/CLK
    } else {
      lappend gated [$inst getName]/CLK
    }
  }
  return [list $ungated $gated]
}

proc civet_delay_ungated {root_name} {
  set block [ord::get_db_block]
  lassign [civet_register_groups $root_name] ungated gated
  if {[dict size $ungated] == 0 || [llength $gated] == 0} {
    error "civet: no ungated or no gated registers under $root_name"
  }
  set target [civet_mean_arrival $gated]
  set index 0
  dict for {net_name pins} $ungated {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    # A leaf net that drives these registers alone is delayed at its
    # driver; otherwise the registers get a buffer of their own first
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && "[[$iterm getInst] getName]/CLK" ni $pins} {
        incr others
      }
    }
    if {$others > 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      set x 0
      set y 0
      foreach pin $pins {
        set box [[[$block findInst [file dirname $pin]] findITerm CLK] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set count [llength $pins]
      set name clkdelay_$index
      set feed [civet_clock_buffer $block [[ord::get_db] findMaster $::env(CIVET_CLOCK_DELAY_BUFFER)] \
        $name $net [expr {$x / $count}] [expr {$y / $count}]]
      foreach pin $pins {
        set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
        $iterm disconnect
        $iterm connect $feed
      }
      set driver [$block findInst $name]
      incr index
      estimate_parasitics -placement
    }
    lassign [civet_delay_to [$driver getName] [list civet_mean_arrival $pins] $target] added start now
    puts [format "civet: %-28s %3d ungated registers at %6.1f ps, %6.1f before, target %6.1f, %d delay buffers" \
      $net_name [llength $pins] $now $start $target $added]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
civet_delay_ungated clk_tree
source $::env(CIVET_LIB)/post_cts.tcl
