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
