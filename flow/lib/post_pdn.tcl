# After the power grid
source $::env(CIVET_LIB)/checks.tcl

civet_check_power floorplan
