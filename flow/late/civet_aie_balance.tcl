# Channel regions and partition clock pins of one clock aligned at SS
#
# The tree builder balances each region below its tap. The regions differ
# by their distance from the root, and a partition's registers are clocked
# its view's insertion delay after its pin, so every region and every
# partition branch gets delay buffers ahead of it until its registers' mean
# arrival is within half a buffer of the latest one's.

source $::env(CIVET_LIB)/clock_delay.tcl

# Register clock pins below a net, through buffers, inverters and clock gates
proc civet_region_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $registers
}

# The partitions' own insertion, from their slow views
proc civet_view_insertion {master} {
  set file $::env(CIVET_ROOT)/build/views/${master}_slow.lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "civet: no $type in $file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Registers of each region, and the partitions' registers as their clock
# pin's arrival plus the view's insertion
set region_registers [dict create]
foreach region $::civet_regions {
  lassign $region clock name tap
  set registers [civet_region_registers [[[$block findInst $tap] findITerm Y] getNet]]
  if {[llength $registers] > 0} {
    dict set region_registers $tap [list $clock $name $registers]
  }
}
set partition_delay [dict create]
foreach entry $::civet_partition_pins {
  lassign $entry clock region inst_name master first
  dict set partition_delay $inst_name [civet_view_insertion [$master getName]]
}

# Each clock's target is its latest region, and for clk also the latest
# partition, whose branch already runs from the earliest point of its
# channel (the crossing makes ce's partitions the latest)
foreach clock {clk strm_clk} {
  set target -1e9
  dict for {tap entry} $region_registers {
    lassign $entry region_clock name registers
    if {$region_clock eq $clock} {
      set target [expr {max($target, [civet_mean_arrival $registers])}]
    }
  }
  foreach entry $::civet_partition_pins {
    lassign $entry pin_clock region inst_name master first
    if {$pin_clock eq $clock} {
      set inside [expr {[get_property [get_pins $inst_name/clk] arrival_max_rise] + \
        [dict get $partition_delay $inst_name]}]
      set target [expr {max($target, $inside)}]
    }
  }

  dict for {tap entry} $region_registers {
    lassign $entry region_clock name registers
    if {$region_clock ne $clock} {
      continue
    }
    lassign [civet_delay_to $tap [list civet_mean_arrival $registers] $target] added start now
    puts [format "civet: %s %-8s registers at %6.1f ps, %6.1f before, target %6.1f, %d delay buffers" \
      $clock $name $now $start $target $added]
  }
  foreach entry $::civet_partition_pins {
    lassign $entry pin_clock region inst_name master first
    if {$pin_clock ne $clock} {
      continue
    }
    set measure [list expr "\[get_property \[get_pins $inst_name/clk\] arrival_max_rise\] + [dict get $partition_delay $inst_name]"]
    lassign [civet_delay_to $first $measure $target] added start now
    puts [format "civet: %-10s registers at %6.1f ps (clock pin %6.1f ps), %6.1f before, target %6.1f, %d delay buffers" \
      $inst_name $now [get_property [get_pins $inst_name/clk] arrival_max_rise] $start $target $added]
  }
}

# Ungated stream registers. In each strm_clk region the stream data
# registers sit behind the stages' clock gates and the valid registers do
# not; the tree builder clocked the four valid registers about 100 ps
# before the data registers (fourth pass: strm_clk port skew 104.1 ps at
# SS against 50 ps). Each ungated register group gets delay buffers until
# its mean arrival is within half a buffer of its region's gated registers.
# clk is left as it is: its port skew passed (12.7 ps).
proc civet_delay_region_ungated {tap clock name} {
  set block [ord::get_db_block]
  set tap_net [[[$block findInst $tap] findITerm Y] getNet]
  set ungated [dict create]
  set gated {}
  foreach pin [civet_region_registers $tap_net] {
    set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
    if {[civet_on_root_tree $net [$tap_net getName]]} {
      dict lappend ungated [$net getName] $pin
    } else {
      lappend gated $pin
    }
  }
  if {[dict size $ungated] == 0 || [llength $gated] == 0} {
    puts "civet: $clock $name has no ungated or no gated registers"
    return
  }
  set target [civet_mean_arrival $gated]
  set index 0
  dict for {net_name pins} $ungated {
    if {$target - [civet_mean_arrival $pins] <= 10.0} {
      continue
    }
    # The group gets a buffer of its own at its centre, fed from its leaf
    set net [$block findNet $net_name]
    set x 0
    set y 0
    foreach pin $pins {
      set box [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $pins]
    set buffer clkdelay_${name}_$index
    set feed [civet_clock_buffer $block [[ord::get_db] findMaster $::env(CIVET_CLOCK_DELAY_BUFFER)] \
      $buffer $net [expr {$x / $count}] [expr {$y / $count}]]
    foreach pin $pins {
      set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
      $iterm disconnect
      $iterm connect $feed
    }
    incr index
    estimate_parasitics -placement
    lassign [civet_delay_to $buffer [list civet_mean_arrival $pins] $target] added start now
    puts [format "civet: %s %-8s %3d ungated registers at %6.1f ps, %6.1f before, gated %6.1f, %d delay buffers" \
      $clock $name $count $now $start $target $added]
  }
}

foreach region $::civet_regions {
  lassign $region clock name tap
  if {$clock eq "strm_clk"} {
    civet_delay_region_ungated $tap $clock $name
  }
}
