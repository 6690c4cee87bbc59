# The partitions' closing stage: the routed partition's last violations
# mended by a scripted ECO on its database, as the top's closing stage
# (mk/closing.mk). It runs the second stepping's round (eco/round.tcl) with
# the base's constraints and limits: 140 ps on data, and on clocks the
# base's own target of 50 ps under its 70 ps limit (Architecture, ECO
# stepping: the base targets 50 ps because the stepping can only resize
# clock cells), with no slew margin and 2 ps of hold margin. It starts from
# the flow's own extraction of the routed database, for both corners.
#
# The stage aims at the 50 ps target itself. The flow's extraction of the
# routed partitions gives the same worst clock transitions as sign-off's
# (63.0 ps and 54.6 ps, twelfth pass). A stage run aiming at 48 ps left
# civet_conv at 53.8 ps on the estimate: the input of the lane SRAM clock
# buffer clksram_u_tiles_u_ref_even_u_macro is wire-limited, and the round
# lightens such a load only while its own output stays under 0.75 of the
# limit, which the buffer's 25 fF SRAM pin does not allow at 48 ps.
#
# The gated trees are built for 45 ps on the M5 wire estimate and their
# extracted leaf nets come out longer: the flow's databases read 63.0 ps
# (civet_conv) and 54.6 ps (civet_contour) at SS at sign-off. The stage's
# result is the base revision: its views, its SRAM via stage and the
# second stepping start from it (Makefile, mk/sram_vias.mk, mk/eco.mk).
#
# Where the router stops at a pin without an access point, a second session
# routes the round's database again with every wire removed (eco/lib.tcl).

partition_closing_session = ECO_DATA_LIMIT=140 ECO_CLOCK_LIMIT=50 ECO_HOLD_MARGIN=2 ECO_SLEW_MARGIN=0 \
	ECO_START=$(abspath $(2)) ECO_SLOW_SPEF=$(abspath $(3)) ECO_FAST_SPEF=$(abspath $(3)) \
	ECO_OUT=$(abspath $(call partition_closing_results,$(1)))/6_final ECO_SDC=$(CURDIR)/constraints/$(1).sdc \
	$(call partition_closing_flow,$(1)) RUN_SCRIPT=$(CURDIR)/eco/round.tcl RUN_LOG_NAME_STEM=$(4) run

define partition_closing_rules
$$(call partition_closing_results,$(1))/6_final.odb: $$(call results,$(1))/6_final.odb \
		eco/round.tcl eco/lib.tcl constraints/$(1).sdc mk/partition_closing.mk
	rm -rf $$(call partition_closing_home,$(1))
	mkdir -p $$(call partition_closing_results,$(1))
	$$(call partition_closing_session,$(1),$$<,$$(call results,$(1))/6_final.spef,closing) || \
		{ test -f $$(call partition_closing_results,$(1))/6_final_reroute && \
		ECO_REROUTE=1 $$(call partition_closing_session,$(1),$$(call partition_closing_results,$(1))/6_final_preroute.odb,$$(call results,$(1))/6_final.spef,closing_reroute); }

# The netlist, parasitics and constraints come with the database
$$(addprefix $$(call partition_closing_results,$(1))/6_final,.v .spef .sdc): $$(call partition_closing_results,$(1))/6_final.odb ;

.PHONY: partition-closing-$(1)
partition-closing-$(1): $$(call partition_closing_results,$(1))/6_final.odb
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_closing_rules,$(partition))))
