# The top's closing stage: the routed top's last violations mended by a
# scripted ECO on its database (eco/top_closing.tcl). Its result is the
# base revision of civet_aie that sign-off judges, the own checks read and
# the hand-off takes (final_results in the Makefile).

closing_flow = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/late/civet_aie.mk WORK_HOME=$(abspath $(CLOSING_HOME)) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

$(CLOSING_RESULTS)/6_final.odb: $(call results,civet_aie)/6_final.odb eco/top_closing.tcl eco/lib.tcl \
		constraints/civet_aie.sdc
	rm -rf $(CLOSING_RESULTS)
	mkdir -p $(CLOSING_RESULTS) $(CLOSING_HOME)/reports/asap7/civet_aie/base $(CLOSING_HOME)/logs/asap7/civet_aie/base
	ECO_START=$(abspath $<) ECO_SPEF=$(abspath $(call results,civet_aie)/6_final.spef) \
		ECO_SDC=$(CURDIR)/constraints/civet_aie.sdc ECO_OUT=$(abspath $(CLOSING_RESULTS))/6_final \
		$(closing_flow) RUN_SCRIPT=$(CURDIR)/eco/top_closing.tcl RUN_LOG_NAME_STEM=closing run

$(CLOSING_RESULTS)/6_final.gds: $(CLOSING_RESULTS)/6_final.odb $(SRAM_PINS)
	$(closing_flow) do-gds

.PHONY: closing-civet_aie
closing-civet_aie: $(CLOSING_RESULTS)/6_final.gds
