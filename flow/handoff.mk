# hand-off views of both steppings, one folder a stepping: GDS, abstract, Liberty at three corners, netlist,
# parasitics and one SDC a mode of each level
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift

# $(call handoff_level,STEPPING,LEVEL,RESULTS,SLICE VIEWS)
define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/6_final.def
	@mkdir -p $$(@D)
	cp $(3)/6_final.v $$@

$(HANDOFF)/$(1)/$(2)/$(2).spef: $(3)/6_final.def
	@mkdir -p $$(@D)
	cp $(3)/6_final.spef $$@

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(3)/final_views/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(3)/final_views/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(3)/6_final.def flow/handoff_sdc.tcl $(CONSTRAINTS)/$(2).sdc
	@mkdir -p $$(@D) $(HANDOFF)/logs
	DESIGN=$(2) RESULTS_DIR=$(3) SDC_FILE=$(CONSTRAINTS)/$(2).sdc MODE=$$* SDC_OUT=$$@ \
		SLICE_LEF=$(4)/$(SLICE).lef SLICE_LIB_SLOW=$(4)/$(SLICE)_slow.lib \
		$(ROUTER) -log $(HANDOFF)/logs/$(1)_$(2)_$$*_sdc.log flow/handoff_sdc.tcl

handoff-$(1): $(foreach view,.gds .v .spef .lef _slow.lib _typical.lib _fast.lib $(HANDOFF_MODES:%=_%.sdc),$(HANDOFF)/$(1)/$(2)/$(2)$(view))
endef

$(eval $(call handoff_level,stepping_a,$(SLICE),$(BUILD)/$(SLICE),$(SLICE_VIEWS)))
$(eval $(call handoff_level,stepping_a,$(TOP),$(BUILD)/$(TOP),$(SLICE_VIEWS)))
$(eval $(call handoff_level,stepping_b,$(SLICE),$(B_BUILD)/$(SLICE),$(B_SLICE_VIEWS)))
$(eval $(call handoff_level,stepping_b,$(TOP),$(B_BUILD)/$(TOP),$(B_SLICE_VIEWS)))

handoff: handoff-stepping_a handoff-stepping_b
.PHONY: handoff handoff-stepping_a handoff-stepping_b

# views of stepping B's top over stepping B's partition, one corner a session, the abstract with the slow one
b_top_views_env = DESIGN=$(TOP) RESULTS_DIR=$(B_BUILD)/$(TOP) VIEWS_DIR=$(B_BUILD)/$(TOP)/final_views \
	SDC_FILE=$(CONSTRAINTS)/$(TOP).sdc SLICE_LEF=$(B_SLICE_LEF) SLICE_LIB_SLOW=$(B_SLICE_LIB_SLOW) \
	SLICE_LIB_TYPICAL=$(B_SLICE_LIB_TYPICAL) SLICE_LIB_FAST=$(B_SLICE_LIB_FAST)

$(B_BUILD)/$(TOP)/final_views/$(TOP).lef $(B_BUILD)/$(TOP)/final_views/$(TOP)_slow.lib &: $(B_BUILD)/$(TOP)/6_final.def flow/views.tcl
	@mkdir -p $(@D)
	$(b_top_views_env) CORNER=slow $(ROUTER) -log $(@D)/slow.log flow/views.tcl

$(B_BUILD)/$(TOP)/final_views/$(TOP)_%.lib: $(B_BUILD)/$(TOP)/6_final.def flow/views.tcl
	@mkdir -p $(@D)
	$(b_top_views_env) CORNER=$* $(ROUTER) -log $(@D)/$*.log flow/views.tcl
