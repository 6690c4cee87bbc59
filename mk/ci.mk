# CI and the project's own target checks

# ci-place-LEVEL owns build/ci/LEVEL and empties it, so sign-off reports go
# elsewhere
CI_OUT = build/ci_signoff
CI_LEVELS = civet_aie civet_conv civet_contour
ci_placed = build/ci/$(1)/results/asap7/$(1)/base/3_3_place_gp.odb
level_results = build/$(1)/results/asap7/$(1)/base
OPENROAD_CHECK = openroad -no_init -no_splash -exit -threads 4
SIGNOFF_CORES = 4

.PHONY: ci ci-function ci-flow ci-early ci-floorplan

# The function checks and the flow run side by side. Within the flow, one
# step runs at a time, because ORFS writes 1_2_yosys.v and 1_2_yosys.sdc in
# one recipe, which a parallel make starts twice, and the two syntheses then
# overwrite each other's files.
ci:
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target ci-function ci-flow

ci-flow:
	$(MAKE) --no-print-directory -k -j 1 ci-early ci-floorplan

# Bench and mutants on the RTL, at every level

ci-function: $(CI_LEVELS:%=ci-function-%)

.PHONY: $(CI_LEVELS:%=ci-function-%)
$(CI_LEVELS:%=ci-function-%): ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/$*

# Constraints and taps before routing. The partitions are judged placed,
# since scan_en reaches the flops, and its exceptions match paths, only once
# the floorplan has swapped in the scan flops and global placement has
# stitched the chains. The top is judged on its synthesized netlist.

ci-early: ci-early-civet_conv ci-early-civet_contour ci-early-civet_aie

.PHONY: ci-early-civet_conv ci-early-civet_contour ci-early-civet_aie ci-synth-civet_aie
ci-early-civet_conv ci-early-civet_contour: ci-early-%: ci-place-%
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(call ci_placed,$*) --out $(CI_OUT)/$*.early

ci-early-civet_aie: ci-synth-civet_aie
	signoff run signoff/civet_aie.toml -j $(SIGNOFF_CORES) --early $(CI_TOP_NETLIST) --out $(CI_OUT)/civet_aie.early

# The top's own synthesis takes the partitions from the views of the placed
# partitions, which CI does not build. CI reads their RTL instead and keeps
# them as black boxes. Yosys writes a black box with the parameters of its
# RTL, which OpenSTA cannot read, so they are stripped from the instances.
CI_TOP = build/ci_top
CI_TOP_SYNTH = $(CI_TOP)/results/asap7/civet_aie/base/1_2_yosys.v
CI_TOP_NETLIST = $(CI_TOP)/civet_aie.v
CI_TOP_RTL = rtl/common/civet_pkg.sv $(filter-out %/civet_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/conv/*.sv rtl/contour/*.sv rtl/top/*.sv))
CI_SRAM_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_128x64.lib fakeram7_256x32.lib fakeram_256x64.lib)

ci-synth-civet_aie:
	rm -rf $(CI_TOP)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/civet_aie/config.mk WORK_HOME=$(CURDIR)/$(CI_TOP) \
		NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE)' VERILOG_FILES='$(addprefix $(CURDIR)/,$(CI_TOP_RTL))' \
		SYNTH_BLACKBOXES='civet_conv civet_contour' ADDITIONAL_LEFS= ADDITIONAL_LIBS='$(CI_SRAM_LIBS)' \
		$(CURDIR)/$(CI_TOP_SYNTH)
	perl -0pe 's/\b(civet_conv|civet_contour) #\(.*?\)\s*(u_\w+) \(/$$1 $$2 (/sg' $(CI_TOP_SYNTH) > $(CI_TOP_NETLIST)

# Floorplan and scan targets of the placed partitions

ci-floorplan: $(CI_PLACE_LEVELS:%=ci-place-%)
	$(foreach level,$(CI_PLACE_LEVELS),$(MAKE) --no-print-directory check-floorplan-$(level) CHECK_STAGE=place CHECK_ODB=$(call ci_placed,$(level)) &&) true

# Own checks, one level at a time. The database defaults to the final one.

CHECK_STAGE ?= final

.PHONY: $(CI_LEVELS:%=check-floorplan-%) $(CI_LEVELS:%=check-cells-%) $(CI_LEVELS:%=check-clock-slew-%) check-channels
$(CI_LEVELS:%=check-floorplan-%): check-floorplan-%:
	CHECK_LEVEL=$* CHECK_STAGE=$(CHECK_STAGE) CHECK_CHAINS=required CHECK_CONFIG=flow/$*/config.mk \
	CHECK_ODB=$(or $(CHECK_ODB),$(call final_results,$*)/6_final.odb) \
		$(OPENROAD_CHECK) scripts/check_floorplan.tcl

$(CI_LEVELS:%=check-cells-%): check-cells-%:
	CHECK_LEVEL=$(or $(CHECK_LEVEL_NAME),$*) CHECK_ODB=$(or $(CHECK_ODB),$(call final_results,$*)/6_final.odb) \
		$(OPENROAD_CHECK) scripts/check_cells.tcl

# Clock transition at SS, on the parasitics that sign-off extracted. The
# top reads the partitions' slow views: the base's, or those that
# CHECK_PARTITION_LIBS names (the second stepping's).
$(CI_LEVELS:%=check-clock-slew-%): check-clock-slew-%:
	CHECK_LEVEL=$(or $(CHECK_LEVEL_NAME),$*) CHECK_SDC=$(or $(CHECK_SDC_FILE),constraints/$*.sdc) \
	CHECK_ODB=$(or $(CHECK_ODB),$(call final_results,$*)/6_final.odb) \
	CHECK_SPEF=$(or $(CHECK_SPEF),build/signoff/$*/parasitics/SS.spef) \
	CHECK_LIBS="$(if $(filter civet_aie,$*),$(or $(CHECK_PARTITION_LIBS),$(wildcard build/views/*_slow.lib)))" \
		$(OPENROAD_CHECK) scripts/check_clock_slew.tcl

check-channels:
	CHECK_ODB=$(or $(CHECK_ODB),$(call final_results,civet_aie)/6_final.odb) \
		$(OPENROAD_CHECK) scripts/check_channels.tcl

# IR feed points, generated from the top's floorplan: each partition's
# landing points and the top's bumps (signoff/LEVEL.sources.toml)
.PHONY: landing-points
landing-points: $(call level_results,civet_aie)/2_floorplan.odb
	LANDING_ODB=$< LANDING_OUT=signoff openroad -no_init -no_splash -exit scripts/landing_points.tcl
