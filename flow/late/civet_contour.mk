# civet_contour from the clock tree on
CIVET_LATE := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CIVET_LATE)../civet_contour/config.mk
include $(CIVET_LATE)common.mk
