# civet_aie from the clock tree on
CIVET_LATE := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CIVET_LATE)../civet_aie/config.mk
include $(CIVET_LATE)common.mk

# Timing repair after the tree and after global routing: the fanout limit
# that keeps the scan enable a tree, and a larger allowance of buffers
export POST_CTS_TCL = $(CIVET_LATE)civet_aie_post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(CIVET_LATE)civet_aie_pre_grt.tcl
