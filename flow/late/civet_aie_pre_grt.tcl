# civet_aie before global routing: the top's repair settings
source $::env(CIVET_ROOT)/flow/late/civet_aie_repair.tcl
source $::env(CIVET_ROOT)/flow/civet_aie/pre_resize.tcl
