# Scan shift through every chain, and four-state reset simulation

# Cell models from the kit's Liberty. ICGx1 has no function there, so yosys
# leaves it out and tb/models provides it.
SIM_CELLS = build/cell_models/asap7_cells.v
SIM_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,LVT RVT SLVT, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
SIM_MODELS = $(wildcard tb/models/*.sv)

$(SIM_CELLS):
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p '$(foreach lib,$(SIM_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# Scan shift

# Netlists come from the final results, or with SCAN_STAGE=3_place (say)
# are written from that stage's database. SCAN_NETLIST_<level> overrides
# either. SCAN_BREAK=1 crosses two chains in a copy of the level's own
# netlist, and the check must then fail.
SCAN_STAGE = 6_final
scan_netlist = $(if $(filter 6_final,$(SCAN_STAGE)),$(call final_results,$(1))/6_final.v,build/scan/$(1)/netlist/$(SCAN_STAGE).v)
SCAN_NETLIST_civet_conv = $(call scan_netlist,civet_conv)
SCAN_NETLIST_civet_contour = $(call scan_netlist,civet_contour)
SCAN_NETLIST_civet_aie = $(call scan_netlist,civet_aie)
SCAN_PARTS_civet_conv =
SCAN_PARTS_civet_contour =
SCAN_PARTS_civet_aie = $(SCAN_NETLIST_civet_conv) $(SCAN_NETLIST_civet_contour)

VERILATOR_SIM = verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# The netlist is written again on every run, so that the flow's own
# rules never start a stage for it.
define scan_rules
build/scan/$(1)/netlist/%.v: FORCE
	mkdir -p $$(@D)
	SCAN_ODB=$(call results,$(1))/$$*.odb SCAN_NETLIST=$$@ \
		openroad -no_init -no_splash -exit -threads 4 scripts/scan_shift/write_netlist.tcl

SCAN_WORK_$(1) = build/scan/$(1)$(if $(SCAN_BREAK),/broken)
SCAN_OWN_$(1) = $(if $(SCAN_BREAK),build/scan/$(1)/broken/$(1).v,$(SCAN_NETLIST_$(1)))
SCAN_TRACE_$(1) = python3 scripts/scan_shift/chains.py --top $(1) --cells $(SIM_CELLS) \
	$(addprefix --models ,$(SIM_MODELS)) $(addprefix --netlist ,$(SCAN_PARTS_$(1)))

.PHONY: scan-shift-$(1)
scan-shift-$(1): $(SIM_CELLS) $(SCAN_NETLIST_$(1)) $(SCAN_PARTS_$(1)) scripts/scan_shift/chains.py
	rm -rf $$(SCAN_WORK_$(1))/scan_shift_tb.sv $$(SCAN_WORK_$(1))/trace.status
	mkdir -p $$(SCAN_WORK_$(1))
	$(if $(SCAN_BREAK),$$(SCAN_TRACE_$(1)) --netlist $(SCAN_NETLIST_$(1)) --break-copy $$(SCAN_OWN_$(1)))
	$$(SCAN_TRACE_$(1)) --netlist $$(SCAN_OWN_$(1)) --bench $$(SCAN_WORK_$(1))/scan_shift_tb.sv \
		--report $$(SCAN_WORK_$(1))/report.txt; echo $$$$? > $$(SCAN_WORK_$(1))/trace.status
	$(VERILATOR_SIM) --top-module scan_shift_tb -Mdir $$(SCAN_WORK_$(1))/obj -o scan_shift \
		$$(SCAN_WORK_$(1))/scan_shift_tb.sv $$(SCAN_OWN_$(1)) $(SCAN_PARTS_$(1)) $(SIM_CELLS) $(SIM_MODELS) \
		> $$(SCAN_WORK_$(1))/verilator.log 2>&1 || (tail -20 $$(SCAN_WORK_$(1))/verilator.log; false)
	$$(SCAN_WORK_$(1))/obj/scan_shift > $$(SCAN_WORK_$(1))/shift.log || (cat $$(SCAN_WORK_$(1))/shift.log; false)
	cat $$(SCAN_WORK_$(1))/shift.log
	test "$$$$(cat $$(SCAN_WORK_$(1))/trace.status)" = 0
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

.PHONY: scan-shift
scan-shift: $(addprefix scan-shift-,$(LEVELS))

# Four-state reset

# Icarus cannot elaborate civet_contour_merge (a part select of a packed
# array word picked by a variable index), so the contour enters as its
# synthesized netlist on Liberty cell models, at its own level and inside
# the top. FOUR_STATE_BREAK=1 takes the convolution partition's busy
# register out of reset in a copy of its RTL, and the check must then fail.
FOUR_STATE_CONTOUR = $(call results,civet_contour)/1_2_yosys.v
FOUR_STATE_WORK = build/four_state$(if $(FOUR_STATE_BREAK),/broken)
FOUR_STATE_CONV = $(if $(FOUR_STATE_BREAK),$(FOUR_STATE_WORK)/civet_conv.sv $(wildcard rtl/conv/civet_conv_*.sv),$(wildcard rtl/conv/*.sv))
FOUR_STATE_COMMON = rtl/common/civet_pkg.sv rtl/common/civet_sync.sv rtl/common/civet_reset_sync.sv \
	rtl/common/civet_clock_gate.sv rtl/common/civet_sram_128x64.sv rtl/common/civet_sram_256x32.sv
FOUR_STATE_civet_conv = $(FOUR_STATE_COMMON) $(FOUR_STATE_CONV)
FOUR_STATE_civet_contour = $(FOUR_STATE_CONTOUR) $(SIM_CELLS)
FOUR_STATE_civet_aie = $(FOUR_STATE_COMMON) $(FOUR_STATE_CONV) $(wildcard rtl/top/*.sv) $(FOUR_STATE_CONTOUR) $(SIM_CELLS)

$(FOUR_STATE_WORK)/civet_conv.sv: rtl/conv/civet_conv.sv
	mkdir -p $(@D)
	perl -0pe "s/(if \(reset\) begin\n\s*)site_busy <= 1'b0;\n/\$$1/" $< > $@
	! cmp -s $< $@

# The contour's netlist must be newer than the hash of its synthesis inputs,
# or it no longer stands for the RTL.
FOUR_STATE_STAMP = build/civet_contour/synth.inputs
FOUR_STATE_FRESH = test ! $(FOUR_STATE_STAMP) -nt $(FOUR_STATE_CONTOUR) || \
	(echo "$(FOUR_STATE_CONTOUR) is older than the contour's RTL, run make synth-civet_contour"; false)

define four_state_rules
.PHONY: four-state-$(1)
four-state-$(1): $(FOUR_STATE_$(1)) scripts/four_state/$(1)_reset_tb.sv $(if $(filter $(FOUR_STATE_CONTOUR),$(FOUR_STATE_$(1))),$(FOUR_STATE_STAMP))
	$(if $(filter $(FOUR_STATE_CONTOUR),$(FOUR_STATE_$(1))),$(FOUR_STATE_FRESH))
	mkdir -p $(FOUR_STATE_WORK)
	iverilog -g2012 -o $(FOUR_STATE_WORK)/$(1).vvp -s $(1)_reset_tb $(FOUR_STATE_$(1)) $(SIM_MODELS) \
		scripts/four_state/$(1)_reset_tb.sv
	vvp -n -l $(FOUR_STATE_WORK)/$(1).log $(FOUR_STATE_WORK)/$(1).vvp
endef
$(foreach level,$(LEVELS),$(eval $(call four_state_rules,$(level))))

.PHONY: four-state
four-state: $(addprefix four-state-,$(LEVELS))
