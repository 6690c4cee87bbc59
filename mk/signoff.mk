# Full build and sign-off of every level, outside CI

SIGNOFF_JOBS = 8
SIGNOFF_LEVELS = civet_conv civet_contour civet_aie

.PHONY: signoff $(SIGNOFF_LEVELS:%=signoff-%) own-checks $(SIGNOFF_LEVELS:%=own-checks-%)

# The partitions are signed off before the top, whose levels check reads
# their reports
signoff: signoff-civet_conv signoff-civet_contour
	$(MAKE) --no-print-directory signoff-civet_aie
	$(MAKE) --no-print-directory -k own-checks

$(SIGNOFF_LEVELS:%=signoff-%): signoff-%: final-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS)

signoff-civet_aie: views

# The project's own targets on the final databases and sign-off's
# parasitics
own-checks: $(SIGNOFF_LEVELS:%=own-checks-%) check-channels
	$(MAKE) --no-print-directory -k flat-timing ir-sum

$(SIGNOFF_LEVELS:%=own-checks-%): own-checks-%:
	$(MAKE) --no-print-directory -k check-floorplan-$* check-cells-$* check-clock-slew-$* \
		scan-shift-$* four-state-$* clock-report-$*
