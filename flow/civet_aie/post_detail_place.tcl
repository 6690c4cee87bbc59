# After detailed placement: repair, legalize again, then the checks

# Repair buffers that the resizer dropped over a partition were dragged to
# the nearest channel row by legalization, so slew is repaired once more
# before setup.
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout $::env(CIVET_MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design_helper
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement

source $::env(CIVET_LIB)/checks.tcl
source $::env(CIVET_ROOT)/flow/civet_aie/channels.tcl
civet_check_placement
civet_check_macros $::env(CIVET_PIN_STRIP)
civet_check_power placement
civet_check_channels
civet_report_placed $::env(REPORTS_DIR)/3_civet_placed.rpt
