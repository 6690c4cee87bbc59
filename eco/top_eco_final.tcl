# civet_aie: the third round of the top's second stepping (mk/top_eco.mk).
# It is the stepping's round (eco/top_eco_round.tcl) with setup repaired to
# ECO_SETUP_MARGIN ps in place of the rounds' 2 ps: in the seventh pass the
# second round's repair reached +2.0 ps on its estimate and its routed
# extraction read -6.0 ps.
if {![info exists ::env(ECO_SETUP_MARGIN)] || ![string is double -strict $::env(ECO_SETUP_MARGIN)]} {
  error "top_eco_final: ECO_SETUP_MARGIN is not set to a number"
}
rename repair_timing eco_repair_timing_margin
proc repair_timing {args} {
  set at [lsearch -exact $args -setup_margin]
  if {"-setup" in $args && $at >= 0} {
    lset args [expr {$at + 1}] $::env(ECO_SETUP_MARGIN)
  }
  eco_repair_timing_margin {*}$args
}
source [file join [file dirname [info script]] top_eco_round.tcl]
