# stepping B's layout: each level's routed database of stepping A patched to stepping B's netlist
# (flow/eco_layout.tcl), then its GDS, the partition's views and the equivalence with the patched RTL, all
# under stepping B's build folder. Stepping A's databases are inputs here and are not rebuilt: their
# contents are in the stamps, so a new one is patched again
b_start_pdcr_slice := $(BUILD)/$(SLICE)/6_final.odb
b_start_pdcr_top := $(BUILD)/$(TOP)/6_final.odb

B_SLICE_VIEWS := $(B_BUILD)/$(SLICE)/final_views
B_SLICE_LEF := $(B_SLICE_VIEWS)/$(SLICE).lef
B_SLICE_LIB_SLOW := $(B_SLICE_VIEWS)/$(SLICE)_slow.lib
B_SLICE_LIB_TYPICAL := $(B_SLICE_VIEWS)/$(SLICE)_typical.lib
B_SLICE_LIB_FAST := $(B_SLICE_VIEWS)/$(SLICE)_fast.lib
b_slice_views := $(B_SLICE_LEF) $(B_SLICE_LIB_SLOW) $(B_SLICE_LIB_TYPICAL) $(B_SLICE_LIB_FAST)
b_layout_inputs_pdcr_top := $(b_slice_views)

.PHONY: eco-slice eco-top final-views-slice-b equiv-final-b

# the patch, routing, fill, final database, DEF, netlist and parasitics
b_eco_env = DESIGN=$* RESULTS_DIR=$(B_BUILD)/$* START_DB=$(b_start_$*) NETLIST=$(B_BUILD)/$*/1_synth.v \
	SDC_FILE=$(CONSTRAINTS)/$*.sdc SLICE_LEF=$(B_SLICE_LEF) SLICE_LIB_SLOW=$(B_SLICE_LIB_SLOW) \
	SLICE_LIB_TYPICAL=$(B_SLICE_LIB_TYPICAL) SLICE_LIB_FAST=$(B_SLICE_LIB_FAST) LAYOUT_HOOKS=$(LAYOUT_HOOKS) THREADS=$(THREADS)

$(B_BUILD)/%/6_final.sha: $(B_BUILD)/%/1_synth.v FORCE
	$(call stamp,$(b_start_$*) $< $(call stage_inputs,flow/eco_layout.tcl,$*) $(CONSTRAINTS)/$*.sdc $(b_layout_inputs_$*),$(b_eco_env) $(ROUTER_VERSION))

$(B_BUILD)/$(TOP)/6_final.sha: $(b_slice_views)

$(B_BUILD)/%/6_final.def: $(B_BUILD)/%/6_final.sha
	$(b_eco_env) $(ROUTER) -log $(@D)/6_final.log flow/eco_layout.tcl

# stepping A's synthesized netlist under the same patch, which sign-off takes as the synthesized netlist:
# its unchanged logic is the layout's own, where stepping B's own synthesis differs in structure
# throughout and leaves the top's multipliers undecided against the final netlist
b_netlist_env = DESIGN=$* START_NETLIST=$(BUILD)/$*/1_synth.v NETLIST=$(B_BUILD)/$*/1_synth.v \
	NETLIST_OUT=$(B_BUILD)/$*/1_synth_eco.v SLICE_LEF=$(B_SLICE_LEF) SLICE_LIB_SLOW=$(B_SLICE_LIB_SLOW) THREADS=$(THREADS)

$(B_BUILD)/%/1_synth_eco.sha: $(B_BUILD)/%/1_synth.v FORCE
	$(call stamp,$(BUILD)/$*/1_synth.v $< $(call stage_inputs,flow/eco_netlist.tcl,$*) $(b_layout_inputs_$*),$(b_netlist_env) $(ROUTER_VERSION))

$(B_BUILD)/$(TOP)/1_synth_eco.sha: $(b_slice_views)

$(B_BUILD)/%/1_synth_eco.v: $(B_BUILD)/%/1_synth_eco.sha
	$(b_netlist_env) $(ROUTER) -log $(@D)/1_synth_eco.log flow/eco_netlist.tcl

# GDS by the same merge as stepping A's, the top's with the new partition's abstract and layout
b_gds_lefs_pdcr_slice := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
b_gds_lefs_pdcr_top := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(B_SLICE_LEF)
b_gds_cells_pdcr_top := $(B_BUILD)/$(SLICE)/6_final.gds

$(B_BUILD)/$(TOP)/6_final.gds: $(B_SLICE_LEF) $(b_gds_cells_pdcr_top)

$(LEVELS:%=$(B_BUILD)/%/6_final.gds): $(B_BUILD)/%/6_final.gds: $(B_BUILD)/%/6_final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --design $* --def $< --tech $(GDS_TECH) --lef $(GDS_LEFS) $(b_gds_lefs_$*) \
		--gds $(GDS_CELLS) $(b_gds_cells_$*) --allow-empty $(foreach pattern,$(GDS_EMPTY),'$(pattern)') --out $@

# views of the new partition, one corner a session, the abstract with the slow one
b_views_env = DESIGN=$(SLICE) RESULTS_DIR=$(B_BUILD)/$(SLICE) VIEWS_DIR=$(B_SLICE_VIEWS) SDC_FILE=$(CONSTRAINTS)/$(SLICE).sdc \
	SLICE_LEF=$(B_SLICE_LEF) SLICE_LIB_SLOW=$(B_SLICE_LIB_SLOW) SLICE_LIB_TYPICAL=$(B_SLICE_LIB_TYPICAL) \
	SLICE_LIB_FAST=$(B_SLICE_LIB_FAST)

$(B_SLICE_LEF) $(B_SLICE_LIB_SLOW) &: $(B_BUILD)/$(SLICE)/6_final.def flow/views.tcl
	@mkdir -p $(@D)
	$(b_views_env) CORNER=slow $(ROUTER) -log $(@D)/slow.log flow/views.tcl

$(B_SLICE_VIEWS)/$(SLICE)_%.lib: $(B_BUILD)/$(SLICE)/6_final.def flow/views.tcl
	@mkdir -p $(@D)
	$(b_views_env) CORNER=$* $(ROUTER) -log $(@D)/$*.log flow/views.tcl

final-views-slice-b: $(b_slice_views)
eco-slice: $(B_BUILD)/$(SLICE)/6_final.gds $(B_BUILD)/$(SLICE)/1_synth_eco.v final-views-slice-b
eco-top: $(B_BUILD)/$(TOP)/6_final.gds $(B_BUILD)/$(TOP)/1_synth_eco.v

# equivalence with the patched RTL of the patched synthesized netlist and of the final one, whose scan
# chains are stitched; the top's slices are black boxes, and its register port has a clock of its own
$(B_BUILD)/$(SLICE)/equiv_synth_eco.pass: $(B_BUILD)/%/equiv_synth_eco.pass: $(B_BUILD)/%/1_synth_eco.v
	$(b_equiv_env) EQUIV_NETLIST=$< EQUIV_OUT=$(B_BUILD)/$*/equiv_synth_eco EQUIV_SCAN=0 $(EQUIV_RUN)
	@touch $@

$(B_BUILD)/$(SLICE)/equiv_final.pass: $(B_BUILD)/%/equiv_final.pass: $(B_BUILD)/%/6_final.def
	$(b_equiv_env) EQUIV_NETLIST=$(B_BUILD)/$*/6_final.v EQUIV_OUT=$(B_BUILD)/$*/equiv_final EQUIV_SCAN=1 $(EQUIV_RUN)
	@touch $@

# the top's netlists keep stepping A's synthesis under the patch: the patched synthesis is proved with hints from
# stepping A's synthesis run again with the patched logic grafted in, and the final netlist against the patched
# synthesis register by register, so that the two proofs together take it to the patched RTL
b_patch_report = $(B_BUILD)/$*/6_eco.rpt
b_equiv_top_hints = $(b_synth_env) EQUIV_LIKE_FILES="$(call design_files,$(design_$*))" \
	EQUIV_LIKE_LIBS="$(CELL_LIBS) $(MACRO_LIBS) $(views_$*)" EQUIV_PATCH_REPORT=$(b_patch_report)

$(B_BUILD)/$(TOP)/equiv_synth_eco.pass: $(B_BUILD)/%/equiv_synth_eco.pass: $(B_BUILD)/%/1_synth_eco.v $(B_BUILD)/%/6_final.def
	$(b_equiv_env) $(b_equiv_top_hints) EQUIV_BLACKBOXES="$(blackboxes_$*)" EQUIV_CLOCKS="clk reg_clk" \
		EQUIV_NETLIST=$< EQUIV_OUT=$(B_BUILD)/$*/equiv_synth_eco $(EQUIV_BOXES_RUN)
	@touch $@

$(B_BUILD)/$(TOP)/equiv_final.pass: $(B_BUILD)/%/equiv_final.pass: $(B_BUILD)/%/6_final.def $(B_BUILD)/%/equiv_synth_eco.pass
	$(b_equiv_env) EQUIV_GOLDEN=$(B_BUILD)/$*/1_synth_eco.v EQUIV_BLACKBOXES="$(blackboxes_$*)" EQUIV_CLOCKS="clk reg_clk" \
		EQUIV_NETLIST=$(B_BUILD)/$*/6_final.v EQUIV_OUT=$(B_BUILD)/$*/equiv_final EQUIV_SCAN=1 $(EQUIV_BOXES_RUN)
	@touch $@

equiv-synth-eco-b-%: $(B_BUILD)/%/equiv_synth_eco.pass ;
equiv-final-b-%: $(B_BUILD)/%/equiv_final.pass ;
equiv-final-b: equiv-synth-eco-b-$(SLICE) equiv-final-b-$(SLICE) equiv-synth-eco-b-$(TOP) equiv-final-b-$(TOP)

# the project's own checks run with stepping B's folder as the build folder; stepping A's stage rules
# would then rebuild its layouts from stepping A's RTL, so make is told that they stand as they are
B_CHECK_MAKE = $(MAKE) --no-print-directory BUILD=$(B_BUILD) SCAN_STAGE=6_final \
	$(foreach level,$(SLICE) $(TOP),$(foreach file,1_synth.v 6_final.def 6_final.odb,-o $(B_BUILD)/$(level)/$(file)))

# the project's scan shift check over stepping B's chains, which hold the new registers
check-scan-b-%: $(B_BUILD)/$(SLICE)/6_final.def $(B_BUILD)/$(TOP)/6_final.def FORCE
	$(B_CHECK_MAKE) check-scan-$*

# the project's own checks of stepping B that read the layout: scan shift over both levels' chains, flat
# timing and the clock tree of the block over stepping B's slices, and each level's power grid and block
# places against stepping A's, with that check's run on bad copies
checks-b: $(B_BUILD)/$(SLICE)/6_final.def $(B_BUILD)/$(TOP)/6_final.def FORCE
	@passed=0; failed=0; mkdir -p $(B_BUILD)/checks; : > $(B_BUILD)/checks/summary.txt; \
	for step in check-scan-$(SLICE) check-scan-$(TOP) check-flat-timing check-clock-tree; do \
		if $(B_CHECK_MAKE) $$step; then result=PASS; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$result $$step" >> $(B_BUILD)/checks/summary.txt; \
	done; \
	for step in check-frozen-grid-b check-frozen-grid-negative; do \
		if $(MAKE) --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$result $$step" >> $(B_BUILD)/checks/summary.txt; \
	done; \
	cat $(B_BUILD)/checks/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: checks-b
