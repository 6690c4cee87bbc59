# Flat timing, clock trees and the IR sum over the levels, on sign-off's outputs

# Sign-off's output folders, read by every check here
OWN_SIGNOFF = build/signoff
OWN_OUT = build/targets
OWN_STA = sta -no_init -no_splash -threads 4 -exit
OWN_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

# One timer session: its log is kept and its result lines are shown. A
# session that stops before its verdict shows the end of its log.
define own_session
$(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|NOTE|FLAT|CLOCK|CHECK|Worst| +-?[0-9.]+ ps)' $(2); \
	grep -q '^CHECK' $(2) || tail -20 $(2); exit $$status
endef

# Flat timing

# The top with every partition linked as a module, setup at SS and hold at
# FF in both modes, one session for each. FLAT_LEAVE_OUT names instances
# whose parasitics are not read, which the annotation check must catch.
# flat-timing-eco times the second stepping from its sign-off runs, with
# its constraints.
FLAT_SESSIONS = func-SS func-FF shift-SS shift-FF

# flat_rules: target, output folder, revision (empty for the base)
define flat_rules
.PHONY: $(1) $(FLAT_SESSIONS:%=$(1)-%)
$(1):
	$$(MAKE) --no-print-directory -k -j 4 --output-sync=target $(FLAT_SESSIONS:%=$(1)-%)

$(FLAT_SESSIONS:%=$(1)-%): $(1)-%:
	mkdir -p $(2)/$$*
	$$(call own_session,FLAT_TOP=civet_aie FLAT_PARTITIONS='$(PARTITIONS)' FLAT_REVISION=$(3) \
		FLAT_MODE=$$(word 1,$$(subst -, ,$$*)) FLAT_CORNER=$$(word 2,$$(subst -, ,$$*)) \
		FLAT_OUT=$(2)/$$* FLAT_SIGNOFF=$(OWN_SIGNOFF) FLAT_LEAVE_OUT='$$(FLAT_LEAVE_OUT)' \
		$(OWN_STA) scripts/flat_timing.tcl,$(2)/$$*/session.log)
endef
$(eval $(call flat_rules,flat-timing,$(OWN_OUT)/flat_timing$(if $(FLAT_LEAVE_OUT),/broken),))
$(eval $(call flat_rules,flat-timing-eco,$(OWN_OUT)/flat_timing_eco$(if $(FLAT_LEAVE_OUT),/broken),_eco))

# Clock trees

# Each level at SS and FF in functional mode. The constraints are read as
# sign-off reads them, with the port drivers that the flow leaves out.
CLOCK_CORNERS = SS FF

define clock_report_rules
.PHONY: clock-report-$(1) $(CLOCK_CORNERS:%=clock-report-$(1)-%)
clock-report-$(1):
	$$(MAKE) --no-print-directory -k -j 2 --output-sync=target $(CLOCK_CORNERS:%=clock-report-$(1)-%)

$(CLOCK_CORNERS:%=clock-report-$(1)-%): clock-report-$(1)-%:
	mkdir -p $(OWN_OUT)/clock_report/$(1)/$$*
	$$(call own_session,env -u CIVET_FLOW CLOCK_LEVEL=$(1) CLOCK_CORNER=$$* \
		CLOCK_OUT=$(OWN_OUT)/clock_report/$(1)/$$* CLOCK_SIGNOFF=$(OWN_SIGNOFF) CLOCK_PARTITIONS='$(PARTITIONS)' \
		$(OWN_OPENROAD) scripts/clock_report.tcl,$(OWN_OUT)/clock_report/$(1)/$$*/session.log)
endef
$(foreach level,$(LEVELS),$(eval $(call clock_report_rules,$(level))))

.PHONY: clock-report
clock-report:
	$(MAKE) --no-print-directory -k $(addprefix clock-report-,$(LEVELS))

# IR drop summed over the levels

.PHONY: ir-sum
ir-sum:
	python3 scripts/ir_sum.py --top civet_aie $(PARTITIONS:%=--partition %) \
		--signoff $(OWN_SIGNOFF) --out $(OWN_OUT)/ir_sum
