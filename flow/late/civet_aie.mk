# civet_aie from the clock tree on
CIVET_LATE := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CIVET_LATE)../civet_aie/config.mk
include $(CIVET_LATE)common.mk

# Timing repair after the tree and after global routing: the fanout limit
# that keeps the scan enable a tree, and a larger allowance of buffers
export POST_CTS_TCL = $(CIVET_LATE)civet_aie_post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(CIVET_LATE)civet_aie_pre_grt.tcl

# Global routing. A 10% capacity reserve on every layer and 30 congestion
# iterations left 23 gcells over at the stream ends, but bought that with
# detours: a 60 um crossing of the contour went 231 um on M7, a 12 um net
# at a stream end went round over the contour partition (guides of the
# third pass), and 552 pins ended over the slew limit at up to 1.38 ns,
# which the repair after global routing then rerouted net by net in the
# congestion (2,000 of 17,424 nets in 35 minutes). The reserve is kept on
# M2 and M3, where the cells' pins are, and dropped on M4 to M7: on the
# same placement that routed in 40 s with one gcell over, setup -14.6 ps
# and two slew violations before repair, and in 8 minutes with repair to
# no overflow, +8.5 ps and no slew violation (scratch runs on the third
# pass's tree).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export CIVET_GRT_ADJUSTMENTS = M2-M3 0.10 M4-M7 0.0

# No antenna repair: the kit has no antenna rules, and the repair's own
# incremental route left no routes for the parasitics estimate that
# follows it when the first route had kept its overflow (EST-0005).
export SKIP_ANTENNA_REPAIR = 1

# The partitions' own GDS, merged into the top's, then the SRAMs' pin
# metal into the partitions' empty SRAM cells
export ADDITIONAL_GDS = $(CIVET_ROOT)/build/civet_conv/results/asap7/civet_conv/base/6_final.gds \
                        $(CIVET_ROOT)/build/civet_contour/results/asap7/civet_contour/base/6_final.gds \
                        $(CIVET_ROOT)/build/sram_pins.gds

# Clock structure: port drivers, trunks, roots, the crossings and one tap
# per channel region, built ahead of the tree builder, which then works
# below the taps only. Regions are aligned after the tree.
export PRE_CTS_TCL = $(CIVET_LATE)civet_aie_clock.tcl
export CIVET_CLOCK_SPAN = 40
export CIVET_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CIVET_CLOCK_REPEATER = BUFx12f_ASAP7_75t_L
export CIVET_CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export CIVET_CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export CIVET_CLOCK_MAX_DELAY_BUFFERS = 16

# Detailed routing stops after 24 iterations. The second pass's route held
# one violation from the 16th iteration to the 64th (2 h 20 min); what
# remains is left to the routed database's own repair.
export DETAILED_ROUTE_END_ITERATION = 24
