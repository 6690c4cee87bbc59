# CIVET-AIE implementation

# The flow's own makefile runs its steps one at a time (-j1): under make -j
# it started a floorplan's second step before the first had written the
# constraints that the step names as a by-product, and stopped with 'No
# rule to make target ... 2_1_floorplan.sdc'. Levels still build side by
# side.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile
LEVELS = civet_conv civet_contour civet_aie
PARTITIONS = civet_conv civet_contour
NUM_CORES = 8

# The platform's config overrides DONT_USE_CELLS, so the list is passed on
# make's command line. DFFHQx4 is left out because scan swaps only flops
# with QN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'
results = build/$(1)/results/asap7/$(1)/base
# The database that each level is signed off and handed off from: the
# top's closing stage (mk/closing.mk) after its flow, the partitions' SRAM
# via stage (mk/sram_vias.mk)
CLOSING_HOME = build/civet_aie/closing
CLOSING_RESULTS = $(CLOSING_HOME)/results/asap7/civet_aie/base
sram_vias_home = build/$(1)/sram_vias
# The partitions' closing stage (mk/partition_closing.mk): the base revision
# of a partition, from which its views, SRAM via stage and second stepping
# start
partition_closing_home = build/$(1)/closing
partition_closing_results = $(call partition_closing_home,$(1))/results/asap7/$(1)/base
partition_closing_flow = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/late/$(1).mk \
	WORK_HOME=$(abspath $(call partition_closing_home,$(1))) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'
eco_sram_vias_home = build/$(1)/eco_sram_vias
eco_sram_vias_results = $(call eco_sram_vias_home,$(1))/results/asap7/$(1)/base
final_results = $(if $(filter civet_aie,$(1)),$(CLOSING_RESULTS),$(call sram_vias_home,$(1))/results/asap7/$(1)/base)

# From the clock tree on, each level reads flow/late/LEVEL.mk, which adds the
# later stages' settings to its config.mk. Those settings then rerun only the
# stages that read them.
late_flow = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/late/$(1).mk \
	WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

# Inputs of each stage. ORFS tracks its own inputs, not the settings and
# hooks, so a stage whose settings changed is cleaned before it is run. A
# stage is judged by the content of its inputs, not their dates: each
# level's inputs are hashed into a stamp that is rewritten only when the
# hash changes, so a touched but unchanged file rebuilds nothing.
.PHONY: FORCE
stamp = @mkdir -p $(@D) && (echo $(filter-out FORCE,$^) && cat $(filter-out FORCE,$^)) | md5sum > $@.new && \
	(cmp -s $@.new $@ || mv $@.new $@) && rm -f $@.new
SHARED = flow/common.mk $(addprefix flow/lib/,civet.tcl checks.tcl scan.tcl partition_pdn.tcl \
	post_floorplan.tcl post_macro_place.tcl post_pdn.tcl post_global_place.tcl post_detail_place.tcl)
LATE = flow/late/common.mk $(addprefix flow/lib/,clock.tcl pre_cts.tcl post_cts.tcl)
# Later steps that only some levels read
LATE_civet_conv = flow/lib/clock_delay.tcl
LATE_civet_aie = flow/lib/clock_delay.tcl
RTL_common = $(wildcard rtl/common/*.sv)
RTL_civet_conv = $(RTL_common) $(wildcard rtl/conv/*.sv)
RTL_civet_contour = $(RTL_common) $(wildcard rtl/contour/*.sv)
RTL_civet_aie = $(RTL_common) $(wildcard rtl/top/*.sv) $(wildcard rtl/conv/*.sv) $(wildcard rtl/contour/*.sv)

.PHONY: all synth floorplan place
all: place

define level_rules
build/$(1)/synth.inputs: $(RTL_$(1)) constraints/$(1).sdc flow/$(1)/config.mk flow/common.mk FORCE
	$$(stamp)

build/$(1)/physical.inputs: $(SHARED) $(wildcard flow/$(1)/*) FORCE
	$$(stamp)

build/$(1)/late.inputs: $(LATE) $(LATE_$(1)) $(wildcard flow/late/$(1)*) FORCE
	$$(stamp)

$(call results,$(1))/1_synth.odb: build/$(1)/synth.inputs
	$$(call flow,$(1)) clean_synth
	$$(call flow,$(1)) synth

$(call results,$(1))/2_floorplan.odb: $(call results,$(1))/1_synth.odb build/$(1)/physical.inputs
	$$(call flow,$(1)) clean_floorplan
	$$(call flow,$(1)) floorplan

$(call results,$(1))/3_place.odb: $(call results,$(1))/2_floorplan.odb build/$(1)/physical.inputs
	$$(call flow,$(1)) clean_place
	$$(call flow,$(1)) place

$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb build/$(1)/late.inputs
	$$(call late_flow,$(1)) clean_cts
	$$(call late_flow,$(1)) cts

# Global routing is a stage of its own, so that overflow and timing are
# read before the long detailed route
$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb build/$(1)/late.inputs
	$$(call late_flow,$(1)) clean_route
	$$(call late_flow,$(1)) grt

$(call results,$(1))/5_route.odb: $(call results,$(1))/5_1_grt.odb
	rm -f $(addprefix $(call results,$(1))/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
	$$(call late_flow,$(1)) route

$(call results,$(1))/6_final.odb: $(call results,$(1))/5_route.odb
	$$(call late_flow,$(1)) clean_finish
	$$(call late_flow,$(1)) finish

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) clean-$(1)
synth-$(1): $(call results,$(1))/1_synth.odb
floorplan-$(1): $(call results,$(1))/2_floorplan.odb
place-$(1): $(call results,$(1))/3_place.odb
cts-$(1): $(call results,$(1))/4_cts.odb
grt-$(1): $(call results,$(1))/5_1_grt.odb
route-$(1): $(call results,$(1))/5_route.odb
final-$(1): $(call results,$(1))/6_final.odb
clean-$(1):
	rm -rf build/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition abstracts for the top, from the routed partitions. Each corner's
# Liberty is written in a session of its own, because with both corners
# loaded the fast view takes the slow clock-to-output. The top is built on
# these views from synthesis on, because the abstract's obstructions follow
# the routing and sign-off holds the top to the LEF that it was made with.
VIEWS = build/views
# Hand-off sets of every level and revision (mk/signoff.mk, mk/eco.mk)
HANDOFF = build/handoff

# The stock Liberty of write_timing_model misreads the partitions' ports at
# the top (see flow/view_timing.tcl), so each view's checks and
# clock-to-output arcs are written again from the partition's netlist,
# constraints and parasitics.
# view_timing: partition, source stage, corner, view, folder, results
# folder (the base revision's when empty)
view_timing = CIVET_VIEW_DESIGN=$(1) CIVET_VIEW_SOURCE=$(2) CIVET_VIEW_CORNER=$(3) \
	CIVET_VIEW_ROLE=$(4) CIVET_VIEW_RESULTS=$(or $(6),$(call results,$(1))) CIVET_VIEW_OUT=$(5)/$(1)_$(4).lib \
	sta -no_init -no_splash -threads $(NUM_CORES) -exit flow/view_timing.tcl

# view_rules: partition, source stage, folder, flow, results folder (the
# base revision's when empty), and where the flow's abstract is not the
# view: the function that writes the view's LEF from it (arguments:
# partition, the flow's LEF, the view's LEF) and that writer's own inputs
define view_rules
$(3)/$(1)_slow.lib: $(or $(5),$(call results,$(1)))/$(2).odb flow/view_timing.tcl
	mkdir -p $(3)
	$$(call $(4),$(1)) ABSTRACT_SOURCE=$(2) CORNERS=slow do-generate_abstract
	$$(call view_timing,$(1),$(2),SS,slow,$(3),$(5))
	$(if $(6),,cp $(or $(5),$(call results,$(1)))/$(1).lef $(3)/)

$(3)/$(1)_fast.lib: $(or $(5),$(call results,$(1)))/$(2).odb $(3)/$(1)_slow.lib
	$$(call $(4),$(1)) ABSTRACT_SOURCE=$(2) CORNERS=fast do-generate_abstract
	$$(call view_timing,$(1),$(2),FF,fast,$(3),$(5))

$(3)/$(1)_typical.lib: $(or $(5),$(call results,$(1)))/$(2).odb $(3)/$(1)_fast.lib
	$$(call $(4),$(1)) ABSTRACT_SOURCE=$(2) CORNERS=typical \
		TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' do-generate_abstract
	$$(call view_timing,$(1),$(2),TT,typical,$(3),$(5))

# Each corner's session writes the flow's abstract again, so a writer
# reads it after the last
$(3)/$(1).lef: $(if $(6),$(3)/$(1)_typical.lib $(7),$(3)/$(1)_slow.lib)
$(if $(6),	$$(call $(6),$(1),$(or $(5),$(call results,$(1)))/$(1).lef,$$@))
endef
# The views are written from the partitions' closing stage
$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition),6_final,$(VIEWS),partition_closing_flow,$(call partition_closing_results,$(partition)))))

# Pin metal of the kit's SRAMs, merged into the top's GDS, where the
# partitions hold the SRAMs as empty cells
SRAM_PINS = build/sram_pins.gds
SRAM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_128x64.lef fakeram7_256x32.lef fakeram_256x64.lef)
$(SRAM_PINS): flow/sram_pins.py
	mkdir -p $(@D)
	CIVET_SRAM_LEFS='$(SRAM_LEFS)' CIVET_SRAM_PINS=$@ klayout -zz -r flow/sram_pins.py
$(call results,civet_aie)/6_final.odb: $(SRAM_PINS)

view_files = $(foreach partition,$(PARTITIONS),$(addprefix $(1)/$(partition),.lef _slow.lib _fast.lib))
PARTITION_VIEWS = $(call view_files,$(VIEWS))
$(call results,civet_aie)/1_synth.odb: $(PARTITION_VIEWS)

# The typical views serve sign-off only
TYPICAL_VIEWS = $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition)_typical.lib)

.PHONY: views
views: $(PARTITION_VIEWS) $(TYPICAL_VIEWS)

# CI: each partition through global placement, with the flow's own checks,
# in a folder of its own under build/ci. The placer runs without its timing
# and routability passes to keep it short.
CI_WORK = build/ci
CI_PLACE_LEVELS = civet_conv civet_contour
.PHONY: $(CI_PLACE_LEVELS:%=ci-place-%)
$(CI_PLACE_LEVELS:%=ci-place-%): ci-place-%:
	rm -rf $(CI_WORK)/$*
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/$(CI_WORK)/$* \
		NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
		GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 3_3_place_gp

# Placed layout pictures for the run records
define picture_rules
runs/$(1)_placed.png: $(call results,$(1))/3_place.odb flow/picture.tcl flow/picture.py
	CIVET_ODB=$(call results,$(1))/3_place.odb CIVET_OUTLINES=build/$(1)/outlines.txt \
		openroad -no_init -exit flow/picture.tcl
	CIVET_OUTLINES=build/$(1)/outlines.txt CIVET_PICTURE=$$@ klayout -zz -r flow/picture.py
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

# Routed layout pictures, from each level's GDS
define routed_picture_rules
runs/$(1)_routed.png: $(call final_results,$(1))/6_final.gds flow/routed_picture.py
	CIVET_GDS=$$< CIVET_PICTURE=$$@ klayout -zz -r flow/routed_picture.py
endef
$(foreach level,$(LEVELS),$(eval $(call routed_picture_rules,$(level))))

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/$(level)_placed.png runs/$(level)_routed.png)

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

-include mk/*.mk
