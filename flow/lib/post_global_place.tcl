# After global placement: scan chains, then constraints on the final netlist
source $::env(CIVET_LIB)/checks.tcl
source $::env(CIVET_LIB)/scan.tcl

foreach {clock chains edge} $::env(CIVET_SCAN_CHAINS) {
  civet_scan_stitch $clock $chains $edge
}
civet_check_setup
