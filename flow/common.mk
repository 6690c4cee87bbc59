# ORFS settings shared by civet_conv, civet_contour and civet_aie

CIVET_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export CIVET_ROOT
export CIVET_LIB = $(CIVET_ROOT)/flow/lib

# Tells the partitions' SDC that the flow reads it, so that it leaves out
# the driving cell that sign-off wants
export CIVET_FLOW = 1
export PLATFORM = asap7
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# Libraries. LVT is the primary flavour. RVT is loaded as well, because the
# specification's port driver is an RVT cell, and mapping and repair may use
# it where timing allows.
export ASAP7_USE_VT = LVT RVT

# Corners. Synthesis maps at SS, and every later stage repairs at SS and FF.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export ABC_AREA = 0
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L

# Floorplan
export PLACE_SITE = asap7sc7p5t
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(CIVET_LIB)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(CIVET_LIB)/post_macro_place.tcl
export POST_PDN_TCL = $(CIVET_LIB)/post_pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CIVET_LIB)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(CIVET_LIB)/post_detail_place.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
