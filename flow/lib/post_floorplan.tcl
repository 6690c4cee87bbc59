# After floorplan initialization: constraints, then scan flops
source $::env(CIVET_LIB)/checks.tcl
source $::env(CIVET_LIB)/scan.tcl

civet_check_sdc $::env(CIVET_SDC)
civet_check_setup
civet_scan_swap
