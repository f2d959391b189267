# stepping C's layout: a metal-only change of stepping B's routed top (flow/metal_eco.tcl) over stepping B's
# slices, with its proofs, checks and hand-off views
# a make of stepping C's folder by stepping B's rules (B_BUILD set to it) reads only the proof rules at the end
ifneq ($(abspath $(B_BUILD)),$(abspath $(C_BUILD)))

c_start_pdcr_top := $(B_BUILD)/$(TOP)/6_final.odb

.PHONY: metal-eco-c equiv-c

# stepping C's synthesis by stepping B's rules in its folder, which redo it only when its inputs change
$(C_BUILD)/$(TOP)/1_synth.v: FORCE
	+$(C_MAKE) stepping-b-rtl synth-top-b

# the rewiring, routes of the changed nets, final database, DEF, netlist and parasitics
c_eco_env = DESIGN=$(TOP) RESULTS_DIR=$(C_BUILD)/$(TOP) START_DB=$(c_start_pdcr_top) NETLIST=$(C_BUILD)/$(TOP)/1_synth.v \
	SDC_FILE=$(CONSTRAINTS)/$(TOP).sdc SLICE_LEF=$(B_SLICE_LEF) SLICE_LIB_SLOW=$(B_SLICE_LIB_SLOW) \
	SLICE_LIB_TYPICAL=$(B_SLICE_LIB_TYPICAL) SLICE_LIB_FAST=$(B_SLICE_LIB_FAST) LAYOUT_HOOKS=$(LAYOUT_HOOKS) THREADS=$(THREADS)

$(C_BUILD)/$(TOP)/6_final.sha: $(C_BUILD)/$(TOP)/1_synth.v $(c_start_pdcr_top) $(b_slice_views) FORCE
	$(call stamp,$(c_start_pdcr_top) $< $(call stage_inputs,flow/metal_eco.tcl,$(TOP)) $(CONSTRAINTS)/$(TOP).sdc $(b_slice_views),$(c_eco_env) $(ROUTER_VERSION))

$(C_BUILD)/$(TOP)/6_final.def: $(C_BUILD)/$(TOP)/6_final.sha
	$(c_eco_env) $(ROUTER) -log $(@D)/6_final.log flow/metal_eco.tcl

# stepping B's patched synthesized netlist under the same rewiring, which sign-off takes as stepping C's
c_netlist_env = DESIGN=$(TOP) START_NETLIST=$(B_BUILD)/$(TOP)/1_synth_eco.v NETLIST=$(C_BUILD)/$(TOP)/1_synth.v \
	NETLIST_OUT=$(C_BUILD)/$(TOP)/1_synth_eco.v SLICE_LEF=$(B_SLICE_LEF) SLICE_LIB_SLOW=$(B_SLICE_LIB_SLOW) THREADS=$(THREADS)

$(C_BUILD)/$(TOP)/1_synth_eco.sha: $(C_BUILD)/$(TOP)/1_synth.v $(B_BUILD)/$(TOP)/1_synth_eco.v $(b_slice_views) FORCE
	$(call stamp,$(B_BUILD)/$(TOP)/1_synth_eco.v $< $(call stage_inputs,flow/metal_eco_netlist.tcl,$(TOP)) $(b_slice_views),$(c_netlist_env) $(ROUTER_VERSION))

$(C_BUILD)/$(TOP)/1_synth_eco.v: $(C_BUILD)/$(TOP)/1_synth_eco.sha
	$(c_netlist_env) $(ROUTER) -log $(@D)/1_synth_eco.log flow/metal_eco_netlist.tcl

# GDS by the same merge, with stepping B's slice
$(C_BUILD)/$(TOP)/6_final.gds: $(C_BUILD)/$(TOP)/6_final.def $(B_SLICE_LEF) $(B_BUILD)/$(SLICE)/6_final.gds flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --design $(TOP) --def $< --tech $(GDS_TECH) --lef $(GDS_LEFS) $(b_gds_lefs_pdcr_top) \
		--gds $(GDS_CELLS) $(B_BUILD)/$(SLICE)/6_final.gds --allow-empty $(foreach pattern,$(GDS_EMPTY),'$(pattern)') --out $@

metal-eco-c: $(C_BUILD)/$(TOP)/6_final.gds $(C_BUILD)/$(TOP)/1_synth_eco.v

# equivalence with stepping C's RTL in two proofs, as for stepping B's top: the patched synthesis against
# the RTL, with hints from stepping A's synthesis run again with the logic of every endpoint that either
# stepping patched grafted in, and the final netlist against the patched synthesis register by register.
# The rules run in a make of stepping C's folder, told that its netlists and layout stand as they are
c_equiv_make = $(C_MAKE) STEPPING_B_BUILD=$(B_BUILD) \
	$(foreach file,1_synth.v 1_synth_eco.v 6_final.def,-o $(C_BUILD)/$(TOP)/$(file))

equiv-c:
	+$(c_equiv_make) $(C_BUILD)/$(TOP)/equiv_final.pass


# picture of the change: the spare gates, the flops that they serve and the rewired nets over the placed cells
doc/images/$(TOP)_c_metal.png: $(C_BUILD)/$(TOP)/6_final.def flow/metal_eco_picture.tcl
	@mkdir -p $(@D)
	DESIGN=$(TOP) LAYOUT=$< ECO_REPORT=$(C_BUILD)/$(TOP)/6_eco.rpt IMAGE=$@ SLICE_LEF=$(B_SLICE_LEF) \
		$(PICTURE) flow/metal_eco_picture.tcl > $(C_BUILD)/$(TOP)/picture.log
	magick $@ -colors 16 $@

# views of stepping C's top over stepping B's partition, one corner a session, the abstract with the slow one
c_top_views_env = DESIGN=$(TOP) RESULTS_DIR=$(C_BUILD)/$(TOP) VIEWS_DIR=$(C_BUILD)/$(TOP)/final_views \
	SDC_FILE=$(CONSTRAINTS)/$(TOP).sdc SLICE_LEF=$(B_SLICE_LEF) SLICE_LIB_SLOW=$(B_SLICE_LIB_SLOW) \
	SLICE_LIB_TYPICAL=$(B_SLICE_LIB_TYPICAL) SLICE_LIB_FAST=$(B_SLICE_LIB_FAST)

$(C_BUILD)/$(TOP)/final_views/$(TOP).lef $(C_BUILD)/$(TOP)/final_views/$(TOP)_slow.lib &: $(C_BUILD)/$(TOP)/6_final.def flow/views.tcl
	@mkdir -p $(@D)
	$(c_top_views_env) CORNER=slow $(ROUTER) -log $(@D)/slow.log flow/views.tcl

$(C_BUILD)/$(TOP)/final_views/$(TOP)_%.lib: $(C_BUILD)/$(TOP)/6_final.def flow/views.tcl
	@mkdir -p $(@D)
	$(c_top_views_env) CORNER=$* $(ROUTER) -log $(@D)/$*.log flow/views.tcl

# hand-off views of stepping C: stepping B's partition and stepping C's top
$(eval $(call handoff_level,stepping_c,$(SLICE),$(B_BUILD)/$(SLICE),$(B_SLICE_VIEWS)))
$(eval $(call handoff_level,stepping_c,$(TOP),$(C_BUILD)/$(TOP),$(B_SLICE_VIEWS)))
handoff: handoff-stepping_c
.PHONY: handoff-stepping_c

# the project's own checks of stepping C that read the layout, in a make of stepping C's folder where the
# partition is stepping B's: scan shift over the top's chains, flat timing and the clock tree of the block,
# and the power grid and block places against stepping B's top
C_CHECK_MAKE = $(MAKE) --no-print-directory BUILD=$(C_BUILD) SCAN_STAGE=6_final \
	$(foreach level,$(SLICE) $(TOP),$(foreach file,1_synth.v 6_final.def 6_final.odb,-o $(C_BUILD)/$(level)/$(file)))

checks-c: $(C_BUILD)/$(TOP)/6_final.def $(B_BUILD)/$(SLICE)/6_final.def FORCE
	@ln -sfn $(abspath $(B_BUILD)/$(SLICE)) $(C_BUILD)/$(SLICE)
	@passed=0; failed=0; mkdir -p $(C_BUILD)/checks; : > $(C_BUILD)/checks/summary.txt; \
	for step in check-scan-$(TOP) check-flat-timing check-clock-tree; do \
		if $(C_CHECK_MAKE) $$step; then result=PASS; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$result $$step" >> $(C_BUILD)/checks/summary.txt; \
	done; \
	if $(MAKE) --no-print-directory check-frozen-grid-$(TOP)_c; then result=PASS; passed=$$((passed + 1)); \
	else result=FAIL; failed=$$((failed + 1)); fi; \
	echo "$$result check-frozen-grid-$(TOP)_c" >> $(C_BUILD)/checks/summary.txt; \
	cat $(C_BUILD)/checks/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: checks-c

endif

ifdef STEPPING_B_BUILD
$(B_BUILD)/$(TOP)/patch_endpoints.rpt: $(STEPPING_B_BUILD)/$(TOP)/6_eco.rpt $(B_BUILD)/$(TOP)/6_eco.rpt
	cat $^ > $@

b_patch_report = $(B_BUILD)/$*/patch_endpoints.rpt
$(B_BUILD)/$(TOP)/equiv_synth_eco.pass: $(B_BUILD)/$(TOP)/patch_endpoints.rpt
endif
