# civet_aie from the clock tree on
CIVET_LATE := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CIVET_LATE)../civet_aie/config.mk
include $(CIVET_LATE)common.mk

# Timing repair after the tree and after global routing: the fanout limit
# that keeps the scan enable a tree, and a larger allowance of buffers
export POST_CTS_TCL = $(CIVET_LATE)civet_aie_post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(CIVET_LATE)civet_aie_pre_grt.tcl

# Global routing goes on to detailed routing when a few gcells still
# overflow at the stream ends, where the detailed router has more room than
# the global router's estimate; any violation it leaves is reported.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The partitions' own GDS, merged into the top's
export ADDITIONAL_GDS = $(CIVET_ROOT)/build/civet_conv/results/asap7/civet_conv/base/6_final.gds \
                        $(CIVET_ROOT)/build/civet_contour/results/asap7/civet_contour/base/6_final.gds
