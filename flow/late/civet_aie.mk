# civet_aie from the clock tree on
CIVET_LATE := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CIVET_LATE)../civet_aie/config.mk
include $(CIVET_LATE)common.mk

# The fanout limit that keeps the scan enable a tree binds the repair after
# global routing too
export PRE_GLOBAL_ROUTE_TCL = $(CIVET_ROOT)/flow/civet_aie/pre_resize.tcl
