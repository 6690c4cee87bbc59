# After the tree: SRAM clocks, port budgets against the built tree, then
# repair. ORFS has unset SDC_FILE by now, so the SDC comes from CIVET_SDC.
source $::env(CIVET_LIB)/clock.tcl
civet_attach_sram_clocks $::env(CIVET_SRAM_CLOCK_BUFFER) $::civet_detached
detailed_placement
global_connect

set ::clock_tree_built 1
source $::env(CIVET_SDC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
