# Before global placement: the channel fences and the room for the port
# buffers
source $::env(CIVET_ROOT)/flow/civet_aie/channels.tcl

civet_make_fences
civet_reserve_port_room
