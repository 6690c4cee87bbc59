# After detailed placement: setup repair, then legality and supplies

# The detailed placement step sets no dont-use list, and repair must not
# reach for the scan flops, clock gates or the weak cells.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement

source $::env(CIVET_LIB)/checks.tcl
civet_check_placement
civet_check_macros $::env(CIVET_PIN_STRIP)
civet_check_power placement
civet_report_placed $::env(REPORTS_DIR)/3_civet_placed.rpt
