# The top's closing stage: the routed top's last violations mended by a
# scripted ECO on its database (eco/top_closing.tcl). Its result is the
# base revision of civet_aie that sign-off judges, the own checks read and
# the hand-off takes (final_results in the Makefile).

closing_flow = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/late/civet_aie.mk WORK_HOME=$(abspath $(CLOSING_HOME)) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# Old logs go with the old results: a rerouting session reads the pins
# that this run's logs name (eco/top_closing.tcl).
# One session: start database, log name, and 1 for a rerouting session
# after a stop at a pin without an access point (eco/top_closing.tcl). The
# base revision's 140 ps on data, and on clocks the base's own target of
# 50 ps under its 70 ps limit, with no slew margin and 2 ps of hold margin:
# the sixth pass's closing read hold at FF with 0.0 ps to spare on the
# flow's extraction. At 70 ps the tree's hw tap net left 59.0 ps at its
# leaf buffers (eighth pass); at 50 ps the closing resizes them.
closing_session = ECO_REROUTE=$(3) ECO_LOG_STEM=closing ECO_DATA_LIMIT=140 ECO_CLOCK_LIMIT=50 \
	ECO_SLEW_MARGIN=0 ECO_HOLD_MARGIN=2 ECO_START=$(abspath $(1)) ECO_SPEF=$(abspath $(call results,civet_aie)/6_final.spef) \
	ECO_SDC=$(CURDIR)/constraints/civet_aie.sdc ECO_OUT=$(abspath $(CLOSING_RESULTS))/6_final \
	$(closing_flow) RUN_SCRIPT=$(CURDIR)/eco/top_closing.tcl RUN_LOG_NAME_STEM=$(2) run

$(CLOSING_RESULTS)/6_final.odb: $(call results,civet_aie)/6_final.odb eco/top_closing.tcl eco/lib.tcl \
		constraints/civet_aie.sdc mk/closing.mk
	rm -rf $(CLOSING_RESULTS) $(CLOSING_HOME)/logs/asap7/civet_aie/base
	mkdir -p $(CLOSING_RESULTS) $(CLOSING_HOME)/reports/asap7/civet_aie/base $(CLOSING_HOME)/logs/asap7/civet_aie/base
	$(call closing_session,$<,closing) || \
		{ test -f $(CLOSING_RESULTS)/6_final_reroute && $(call closing_session,$<,closing_reroute_1,1); } || \
		{ test -f $(CLOSING_RESULTS)/6_final_reroute && $(call closing_session,$<,closing_reroute_2,1); } || \
		{ test -f $(CLOSING_RESULTS)/6_final_reroute && $(call closing_session,$<,closing_reroute_3,1); }

# The stream merges the partitions' GDS from their SRAM via stage
# (mk/sram_vias.mk) and nothing else. The flow's
# stream also fills the partitions' empty SRAM cells with the SRAM views'
# pin metal (build/sram_pins.gds); sign-off then found the partition cells
# not drawn as in their library (lvs, drc gds/cells) and 134 M4.S.2
# markers at those pins, while each partition's own GDS, SRAM cells empty,
# passes its drc with no M4.S.2 and no M4.W.3 (fifth pass).
CLOSING_GDS = $(foreach partition,$(PARTITIONS),$(call final_results,$(partition))/6_final.gds)
$(CLOSING_RESULTS)/6_final.gds: $(CLOSING_RESULTS)/6_final.odb $(CLOSING_GDS) mk/closing.mk
	$(closing_flow) ADDITIONAL_GDS='$(abspath $(CLOSING_GDS))' do-gds

.PHONY: closing-civet_aie
closing-civet_aie: $(CLOSING_RESULTS)/6_final.gds
