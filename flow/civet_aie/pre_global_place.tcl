# Before global placement: the channel fences
source $::env(CIVET_ROOT)/flow/civet_aie/channels.tcl

civet_make_fences
