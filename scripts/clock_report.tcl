# Clock tree of one level at one corner in functional mode

source [file join [file dirname [info script]] check_common.tcl]
suppress_message STA 1212

set level [setting CLOCK_LEVEL]
set corner [setting CLOCK_CORNER]
set out [setting CLOCK_OUT]
set partitions [expr {[info exists ::env(CLOCK_PARTITIONS)] ? $::env(CLOCK_PARTITIONS) : ""}]
set transition_limit 70.0
file mkdir $out

switch $corner {
  SS { set view slow }
  FF { set view fast }
  default { cannot_run "CLOCK_CORNER is $corner, and only SS and FF are reported" }
}

proc required {file what} {
  if {![file readable $file]} {
    cannot_run "cannot read $what $file"
  }
  return $file
}

# Layout and parasitics from sign-off, whose database must still be the final one
set signoff [setting CLOCK_SIGNOFF]/$level
set sdc [required constraints/$level.sdc "the constraints"]
set channel [open [required $signoff/report.json "the sign-off report"]]
set databases [regexp -all -inline {"([^"]+\.odb)": "([0-9a-f]{64})"} [read $channel]]
close $channel
if {[llength $databases] == 0} {
  cannot_run "$signoff/report.json names no database among its inputs"
}
foreach {match database hash} $databases {
  if {[lindex [exec sha256sum [required $database "the database that sign-off read"]] 0] ne $hash} {
    cannot_run "$database has changed since sign-off read it"
  }
}
set spef [required $signoff/parasitics/$corner.spef "the $corner parasitics"]
# Sign-off's own copy of the layout. The flow's database is not the final
# one since the closing and SRAM via stages, so a missing copy stops the
# report.
set database [required $signoff/layout/final.odb "sign-off's copy of the layout"]
note "$level $corner: $database, $spef"

# Libraries of the corner, in the flavours that the layout uses
if {[catch {read_db $database} message]} {
  cannot_run "cannot read $database: $message"
}
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]
set flavours {RVT}
foreach {ending flavour} {L LVT SL SLVT SRAM SRAM} {
  if {[lsearch -glob $masters *_ASAP7_75t_$ending] >= 0} {
    lappend flavours $flavour
  }
}
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour $flavours {
  foreach {part ending} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty [required $library/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$ending "the kit's Liberty"]
  }
}
foreach sram [lsearch -all -inline -glob $masters fakeram*] {
  read_liberty [required $library/$sram.lib "the SRAM view"]
}
foreach partition $partitions {
  if {$partition in $masters} {
    read_liberty [required build/views/${partition}_$view.lib "the partition view"]
  }
}

# Sign-off writes a SPEF divider of | when its flat names hold slashes, and
# reads the file with that divider
set channel [open $spef]
set divider /
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $channel
sta::set_path_divider $divider
if {[catch {read_spef $spef} message]} {
  cannot_run "cannot read $spef: $message"
}
sta::set_path_divider /

# Every driver with loads needs its parasitics, as in sign-off. The tree's
# dummy loads drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  cannot_run "cannot read report_parasitic_annotation"
}
set missing {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set pin [sta::find_pin [string trim $line]]
  if {$pin ne "NULL" && ([$pin net] eq "NULL" || [llength [get_pins -of_objects [$pin net]]] < 2)} {
    continue
  }
  lappend missing [string trim $line]
}
if {[llength $missing] > 0} {
  cannot_run "[llength $missing] loaded drivers lack parasitics in $spef, such as [join [lrange $missing 0 4] {, }]"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  cannot_run "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Skew as the timer reports it
set skews {}
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 2
  set text [sta::redirect_string_end]
  set channel [open $out/skew_$check.rpt w]
  puts $channel $text
  close $channel
  set clock ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      continue
    }
    if {[regexp "^\\s*(-?\[\\d.\]+) $check skew\$" $line -> skew]} {
      if {$clock eq ""} {
        cannot_run "cannot read report_clock_skew: a $check skew belongs to no clock"
      }
      dict set skews $clock $check $skew
      set clock ""
    }
  }
}
dict for {clock checks} $skews {
  if {[dict size $checks] != 2} {
    cannot_run "cannot read both skews of $clock from report_clock_skew"
  }
}
if {[dict size $skews] == 0} {
  cannot_run "report_clock_skew names no clock"
}

# Insertion at the clock pins of registers, SRAMs and partitions: the
# earliest arrival, the mean over the pins of each one's early and late
# arrival (as for the port budgets), and the latest arrival
set groups {register {} sram {} partition {}}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell in $partitions} {
    continue
  }
  dict lappend groups register $pin
}
foreach instance [get_cells -hierarchical *] {
  set cell [get_property $instance ref_name]
  if {[string match fakeram* $cell]} {
    set group sram
  } elseif {$cell in $partitions} {
    set group partition
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      dict lappend groups $group $pin
    }
  }
}
if {[llength [dict get $groups register]] == 0} {
  cannot_run "no register clock pin is clocked"
}

set insertion {}
dict for {group pins} $groups {
  if {[llength $pins] == 0} {
    continue
  }
  set early Inf
  set late -Inf
  set sum 0.0
  foreach pin $pins {
    set minimum [get_property $pin arrival_min_rise]
    set maximum [get_property $pin arrival_max_rise]
    if {![string is double -strict $minimum] || ![string is double -strict $maximum]} {
      cannot_run "no clock arrival at [get_full_name $pin]"
    }
    set early [expr {min($early, $minimum)}]
    set late [expr {max($late, $maximum)}]
    set sum [expr {$sum + ($minimum + $maximum) / 2.0}]
  }
  dict set insertion $group [list [llength $pins] $early [expr {$sum / [llength $pins]}] $late]
}

# At the top: mean insertion per channel region and clock, and at each
# partition clock pin, with the partition's own insertion from its view
# added, so that the partition's registers can be set against the top's
# registers in the same region
proc view_insertion {partition view} {
  set channel [open [required build/views/${partition}_$view.lib "the partition view"]]
  set text [read $channel]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      cannot_run "no $type rise value in the $view view of $partition"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set region_lines {}
set block [ord::get_db_block]
set blocks [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $partitions ? $inst : ""}
}] ""]
if {[llength $blocks] > 0} {
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set edges {}
  foreach inst $blocks {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
  set edges [lsort -integer -unique $edges]
  # West to east: hw, cw, ce, he between the partitions' edges
  lassign [list [lindex $edges 1] [lindex $edges 2] [lindex $edges 3] [lindex $edges 4]] \
    cw_west cw_east ce_west ce_east
  proc region_of {x y} {
    upvar cw_west cw_west cw_east cw_east ce_west ce_west ce_east ce_east middle middle micron micron
    set reach [expr {2 * $micron}]
    if {$x < $cw_west - $reach} {
      return hw
    } elseif {$x <= $cw_east + $reach && $x < $ce_west - $reach} {
      return [expr {$y >= $middle ? "cw_north" : "cw_south"}]
    } elseif {$x <= $ce_east + $reach} {
      return [expr {$y >= $middle ? "ce_north" : "ce_south"}]
    }
    return he
  }
  set regions [dict create]
  foreach pin [dict get $groups register] {
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set mean [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend regions "$clock [region_of $x $y]" $mean
  }
  dict for {key means} $regions {
    set sorted [lsort -real $means]
    set mean [expr {[::tcl::mathop::+ {*}$means] / [llength $means]}]
    dict set region_mean $key $mean
    lappend region_lines [format "region %-18s %5d registers, insertion %.1f/%.1f/%.1f ps min/mean/max" \
      $key [llength $means] [lindex $sorted 0] $mean [lindex $sorted end]]
  }
  foreach inst $blocks {
    set partition [[$inst getMaster] getName]
    set box [[$inst findITerm clk] getBBox]
    set region [region_of [$box xCenter] [$box yCenter]]
    set pin [get_pins [$inst getName]/clk]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set inside [expr {$arrival + [view_insertion $partition $view]}]
    set offset n/a
    if {[dict exists $region_mean "clk $region"]} {
      set offset [format %+.1f [expr {$inside - [dict get $region_mean "clk $region"]}]]
    }
    lappend region_lines [format "partition %-10s in %-8s clock pin %.1f ps, its registers %.1f ps, against the region's registers %s ps" \
      [$inst getName] $region $arrival $inside $offset]
  }
  set channel [open $out/regions.txt w]
  puts $channel [join $region_lines \n]
  close $channel
  foreach line $region_lines {
    puts "CLOCK  $level $corner $line"
  }
}

# Worst transition at any pin that a clock reaches, tree and gates included
set worst 0.0
set where none
set count 0
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set where [get_full_name $pin]
  }
}
if {$count == 0} {
  cannot_run "no clock reaches a pin"
}

# Summary
set words {}
dict for {clock checks} $skews {
  lappend words [format "%s skew %.2f ps setup, %.2f ps hold" $clock [dict get $checks setup] [dict get $checks hold]]
}
dict for {group figures} $insertion {
  lassign $figures pins early mean late
  lappend words [format "insertion at %d %s pins %.1f/%.1f/%.1f ps min/mean/max" $pins $group $early $mean $late]
}
lappend words [format "worst clock transition %.1f ps at %s" $worst $where]
set summary "$level $corner func: [join $words {; }]"
set channel [open $out/summary.txt w]
puts $channel $summary
close $channel
puts "CLOCK  $summary"

result clock_report/$level/$corner/transition [expr {$worst <= $transition_limit}] \
  [format "worst clock transition %.1f ps over %d pins (at most %.0f)" $worst $count $transition_limit]

# The base is built for 50 ps at SS, so that the stepping's 55 ps can be
# met by resizing clock cells alone
if {$corner eq "SS"} {
  result clock_report/$level/SS/transition_base_target [expr {$worst <= 50.0}] \
    [format "worst clock transition %.1f ps at SS (base target at most 50)" $worst]
}

finish
