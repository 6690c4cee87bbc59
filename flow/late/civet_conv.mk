# civet_conv from the clock tree on
CIVET_LATE := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CIVET_LATE)../civet_conv/config.mk
include $(CIVET_LATE)common.mk
