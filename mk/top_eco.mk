# Second stepping of the top: ECO rounds on the closing stage's database
# (the top's base revision), timed with the partitions' second-stepping
# views, to the stepping's limits (constraints/civet_aie_eco.sdc: hold
# uncertainty 10 ps, 100 ps on data and 55 ps on clocks). The partitions'
# second-stepping masters first replace the base's in the database
# (eco/top_eco_masters.tcl). Each round is the closing stage's script
# (eco/top_closing.tcl) by eco/top_eco_round.tcl, with the stepping's
# limits, no buffer removal in setup repair, ports counted in the
# transitions and a setup margin of its own; a third round in a folder of
# its own gives the stepping's results.

TOP_ECO_HOME = build/civet_aie/eco
TOP_ECO_ROUNDS = $(TOP_ECO_HOME)/results/asap7/civet_aie/base
# The third round works in a folder of its own, whose results are the
# stepping's database, GDS and views
TOP_ECO_FINAL_HOME = build/civet_aie/eco_final
TOP_ECO_RESULTS = $(TOP_ECO_FINAL_HOME)/results/asap7/civet_aie/base
TOP_ECO_LEFS = $(foreach partition,$(PARTITIONS),$(HANDOFF)/$(partition)_eco/$(partition).lef)
top_eco_libs = $(foreach partition,$(PARTITIONS),$(HANDOFF)/$(partition)_eco/$(partition)_$(1).lib)
TOP_ECO_GDS = $(foreach partition,$(PARTITIONS),$(call eco_sram_vias_results,$(partition))/6_final.gds)

# The top's flow settings with the partitions' second-stepping views in
# place of the base's
# The platform adds the RVT cells' LEF to ADDITIONAL_LEFS, which a value on
# make's command line replaces, so it is named here. Without it the GDS
# stream placed every mirrored RVT cell a row too low (seventh pass, lvs).
TOP_ECO_RVT_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
top_eco_flow_in = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/late/civet_aie.mk WORK_HOME=$(abspath $(1)) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	ADDITIONAL_LEFS='$(abspath $(TOP_ECO_LEFS)) $(TOP_ECO_RVT_LEF)' ADDITIONAL_LIBS='$(abspath $(call top_eco_libs,slow))' \
	SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(abspath $(call top_eco_libs,slow))' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(abspath $(call top_eco_libs,fast))'
top_eco_flow = $(call top_eco_flow_in,$(TOP_ECO_FINAL_HOME))

# One session: start database, its parasitics, output name, log stem,
# slew margin (percent), 1 for a rerouting session, log name, setup margin
# (ps), and for the third round its results folder and work folder
top_eco_session = ECO_REROUTE=$(6) ECO_LOG_STEM=$(4) ECO_SETUP_MARGIN=$(8) ECO_DATA_LIMIT=100 ECO_CLOCK_LIMIT=55 \
	ECO_SLEW_MARGIN=$(5) ECO_HOLD_MARGIN=2 ECO_START=$(abspath $(1)) ECO_SPEF=$(abspath $(2)) \
	ECO_SDC=$(CURDIR)/constraints/civet_aie_eco.sdc ECO_OUT=$(abspath $(or $(9),$(TOP_ECO_ROUNDS)))/$(3) \
	$(call top_eco_flow_in,$(or $(10),$(TOP_ECO_HOME))) RUN_SCRIPT=$(CURDIR)/eco/top_eco_round.tcl RUN_LOG_NAME_STEM=$(7) run

# One round, with up to three rerouting sessions after stops at pins
# without an access point, as in the closing stage. Arguments: start
# database, its parasitics, output name, log stem, slew margin, setup
# margin, and for the third round its results folder and work folder.
top_eco_round = $(call top_eco_session,$(1),$(2),$(3),$(4),$(5),0,$(4),$(6),$(7),$(8)) || \
	{ test -f $(or $(7),$(TOP_ECO_ROUNDS))/$(3)_reroute && $(call top_eco_session,$(1),$(2),$(3),$(4),$(5),1,$(4)_reroute_1,$(6),$(7),$(8)); } || \
	{ test -f $(or $(7),$(TOP_ECO_ROUNDS))/$(3)_reroute && $(call top_eco_session,$(1),$(2),$(3),$(4),$(5),1,$(4)_reroute_2,$(6),$(7),$(8)); } || \
	{ test -f $(or $(7),$(TOP_ECO_ROUNDS))/$(3)_reroute && $(call top_eco_session,$(1),$(2),$(3),$(4),$(5),1,$(4)_reroute_3,$(6),$(7),$(8)); }

# The partitions' second-stepping masters in place of the base's, in a
# copy of the closing database, before the first round
$(TOP_ECO_ROUNDS)/eco_0.odb: $(CLOSING_RESULTS)/6_final.odb $(TOP_ECO_LEFS) eco/top_eco_masters.tcl
	rm -rf $(TOP_ECO_ROUNDS) $(TOP_ECO_HOME)/logs/asap7/civet_aie/base
	mkdir -p $(TOP_ECO_ROUNDS) $(TOP_ECO_HOME)/reports/asap7/civet_aie/base $(TOP_ECO_HOME)/logs/asap7/civet_aie/base
	ECO_START=$(abspath $<) ECO_PARTITION_LEFS='$(abspath $(TOP_ECO_LEFS))' ECO_OUT=$(abspath $@) \
		openroad -no_init -no_splash -exit eco/top_eco_masters.tcl > $(TOP_ECO_HOME)/logs/asap7/civet_aie/base/eco_0.log 2>&1 || \
		{ tail -20 $(TOP_ECO_HOME)/logs/asap7/civet_aie/base/eco_0.log; false; }

# As the partitions' stepping (mk/eco.mk): the first round aims 10% under
# the slew limit, the second starts from the first's own extraction and
# mends what is still over. Both repair setup to a 10 ps margin: in the
# seventh pass the first round's repair to 2 ps routed to -13.6 ps and the
# second's to -6.0 ps.
$(TOP_ECO_ROUNDS)/6_final.odb: $(TOP_ECO_ROUNDS)/eco_0.odb $(call top_eco_libs,slow) \
		$(call top_eco_libs,fast) eco/top_eco_round.tcl eco/top_closing.tcl eco/lib.tcl constraints/civet_aie_eco.sdc \
		constraints/civet_aie.sdc mk/top_eco.mk
	rm -f $(TOP_ECO_ROUNDS)/eco_1* $(TOP_ECO_ROUNDS)/6_final* $(TOP_ECO_HOME)/logs/asap7/civet_aie/base/eco_[12]*
	$(call top_eco_round,$<,$(CLOSING_RESULTS)/6_final.spef,eco_1,eco_1,10,10)
	$(call top_eco_round,$(TOP_ECO_ROUNDS)/eco_1.odb,$(TOP_ECO_ROUNDS)/eco_1.spef,6_final,eco_2,0,10)

# The third round, from the second's own extraction, repairs setup to a
# 15 ps margin. In the seventh pass the third round repaired to a 10 ps
# margin (+7.7 ps on its estimate) and its routed extraction read -3.9 ps.
$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_ROUNDS)/6_final.odb eco/top_eco_round.tcl \
		eco/top_closing.tcl eco/lib.tcl constraints/civet_aie_eco.sdc mk/top_eco.mk
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_FINAL_HOME)/logs/asap7/civet_aie/base
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_FINAL_HOME)/reports/asap7/civet_aie/base $(TOP_ECO_FINAL_HOME)/logs/asap7/civet_aie/base
	$(call top_eco_round,$<,$(TOP_ECO_ROUNDS)/6_final.spef,6_final,eco_3,0,15,$(TOP_ECO_RESULTS),$(TOP_ECO_FINAL_HOME))

# The stream merges the partitions' second-stepping GDS from their SRAM
# via stage (mk/sram_vias.mk)
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_GDS) mk/top_eco.mk
	rm -f $(TOP_ECO_FINAL_HOME)/objects/asap7/civet_aie/base/klayout.lyt
	$(top_eco_flow) ADDITIONAL_GDS='$(abspath $(TOP_ECO_GDS))' do-gds

# Hand-off views of the top's second stepping, as the base's
$(eval $(call view_rules,civet_aie,6_final,$(HANDOFF)/civet_aie_eco,top_eco_flow,$(TOP_ECO_RESULTS)))

.PHONY: eco-civet_aie signoff-eco-civet_aie own-checks-eco-civet_aie handoff-eco-civet_aie
eco-civet_aie: $(TOP_ECO_RESULTS)/6_final.gds

# The partitions' second-stepping runs are the levels check's reports
signoff-eco-civet_aie: eco-civet_aie $(foreach partition,$(PARTITIONS),$(HANDOFF)/$(partition)_eco/$(partition)_typical.lib)
	signoff run signoff/civet_aie_eco.toml -j $(SIGNOFF_JOBS)

# Clock transition at 55 ps on the round's own extraction, SLVT share and
# hold-buffer area. The 3% and 1% limits on added and moved cells are the
# partitions'; the round's log gives the top's counts.
own-checks-eco-civet_aie: $(TOP_ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -k check-clock-slew-civet_aie check-cells-civet_aie \
		CHECK_LEVEL_NAME=civet_aie_eco CHECK_ODB=$(abspath $<) CHECK_SPEF=$(abspath $(TOP_ECO_RESULTS)/6_final.spef) \
		CHECK_SDC_FILE=constraints/civet_aie_eco.sdc CHECK_CLOCK_LIMIT=55 \
		CHECK_PARTITION_LIBS='$(abspath $(call top_eco_libs,slow))'

# The top's added, removed, resized and moved cells against the closing
# database, by the partitions' script and against the partitions' limits
# (3% added, 1% moved), which bind the partitions alone: the top's figures
# are recorded, and a miss here fails no other target.
.PHONY: eco-count-civet_aie
eco-count-civet_aie: $(TOP_ECO_RESULTS)/6_final.odb
	ECO_LEVEL=civet_aie ECO_BASE=$(CLOSING_RESULTS)/6_final.odb ECO_RESULT=$< \
		openroad -no_init -no_splash -exit scripts/eco_count.tcl

handoff-eco-civet_aie: $(TOP_ECO_RESULTS)/6_final.gds $(addprefix $(HANDOFF)/civet_aie_eco/civet_aie,.lef _slow.lib _typical.lib _fast.lib)
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF)/civet_aie_eco/civet_aie.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(HANDOFF)/civet_aie_eco/civet_aie.v
	cp $(TOP_ECO_RESULTS)/6_final.spef $(HANDOFF)/civet_aie_eco/civet_aie.spef
	cp constraints/civet_aie_eco.sdc constraints/civet_aie.sdc constraints/civet_aie_shift.sdc $(HANDOFF)/civet_aie_eco/

runs/civet_aie_eco_routed.png: $(TOP_ECO_RESULTS)/6_final.gds flow/routed_picture.py
	CIVET_GDS=$< CIVET_PICTURE=$@ klayout -zz -r flow/routed_picture.py
