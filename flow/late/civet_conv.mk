# civet_conv from the clock tree on
CIVET_LATE := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CIVET_LATE)../civet_conv/config.mk
include $(CIVET_LATE)common.mk

# Clock port driver, ahead of the tree
export CIVET_CLOCK_PORT_BUFFER = BUFx12f_ASAP7_75t_L

# After the tree, the ungated registers are delayed to the gated arrays'
# mean arrival (see civet_conv_post_cts.tcl)
export POST_CTS_TCL = $(CIVET_ROOT)/flow/late/civet_conv_post_cts.tcl
export CIVET_CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export CIVET_CLOCK_MAX_DELAY_BUFFERS = 8

# The SRAM clock chains' drivers: a BUFx6f over a 40 um span left 76.8 ps
# of transition at SS at the pin buffer's input in the third pass
export CIVET_SRAM_CLOCK_DRIVER = BUFx12f_ASAP7_75t_L
