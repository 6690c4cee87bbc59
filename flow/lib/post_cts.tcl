# After the clock tree: port budgets against the built tree, then repair.
# ORFS has unset SDC_FILE by now, so the SDC comes from CIVET_SDC.
set ::clock_tree_built 1
source $::env(CIVET_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
