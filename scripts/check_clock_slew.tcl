# Worst clock transition at SS in functional mode, against 70 ps for the
# base revision or CHECK_CLOCK_LIMIT (55 ps for the second stepping)

source [file join [file dirname [info script]] check_common.tcl]

set level [setting CHECK_LEVEL]
set sdc [setting CHECK_SDC]
set odb [setting CHECK_ODB]
set limit 70.0
if {[info exists ::env(CHECK_CLOCK_LIMIT)]} {
  if {![string is double -strict $::env(CHECK_CLOCK_LIMIT)]} {
    cannot_run "CHECK_CLOCK_LIMIT is not a number: $::env(CHECK_CLOCK_LIMIT)"
  }
  set limit $::env(CHECK_CLOCK_LIMIT)
}
if {![file readable $sdc]} {
  cannot_run "cannot read the constraints $sdc"
}

# Libraries: every flavour that the layout uses, and each SRAM's only view
set block [open_database $odb]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {RVT}
foreach {ending flavour} {_ASAP7_75t_L LVT _ASAP7_75t_SL SLVT _ASAP7_75t_SRAM SRAM} {
  if {[llength [lsearch -all -glob [dict keys $masters] *$ending]] > 0} {
    lappend flavours $flavour
  }
}
foreach flavour $flavours {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
foreach name [dict keys $masters] {
  if {[string match fakeram* $name]} {
    read_liberty $platform/lib/NLDM/$name.lib
  }
}
if {[info exists ::env(CHECK_LIBS)]} {
  foreach file $::env(CHECK_LIBS) {
    if {![file readable $file]} {
      cannot_run "cannot read the view $file"
    }
    read_liberty $file
  }
}

# Constraints and parasitics
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  cannot_run "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  if {![file readable $::env(CHECK_SPEF)] || [catch {read_spef $::env(CHECK_SPEF)} message]} {
    cannot_run "cannot read the parasitics $::env(CHECK_SPEF)"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  note "parasitics estimated from placement"
}

# Every pin on a clock net, drivers and gates included
set worst 0.0
set where none
set pins 0
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
}
if {$pins == 0} {
  cannot_run "no clock reaches a pin"
}

result clocks/$level/transition_ss [expr {$worst <= $limit}] \
  [format "worst clock transition %.1f ps at %s over %d pins (at most %g)" $worst $where $pins $limit]

finish
