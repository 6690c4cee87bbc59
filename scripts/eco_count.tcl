# Cells added, removed, resized and moved by an ECO, against its limits

source [file join [file dirname [info script]] check_common.tcl]

set level [setting ECO_LEVEL]
set base_file [setting ECO_BASE]
set eco_file [setting ECO_RESULT]

# Every cell but fill and decap, with its master and place, by name, and
# the pins of every clock net. Each database is read into a session of its
# own.
proc contents_of {file} {
  if {![file readable $file]} {
    cannot_run "cannot read the database $file"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    cannot_run "cannot read the database $file: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    cannot_run "the database $file holds no block"
  }
  set block [$chip getBlock]
  set cells {}
  foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set clock_nets [$net getName] [lsort $pins]
  }
  return [list [$block getName] $cells $clock_nets]
}

lassign [contents_of $base_file] base_name base base_clocks
lassign [contents_of $eco_file] eco_name eco eco_clocks
if {$base_name ne $eco_name} {
  cannot_run "the base holds $base_name and the ECO $eco_name"
}
if {[dict size $base] == 0 || [dict size $base_clocks] == 0} {
  cannot_run "the base $base_file holds no cells or no clock net"
}

# Differences by name
set added 0
set removed 0
set resized 0
set moved 0
dict for {name cell} $eco {
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  set start [dict get $base $name]
  if {[lindex $cell 0] ne [lindex $start 0]} {
    incr resized
  }
  if {[lrange $cell 1 end] ne [lrange $start 1 end]} {
    incr moved
  }
}
dict for {name cell} $base {
  if {![dict exists $eco $name]} {
    incr removed
  }
}

# A clock cell may be resized, which keeps its pins' names, but no clock
# net may gain, lose or exchange a pin
set clock_changed 0
set clock_example ""
dict for {name pins} $base_clocks {
  if {![dict exists $eco_clocks $name] || [dict get $eco_clocks $name] ne $pins} {
    incr clock_changed
    if {$clock_example eq ""} {
      set clock_example ", the first $name"
    }
  }
}

set total [dict size $base]
note "$level: $total cells at the base, [dict size $eco] after the ECO (fill and decap left out)"
note "$level: $added added, $removed removed, $resized resized, $moved moved"

# Limits of the second stepping
set added_pct [expr {100.0 * $added / $total}]
set moved_pct [expr {100.0 * $moved / $total}]
result eco/$level/added [expr {$added <= 0.03 * $total}] \
  [format "%d cells added, %.2f%% of %d (at most 3%%)" $added $added_pct $total]
result eco/$level/moved [expr {$moved <= 0.01 * $total}] \
  [format "%d existing cells moved, %.2f%% of %d (at most 1%%)" $moved $moved_pct $total]
result eco/$level/clock_tree [expr {$clock_changed == 0}] \
  "$clock_changed of [dict size $base_clocks] clock nets with other pins$clock_example (none allowed)"

finish
