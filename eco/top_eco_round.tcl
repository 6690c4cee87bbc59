# civet_aie: one round of the top's second stepping (mk/top_eco.mk). It is
# the closing stage's round (eco/top_closing.tcl) with one change: setup
# repair removes no buffer. In the seventh pass the first round's
# repair_timing -setup removed a buffer on its second pass and the
# incremental global route then stopped with GRT-0703 (no segment of the
# routing connects to the pin position). The closing stage keeps its own
# script, whose database sign-off judges.
rename repair_timing eco_repair_timing_with_removal
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal
  }
  eco_repair_timing_with_removal {*}$args
}
source [file join [file dirname [info script]] top_closing.tcl]
