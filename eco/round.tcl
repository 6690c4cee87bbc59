# Second stepping: one ECO round of a partition (the flow's DESIGN_NAME) from
# ECO_START to ECO_OUT

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] lib.tcl]
# The stepping's limits: 100 ps on data and 55 ps on clocks, with 10 ps of
# hold margin. The partitions' closing stage (mk/partition_closing.mk) runs
# the same round on the base revision with the base's limits.
set data_limit [expr {[info exists ::env(ECO_DATA_LIMIT)] ? $::env(ECO_DATA_LIMIT) : 100}]
set clock_limit [expr {[info exists ::env(ECO_CLOCK_LIMIT)] ? $::env(ECO_CLOCK_LIMIT) : 55}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
puts "eco: limits data $data_limit ps, clock $clock_limit ps, hold margin $hold_margin ps"
# The resizer's slew margin (percent) is the round's: the first round aims
# under the limit, the second only mends what is still over it
if {![info exists ::env(ECO_SLEW_MARGIN)]} {
  error "eco: ECO_SLEW_MARGIN is not set"
}

# Libraries, database and its parasitics at each corner
suppress_message STA 1212
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
# A rerouting session (ECO_REROUTE) starts from a round's own database
# before detailed routing, whose new nets the start's parasitics lack
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]
if {!$reroute} {
  read_spef -corner slow $::env(ECO_SLOW_SPEF)
  read_spef -corner fast $::env(ECO_FAST_SPEF)
}

# The flow's copy of the constraints, without the port drivers, is what
# the views are written from. Repair reads them as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(ECO_OUT).sdc
unset ::env(CIVET_FLOW)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Repair and routing, unless the start meets every limit that a round can
# mend. Each round runs in a session of its own, because a second
# detailed_route in one session crashed in pin access.
if {$reroute} {
  eco_reroute_all
} else {
  remove_fillers
  if {[eco_report start $data_limit $clock_limit] > 0} {
    eco_round $data_limit $clock_limit $::env(ECO_SLEW_MARGIN) $hold_margin
  }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Results
write_db $::env(ECO_OUT).odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_OUT).def
write_verilog $::env(ECO_OUT).v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT).spef
read_spef -corner slow $::env(ECO_OUT).spef
read_spef -corner fast $::env(ECO_OUT).spef
eco_report end $data_limit $clock_limit
report_check_types -max_slew -scenes slow -violators > $::env(ECO_OUT)_slew.rpt
