# Settings from the clock tree on, shared by every level

# Clock tree
export CIVET_CLOCK_SLEW = 45
export CIVET_SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(CIVET_LIB)/pre_cts.tcl

# Port budgets follow the tree, so timing is repaired only after the SDC has
# been read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CIVET_LIB)/post_cts.tcl
