# Second stepping: ECO rounds on the partitions' routed base databases

ECO_LEVELS = civet_conv civet_contour
# Rounds run with a thread count of their own, so that they repeat exactly
# whatever NUM_CORES the base was built with
ECO_CORES = 4

# Inputs and work folder of each level's round. The base database and
# sign-off's parasitics of it can be pointed elsewhere on make's command
# line, for a round on a kept copy.
eco_results = $(ECO_HOME_$(1))/results/asap7/$(1)/base
eco_flow = ECO_SDC=$(CURDIR)/constraints/$(1)_eco.sdc \
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/late/$(1).mk WORK_HOME=$(abspath $(ECO_HOME_$(1))) \
	NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(DONT_USE)'

# One round: level, start database, slow and fast parasitics, output
# prefix, log name, slew margin (percent)
eco_session = ECO_SLEW_MARGIN=$(7) ECO_START=$(abspath $(2)) ECO_SLOW_SPEF=$(abspath $(3)) ECO_FAST_SPEF=$(abspath $(4)) \
	ECO_OUT=$(abspath $(5)) $(call eco_flow,$(1)) RUN_SCRIPT=$(CURDIR)/eco/round.tcl RUN_LOG_NAME_STEM=$(6) run
# Where the router stops at a pin without an access point, the round leaves
# OUT_reroute and its database before routing, and a second session routes
# that again with every wire removed
eco_round = $(call eco_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) || \
	{ test -f $(5)_reroute && ECO_REROUTE=1 $(call eco_session,$(1),$(5)_preroute.odb,$(3),$(4),$(5),$(6)_reroute,$(7)); }

define eco_rules
ECO_BASE_$(1) = $(call partition_closing_results,$(1))/6_final.odb
ECO_PARASITICS_$(1) = build/signoff/$(1)/parasitics
ECO_HOME_$(1) = build/$(1)/eco

# The base revision's sign-off run extracts the parasitics that the round
# starts from. A run that fails still leaves them.
$$(ECO_PARASITICS_$(1))/SS.spef: $$(ECO_BASE_$(1))
	$(MAKE) --no-print-directory signoff-$(1) || test $$@ -nt $$<

# The first round starts from sign-off's parasitics of the base and aims
# 10% under the slew limit. The second starts from the first's own
# extraction and mends what the resizer's estimates of new nets missed,
# with no margin, or only copies the first's results if nothing is left to
# mend. With the margin in the second round too, civet_contour's second
# round added 83 buffers where 10 pins were over the limit, and the
# stepping ended at 3.06% added against 3%.
$$(call eco_results,$(1))/6_final.odb: $$(ECO_BASE_$(1)) $$(ECO_PARASITICS_$(1))/SS.spef \
		eco/round.tcl eco/lib.tcl constraints/$(1)_eco.sdc
	rm -rf $$(call eco_results,$(1))
	$$(call eco_round,$(1),$$(ECO_BASE_$(1)),$$(ECO_PARASITICS_$(1))/SS.spef,$$(ECO_PARASITICS_$(1))/FF.spef,$$(call eco_results,$(1))/eco_1,eco_1,10)
	$$(call eco_round,$(1),$$(call eco_results,$(1))/eco_1.odb,$$(call eco_results,$(1))/eco_1.spef,$$(call eco_results,$(1))/eco_1.spef,$$(call eco_results,$(1))/6_final,eco_2,0)

.PHONY: eco-$(1) eco-count-$(1) signoff-eco-$(1) own-checks-eco-$(1)
# The stepping's GDS comes from the SRAM via stage (mk/sram_vias.mk)
eco-$(1): $$(call eco_sram_vias_results,$(1))/6_final.gds

eco-count-$(1): $$(call eco_results,$(1))/6_final.odb
	ECO_LEVEL=$(1) ECO_BASE=$$(ECO_BASE_$(1)) ECO_RESULT=$$< \
		openroad -no_init -no_splash -exit scripts/eco_count.tcl

signoff-eco-$(1): eco-$(1)
	signoff run signoff/$(1)_eco.toml -j $$(SIGNOFF_JOBS)

# The stepping's targets that sign-off does not measure: the added and
# moved counts, clock transition at 55 ps on the round's own extraction,
# SLVT share and hold-buffer area
own-checks-eco-$(1): $$(call eco_results,$(1))/6_final.odb
	$(MAKE) --no-print-directory -k eco-count-$(1) check-clock-slew-$(1) check-cells-$(1) \
		CHECK_LEVEL_NAME=$(1)_eco CHECK_ODB=$$(abspath $$<) CHECK_SPEF=$$(abspath $$(call eco_results,$(1))/6_final.spef) \
		CHECK_SDC_FILE=constraints/$(1)_eco.sdc CHECK_CLOCK_LIMIT=55
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# The stepping's abstract: the base's box, and on each layer the shapes of
# the stepping's wires that leave it (eco/abstract_obs.tcl), in place of
# the flow's box around all the metal. In the eighth pass civet_conv's
# rounds routed six tile nets up to 0.144 um past the base's box along
# 38 um of its edges; the flow's box then reached 0.031 um from those
# edges along their whole length, and the top's router left a spacing
# marker on M3 against it 18 um from the nearest of those wires.
eco_abstract = ECO_RESULT=$(call eco_results,$(1))/6_final.odb ECO_BASE_LEF=$(VIEWS)/$(1).lef \
	ECO_FLOW_LEF=$(2) ECO_LEF=$(3) openroad -no_init -no_splash -exit eco/abstract_obs.tcl

# Hand-off views of the second stepping, as the base's (mk/signoff.mk),
# into build/handoff/LEVEL_eco
define eco_handoff_rules
$(eval $(call view_rules,$(1),6_final,$(HANDOFF)/$(1)_eco,eco_flow,$(call eco_results,$(1)),eco_abstract,eco/abstract_obs.tcl $(VIEWS)/$(1).lef))
.PHONY: handoff-eco-$(1)
handoff-eco-$(1): $$(call eco_sram_vias_results,$(1))/6_final.gds $(addprefix $(HANDOFF)/$(1)_eco/$(1),.lef _slow.lib _typical.lib _fast.lib)
	cp $$(call eco_sram_vias_results,$(1))/6_final.gds $(HANDOFF)/$(1)_eco/$(1).gds
	cp $$(call eco_results,$(1))/6_final.v $(HANDOFF)/$(1)_eco/$(1).v
	cp $$(call eco_results,$(1))/6_final.spef $(HANDOFF)/$(1)_eco/$(1).spef
	cp constraints/$(1)_eco.sdc constraints/$(1).sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)_eco/

# Routed picture of the second stepping, for the run records
runs/$(1)_eco_routed.png: $$(call eco_sram_vias_results,$(1))/6_final.gds flow/routed_picture.py
	CIVET_GDS=$$< CIVET_PICTURE=$$@ klayout -zz -r flow/routed_picture.py
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_handoff_rules,$(level))))

.PHONY: eco eco-count signoff-eco own-checks-eco handoff-eco
handoff-eco: $(ECO_LEVELS:%=handoff-eco-%)
eco: $(ECO_LEVELS:%=eco-%)
eco-count: $(ECO_LEVELS:%=eco-count-%)
signoff-eco: $(ECO_LEVELS:%=signoff-eco-%)
own-checks-eco: $(ECO_LEVELS:%=own-checks-eco-%)
