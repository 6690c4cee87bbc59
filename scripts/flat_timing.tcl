# Flat timing of the top with the partitions linked as modules, one mode and corner a session

source [file join [file dirname [info script]] check_common.tcl]
suppress_msg 1212

set top [setting FLAT_TOP]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : ""}]
set leave_out [expr {[info exists ::env(FLAT_LEAVE_OUT)] ? $::env(FLAT_LEAVE_OUT) : ""}]
# FLAT_REVISION "_eco" times the second stepping: each level's sign-off
# folder and the top's constraints take that ending
set revision [expr {[info exists ::env(FLAT_REVISION)] ? $::env(FLAT_REVISION) : ""}]
if {$revision ni {"" _eco}} {
  cannot_run "FLAT_REVISION is $revision, and only the base (empty) and _eco are timed"
}
file mkdir $out

# Setup is judged at SS and hold at FF
switch $corner {
  SS { set side max ; set check setup }
  FF { set side min ; set check hold }
  default { cannot_run "FLAT_CORNER is $corner, and only SS and FF are timed" }
}
# The second stepping's constraints read the base's of the mode that
# CIVET_MODE names
if {$revision eq ""} {
  set sdc [expr {$mode eq "func" ? "constraints/$top.sdc" : "constraints/${top}_$mode.sdc"}]
} else {
  set sdc constraints/${top}$revision.sdc
  if {$mode ne "func"} {
    set ::env(CIVET_MODE) $mode
  }
}
if {![file readable $sdc]} {
  cannot_run "cannot read the constraints $sdc"
}

# Netlists and parasitics from sign-off, which extracted them from the final databases
set signoff [setting FLAT_SIGNOFF]

proc required {file what} {
  if {![file readable $file]} {
    cannot_run "cannot read $what $file"
  }
  return $file
}

# A sign-off report, whose databases must still be the ones it judged
proc current_report {folder} {
  set file [required $folder/report.json "the sign-off report"]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set databases [regexp -all -inline {"([^"]+\.odb)": "([0-9a-f]{64})"} $text]
  if {[llength $databases] == 0} {
    cannot_run "$file names no database among its inputs"
  }
  foreach {match database hash} $databases {
    if {[lindex [exec sha256sum [required $database "the database that sign-off read"]] 0] ne $hash} {
      cannot_run "$database has changed since sign-off read it"
    }
  }
  return $text
}

set netlists {}
set parasitics {}
foreach level [concat $partitions $top] {
  set folder $signoff/$level$revision
  set report($level) [current_report $folder]
  # Sign-off's own copy of the netlist. The flow's netlist is not the
  # final one since the closing and SRAM via stages.
  set netlist [required $folder/layout/final.v "the final netlist of $level$revision"]
  dict set netlists $level $netlist
  dict set parasitics $level [required $folder/parasitics/$corner.spef "the $corner parasitics of $level$revision"]
  note "$level: $netlist, [dict get $parasitics $level]"
}

# Libraries of the corner, in the flavours that the netlists use
set text ""
dict for {level file} $netlists {
  set channel [open $file]
  append text [read $channel]
  close $channel
}
set flavours {RVT}
foreach {ending flavour} {L LVT SL SLVT SRAM SRAM} {
  if {[regexp "_ASAP7_75t_$ending\\M" $text]} {
    lappend flavours $flavour
  }
}
set srams [lsort -unique [regexp -all -inline {\mfakeram\w+} $text]]
set uses_clock_gates [regexp {\mICGx} $text]
unset text

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour $flavours {
  foreach {part ending} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries [required $library/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$ending "the kit's Liberty"]
  }
}
foreach sram $srams {
  lappend libraries [required $library/$sram.lib "the SRAM view"]
}

# OpenSTA passes no rising edge through an ICG held open by SE=1, because
# the condition on its falling arc disables the default arc. Sign-off reads
# a copy without that condition, so the same copy is read here.
file mkdir $out/liberty
foreach file $libraries {
  if {$uses_clock_gates && [string match *_SEQ_* $file]} {
    set channel [open $file]
    set view [read $channel]
    close $channel
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $view {\1} view]} {
      set file $out/liberty/[file tail $file]
      set channel [open $file w]
      puts -nonewline $channel $view
      close $channel
    }
  }
  read_liberty $file
}

# Partitions as modules, then the top
foreach level [concat $partitions $top] {
  if {[catch {read_verilog [dict get $netlists $level]} message]} {
    cannot_run "cannot read [dict get $netlists $level]: $message"
  }
}
if {[catch {link_design $top} message]} {
  cannot_run "cannot link $top: $message"
}

# Parasitics of the top, then of each partition at its instances
proc read_parasitics {file args} {
  if {[catch {read_spef {*}$args $file} message]} {
    cannot_run "cannot read $file: $message"
  }
}

read_parasitics [dict get $parasitics $top]
foreach level $partitions {
  set instances {}
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $level} {
      lappend instances $instance
    }
  }
  if {[llength $instances] == 0} {
    cannot_run "$top holds no instance of $level"
  }
  foreach instance $instances {
    set name [get_full_name $instance]
    if {$name in $leave_out} {
      note "$name: parasitics left out on request"
      continue
    }
    read_parasitics [dict get $parasitics $level] -path $name
    note "$name: parasitics of $level"
  }
}

# Port budgets count from the mean clock arrival at the registers. In the
# top's sign-off the partitions and SRAMs are macros, which the helper that
# the constraints source leaves out, but only in OpenROAD. So once the
# helper is read, its sinks are cut to the top's own registers, and the
# ports get the reference pins that sign-off chose.
proc top_registers_only {} {
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies [concat $skip $::srams]] {
      dict for {pin corners} $pins {
        if {[[$pin instance] parent] eq [sta::top_instance]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
rename ::source ::source_file
proc ::source {file args} {
  set result [uplevel 1 [list ::source_file $file {*}$args]]
  if {[file tail $file] eq "sdc.tcl"} {
    top_registers_only
  }
  return $result
}

# Constraints, read as sign-off reads them
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  cannot_run "cannot read $sdc: $message"
}
rename ::source {}
rename ::source_file ::source
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    note "port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
  }
}

# The top's constraints cannot name the SRAMs inside the partitions. Their
# views are typical only, so they take the partitions' 10% derate here.
if {[llength $srams] > 0} {
  set sram_cells [get_lib_cells [lmap sram $srams { string cat */ $sram }]]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Parasitic annotation, counted as sign-off counts it: a driver without
# loads (the tree's dummy loads) needs none. A few drivers may lack
# parasitics, but a partition without its SPEF leaves thousands.
set allowed_unannotated 10
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  cannot_run "cannot read report_parasitic_annotation"
}
set channel [open $out/annotation.rpt w]
puts $channel $annotation
close $channel
set missing {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && ([$pin net] eq "NULL" || [llength [get_pins -of_objects [$pin net]]] < 2)} {
    continue
  }
  lappend missing $name
}
result flat_timing$revision/$mode/$corner/parasitics [expr {[llength $missing] <= $allowed_unannotated}] \
  "[llength $missing] loaded drivers lack parasitics (at most $allowed_unannotated)[expr {[llength $missing] ? ", such as [join [lrange $missing 0 4] {, }]" : ""}]"

# Slack at every endpoint, the worst endpoint of each
set slacks {}
set starts {}
foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
  set endpoint [get_full_name [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
    dict set slacks $endpoint $slack
    dict set starts $endpoint [get_full_name [get_property $path_end startpoint]]
  }
}
if {[dict size $slacks] == 0} {
  cannot_run "no path is timed for $check in $mode at $corner"
}
set worst Inf
set total 0.0
set failing 0
dict for {endpoint slack} $slacks {
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
}

# Worst paths, five a group. The enumeration behind report_checks can miss
# the worst endpoint of a max delay group, so the five worst endpoints
# follow with their own paths.
set ranked [lsort -real -stride 2 -index 1 $slacks]
set paths $out/$check.rpt
set format {-format full_clock_expanded -fields {slew cap fanout} -digits 2}
report_checks -path_delay $side -group_path_count 5 {*}$format > $paths
foreach {endpoint slack} [lrange $ranked 0 9] {
  report_checks -path_delay $side -to [sta::find_pin $endpoint] {*}$format >> $paths
}
set channel [open $paths]
set listing [read $channel]
close $channel
set reported [lmap {line value} [regexp -all -inline -line {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $listing] { set value }]
if {[llength $reported] == 0} {
  cannot_run "cannot read a slack in $paths"
}
if {abs([tcl::mathfunc::min {*}$reported] - $worst) > 0.01} {
  cannot_run [format "the worst slack in %s is %.2f ps, and at %s it is %.2f ps" $paths [tcl::mathfunc::min {*}$reported] [lindex $ranked 0] $worst]
}
puts "Worst $check paths (full paths in $paths):"
foreach {endpoint slack} [lrange $ranked 0 9] {
  puts [format "  %9.2f ps  %s to %s" $slack [dict get $starts $endpoint] $endpoint]
}

# Against the top's own sign-off, which times the partitions by their views
set figure ${check}_slack_${mode}_${corner}_ns
if {![regexp "\"$figure\": (-?\[0-9.eE+-\]+)" $report($top) -> signoff_ns]} {
  cannot_run "$signoff/$top$revision/report.json holds no figure $figure"
}
set signoff_ps [expr {$signoff_ns * 1000.0}]

set summary [format "%s %s %s: WNS %.2f ps, TNS %.2f ps, %d of %d endpoints failing; sign-off of %s %.2f ps, flat minus sign-off %+.2f ps" \
  $check $mode $corner $worst $total $failing [dict size $slacks] $top$revision $signoff_ps [expr {$worst - $signoff_ps}]]
set channel [open $out/summary.txt w]
puts $channel $summary
close $channel
puts "FLAT  $summary"
result flat_timing$revision/$mode/$corner/$check [expr {$worst >= 0}] [format "WNS %.2f ps, %d endpoints failing" $worst $failing]

finish
