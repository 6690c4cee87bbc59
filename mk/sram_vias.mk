# SRAM supply vias of the partitions, redrawn on their routed databases
# (flow/sram_vias.tcl) in the base revision and in the second stepping.
# The results are what sign-off judges, the top's GDS merges and the
# hand-off takes. The base revision's stage starts from the partitions'
# closing stage (mk/partition_closing.mk). The views and the stepping's
# rounds start from the databases before the vias, since the vias change no
# pin, cell or signal wire.

# Level, work folder of the stage, results folder of its start
define sram_vias_rules
$(2)/results/asap7/$(1)/base/6_final.odb: $(3)/6_final.odb flow/sram_vias.tcl
	rm -rf $(2)
	mkdir -p $(2)/results/asap7/$(1)/base $(2)/logs/asap7/$(1)/base $(2)/reports/asap7/$(1)/base
	SRAM_VIAS_START=$$< SRAM_VIAS_OUT=$$(basename $$@) openroad -no_init -no_splash -exit flow/sram_vias.tcl \
		> $(2)/logs/asap7/$(1)/base/sram_vias.log 2>&1 || { tail -20 $(2)/logs/asap7/$(1)/base/sram_vias.log; false; }
	grep '^sram_vias:' $(2)/logs/asap7/$(1)/base/sram_vias.log
	cp $(3)/6_final.v $(3)/6_final.spef $(3)/6_final.sdc $$(@D)/

# The netlist, parasitics and constraints come with the database
$(2)/results/asap7/$(1)/base/6_final.v $(2)/results/asap7/$(1)/base/6_final.spef \
		$(2)/results/asap7/$(1)/base/6_final.sdc: $(2)/results/asap7/$(1)/base/6_final.odb ;

$(2)/results/asap7/$(1)/base/6_final.gds: $(2)/results/asap7/$(1)/base/6_final.odb
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/late/$(1).mk WORK_HOME=$(abspath $(2)) \
		NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' do-gds
endef
$(foreach partition,$(PARTITIONS),$(eval $(call sram_vias_rules,$(partition),$(call sram_vias_home,$(partition)),$(call partition_closing_results,$(partition)))))
$(foreach partition,$(PARTITIONS),$(eval $(call sram_vias_rules,$(partition),$(call eco_sram_vias_home,$(partition)),$(call eco_results,$(partition)))))

.PHONY: $(PARTITIONS:%=sram-vias-%)
$(foreach partition,$(PARTITIONS),$(eval sram-vias-$(partition) signoff-$(partition) handoff-$(partition): \
	$(call final_results,$(partition))/6_final.gds))
