# SRAM clock pins and the clock tree

# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well ahead of the registers. We take their clock pins off the net
# before the tree is built and drive each from a buffer of its own after it.
proc civet_sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins [$inst findITerm clk]
  }
  return $pins
}

proc civet_detach_sram_clocks {} {
  set detached {}
  foreach pin [civet_sram_clock_pins] {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "civet: [[$pin getInst] getName] has no clock net"
    }
    lappend detached [list [[$pin getInst] getName] [$net getName]]
    $pin disconnect
  }
  puts "civet: [llength $detached] SRAM clock pins taken off the clock net"
  return $detached
}

# Whether a clock net is reached from the root net through buffers and
# inverters only, so not through a clock gate
proc civet_on_root_tree {net root_name} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}

# The leaf buffer of the tree under the root net nearest to a point. A leaf
# buffer drives register clock pins only.
proc civet_nearest_leaf {x y root_name} {
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      continue
    }
    set leaf 1
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf || ![civet_on_root_tree $output $root_name]} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "civet: no leaf clock buffer found"
  }
  return $best
}

# Each SRAM gets a buffer next to its clock pin, fed from the net that feeds
# the nearest leaf buffer, so that it is clocked about when the registers
# around it are.
proc civet_attach_sram_clocks {buffer_master detached} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  foreach pair $detached {
    lassign $pair sram_name root_name
    set sram [$block findInst $sram_name]
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [civet_nearest_leaf $x $y $root_name]
    set feed ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        set feed [$iterm getNet]
      }
    }
    set name "clksram_[string map {/ _ . _} [$sram getName]]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "civet: [$sram getName] clocked by $name from [$feed getName]"
  }
}
