# civet_aie, the top: four civet_conv and one civet_contour as hard macros

export DESIGN_NAME = civet_aie
export DESIGN_NICKNAME = civet_aie
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

# Sources. The partitions come from their abstracts' Liberty, so their RTL
# is not read here.
export VERILOG_FILES = $(CIVET_ROOT)/rtl/common/civet_pkg.sv \
                       $(CIVET_ROOT)/rtl/common/civet_sync.sv \
                       $(CIVET_ROOT)/rtl/common/civet_reset_sync.sv \
                       $(CIVET_ROOT)/rtl/common/civet_clock_gate.sv \
                       $(sort $(wildcard $(CIVET_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(CIVET_ROOT)/constraints/civet_aie.sdc
export CIVET_SDC = $(SDC_FILE)

# Partition abstracts, one Liberty per corner
PARTITION_VIEWS = $(CIVET_ROOT)/build/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/civet_conv.lef $(PARTITION_VIEWS)/civet_contour.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/civet_conv_slow.lib $(PARTITION_VIEWS)/civet_contour_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/civet_conv_slow.lib \
                        $(PARTITION_VIEWS)/civet_contour_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/civet_conv_fast.lib \
                        $(PARTITION_VIEWS)/civet_contour_fast.lib

# Floorplan
# The core is exactly the partitions and the 11.88 um channels between them.
# Its corner stands on the 0.432 um (x) and 2.16 um (y) grid, where the
# site, row, M4 and M5 grids of the top and of every partition copy meet.
export DIE_AREA = 0 0 300.024 199.800
export CORE_AREA = 0.864 2.160 299.160 197.640
export FOOTPRINT_TCL = $(CIVET_ROOT)/flow/civet_aie/pins.tcl
export MACRO_PLACEMENT_TCL = $(CIVET_ROOT)/flow/civet_aie/floorplan.tcl
# The partitions tile the core exactly, and the macro placer, though it
# moves nothing here, refuses a macro whose halo leaves the core (MPL-0006).
export MACRO_PLACE_HALO = 0 0
export CIVET_PIN_STRIP = 0
export PDN_TCL = $(CIVET_ROOT)/flow/civet_aie/pdn.tcl
export LAYER_PARASITICS_FILE = $(CIVET_ROOT)/flow/civet_aie/parasitics.tcl

# Routing: M8 and M9 carry only the power mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement. Global placement runs inside one fence per channel and per
# stream end, each end CIVET_STREAM_END um long. Its timing pass stays
# off, because the buffers that it inserts would join no fence. The ports
# are buffered after it, once the scan chains own their scan ports. Every
# cell of a channel module must end within CIVET_FENCE_SLACK um of its
# fence.
export PLACE_DENSITY = 0.55
# The stream ends are 40 um long: at 20 um their cells filled 70 to 75% of
# the rows, and the hold buffers that every stream input needs were
# legalized below them, so each input ran down and back up the channel.
export CIVET_STREAM_END = 40
# The stream pins' M7 places reach 20 um over the contour partition beside
# each channel (flow/civet_aie/pins.tcl): with the pins within the channel
# alone, nine in ten of the top's routing violations stood at the north
# ends, where 257 pins a channel enter 11.88 um; 59 of them then stand over
# the contour, and the first routing iteration left 7,118 violations
# against 8,451 (scratch copy of the fourth pass, runs/fourth_pass.rst).
export CIVET_STREAM_PIN_SPREAD ?= 20
# With the tile inputs' skid entries, hw holds 60% of its rows after
# resizing, and legalization pushed one sequencer cell 2.05 um into cw at
# the two channels' junction (fifteenth pass), so the slack is 3 um.
export CIVET_FENCE_SLACK = 3
export GPL_TIMING_DRIVEN = 0
# The port buffers of the tile and record ports (about 22 um2) and the
# tile inputs' hold buffers (about 16 um2) join the west end of hw after
# global placement, which had already filled it to its target. With the
# tile inputs' skid entries the first 10 um of hw then held 81% of its
# rows after global placement and 88% after the clock tree, and the
# router left its last violations there (fifteenth pass). A partial
# blockage over its first 14 um at 30% keeps room for them: in a scratch
# copy of that pass's placement, x 0 to 10 um held 40% and x 10 to 20 um
# 45% after global placement, port buffers included.
export CIVET_PORT_ROOM = 14
export CIVET_PORT_ROOM_DENSITY = 30
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(CIVET_ROOT)/flow/civet_aie/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(CIVET_ROOT)/flow/civet_aie/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(CIVET_ROOT)/flow/civet_aie/post_detail_place.tcl
export CIVET_SCAN_CHAINS = clk {20 21} west strm_clk {22 23} east

# Repair aims 20% under the slew limit. Without the margin the resizer's
# own estimate left about 160 pins over 140 ps on the long channel nets
# and on the scan enable tree. The fanout limit binds repair only and is
# not part of the SDC.
export PRE_RESIZE_TCL = $(CIVET_ROOT)/flow/civet_aie/pre_resize.tcl
export SLEW_MARGIN = 20
export CIVET_MAX_FANOUT = 16
