# After macro placement
source $::env(CIVET_LIB)/checks.tcl

civet_check_macros $::env(CIVET_PIN_STRIP)
