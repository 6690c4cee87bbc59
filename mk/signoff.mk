# Full build and sign-off of every level, outside CI

# Four checks at a time, so that a run beside a flow at 8 threads keeps
# to the machine's 15 cores
SIGNOFF_JOBS = 4
SIGNOFF_LEVELS = civet_conv civet_contour civet_aie

.PHONY: signoff $(SIGNOFF_LEVELS:%=signoff-%) own-checks $(SIGNOFF_LEVELS:%=own-checks-%)

# The partitions are signed off before the top, whose levels check reads
# their reports, and each revision's partitions before its top. Under
# make -j the partitions are signed off while the top is built, and their
# second stepping and the top's run while the top's base is signed off:
# the stepping's rounds start from the partitions' sign-off parasitics
# (mk/eco.mk), which the first line leaves, and the top's from the closing
# stage's own extraction (mk/top_eco.mk).
signoff:
	$(MAKE) --no-print-directory signoff-civet_conv signoff-civet_contour views closing-civet_aie
	$(MAKE) --no-print-directory signoff-civet_aie eco eco-civet_aie
	$(MAKE) --no-print-directory -k own-checks signoff-eco own-checks-eco
	$(MAKE) --no-print-directory -k signoff-eco-civet_aie own-checks-eco-civet_aie
	$(MAKE) --no-print-directory -k flat-timing-eco

$(SIGNOFF_LEVELS:%=signoff-%): signoff-%: final-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS)

signoff-civet_aie handoff-civet_aie: views closing-civet_aie

# The project's own targets on the final databases and sign-off's
# parasitics
own-checks: $(SIGNOFF_LEVELS:%=own-checks-%) check-channels
	$(MAKE) --no-print-directory -k flat-timing ir-sum

$(SIGNOFF_LEVELS:%=own-checks-%): own-checks-%:
	$(MAKE) --no-print-directory -k check-floorplan-$* check-cells-$* check-clock-slew-$* \
		scan-shift-$* four-state-$* clock-report-$*

# Hand-off views of every level: GDS, LEF, Liberty for each corner, netlist,
# SPEF and SDC, in build/handoff/LEVEL. The partitions' LEF and Liberty are
# the views that the top is built on; the top's are written the same way.
$(eval $(call view_rules,civet_aie,6_final,$(HANDOFF)/civet_aie,closing_flow,$(CLOSING_RESULTS)))

handoff_views_civet_conv = $(addprefix $(VIEWS)/civet_conv,.lef _slow.lib _typical.lib _fast.lib)
handoff_views_civet_contour = $(addprefix $(VIEWS)/civet_contour,.lef _slow.lib _typical.lib _fast.lib)
handoff_views_civet_aie = $(addprefix $(HANDOFF)/civet_aie/civet_aie,.lef _slow.lib _typical.lib _fast.lib)

.PHONY: handoff $(SIGNOFF_LEVELS:%=handoff-%)
handoff: $(SIGNOFF_LEVELS:%=handoff-%)

$(SIGNOFF_LEVELS:%=handoff-%): handoff-%: final-%
	$(MAKE) --no-print-directory $(handoff_views_$*)
	mkdir -p $(HANDOFF)/$*
	cp $(call final_results,$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(call final_results,$*)/6_final.v $(HANDOFF)/$*/$*.v
	cp $(call final_results,$*)/6_final.spef $(HANDOFF)/$*/$*.spef
	cp constraints/$*.sdc constraints/$*_shift.sdc $(HANDOFF)/$*/
	$(if $(filter civet_aie,$*),,cp $(handoff_views_$*) $(HANDOFF)/$*/)
