# clock tree and routing run by the Makefile's stage rules (flow/cts.tcl, flow/route.tcl); routing
# takes more threads, and the private setting keeps it out of the earlier stages' stamps
ROUTE_THREADS ?= 8
$(BUILD)/%/5_route.odb: private THREADS = $(ROUTE_THREADS)

LEVELS := $(SLICE) $(TOP)
PYTHON ?= python3

# the top's clock branches balanced on its routed database against the flat timing of the whole block, read
# from the top's routed netlist and the routed slice, in two rounds, since a delayed branch can leave an early
# one beside it; each round's plan lists the early branches and their delays
$(BUILD)/$(TOP)/5_2_balance.odb: private THREADS = $(ROUTE_THREADS)
balance_flat_env = SLICES="$(SLICE_INSTANCES)" SLICE_NETLIST=$(BUILD)/$(SLICE)/6_final.v \
	SLICE_SPEF=$(BUILD)/$(SLICE)/6_final.spef CLOCKS_BUILT=1 CORNER=slow MODE=func

$(BUILD)/$(TOP)/5_2_balance.sha: $(BUILD)/%/5_2_balance.sha: $(BUILD)/%/5_route.odb $(BUILD)/$(SLICE)/6_final.v \
		$(BUILD)/$(SLICE)/6_final.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(call stage_inputs,flow/balance.tcl,$*) $(call stage_inputs,flow/clock_plan.tcl,$*) \
		flow/checks/flat_load.tcl $(CONSTRAINTS)/$*.sdc $(layout_inputs_$*),$(stage_env) $(ROUTER_VERSION))

$(BUILD)/$(TOP)/5_2_balance.odb: $(BUILD)/%/5_2_balance.odb: $(BUILD)/%/5_2_balance.sha
	$(call balance_round,5_route,5_2_balance_1)
	$(call balance_round,5_2_balance_1,5_2_balance)

# $(call balance_round,FROM,TO): the plan from FROM's netlist and parasitics, and its delays in FROM's database
define balance_round
NETLIST_DB=$(@D)/$(1).odb NETLIST_OUT=$(@D)/$(1).v $(NETLIST_RUN) > $(@D)/$(1)_netlist.log
$(stage_env) $(balance_flat_env) TOP_NETLIST=$(@D)/$(1).v TOP_SPEF=$(@D)/$(1).spef PLAN=$(@D)/$(2).plan \
	$(ROUTER) -log $(@D)/$(2)_plan.log flow/clock_plan.tcl
$(stage_env) BALANCE_FROM=$(1) BALANCE_TO=$(2) PLAN=$(@D)/$(2).plan $(ROUTER) -log $(@D)/$(2).log flow/balance.tcl
endef

# the slice clock pins of the top evened on its routed database by the flavour of the delay cell at each pin
# (flow/trim_block_clocks.tcl), for a make whose top is finished from 5_2_trim
$(BUILD)/$(TOP)/5_2_trim.sha: $(BUILD)/%/5_2_trim.sha: $(BUILD)/%/5_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(call stage_inputs,flow/trim_block_clocks.tcl,$*) $(CONSTRAINTS)/$*.sdc \
		$(layout_inputs_$*) $(stepping_inputs),$(stage_env) $(ROUTER_VERSION))

$(BUILD)/$(TOP)/5_2_trim.odb: $(BUILD)/%/5_2_trim.odb: $(BUILD)/%/5_2_trim.sha
	$(stage_env) TRIM_FROM=5_route TRIM_TO=5_2_trim $(ROUTER) -log $(@D)/5_2_trim.log flow/trim_block_clocks.tcl

# fill, final database, DEF, netlist and parasitics
$(LEVELS:%=$(BUILD)/%/6_final.def): $(BUILD)/%/6_final.def: $(BUILD)/%/6_final.sha
	$(stage_env) ROUTED_DB=$(finish_from_$*).odb $(ROUTER) -log $(@D)/6_final.log $(finish_script_$*)

# GDS from the final DEF and the cells' own layouts; the SRAM models have a LEF only and stay empty
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
GDS_CELLS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_EMPTY := fakeregfile_* fakeram_*
gds_lefs_pdcr_slice := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
gds_lefs_pdcr_top := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_LEF)
gds_cells_pdcr_top := $(BUILD)/$(SLICE)/6_final.gds

$(LEVELS:%=$(BUILD)/%/6_final.gds): $(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --design $* --def $< --tech $(GDS_TECH) --lef $(GDS_LEFS) $(gds_lefs_$*) \
		--gds $(GDS_CELLS) $(gds_cells_$*) --allow-empty $(foreach pattern,$(GDS_EMPTY),'$(pattern)') --out $@

# views of a routed level, one corner a session, the abstract with the slow one
define final_views
$(BUILD)/$(1)/final_views/$(1).lef $(BUILD)/$(1)/final_views/$(1)_slow.lib &: $(BUILD)/$(1)/6_final.def flow/views.tcl
	@mkdir -p $$(@D)
	$$(call views_env,$(1)) CORNER=slow $$(ROUTER) -log $$(@D)/slow.log flow/views.tcl

$(BUILD)/$(1)/final_views/$(1)_%.lib: $(BUILD)/$(1)/6_final.def flow/views.tcl
	@mkdir -p $$(@D)
	$$(call views_env,$(1)) CORNER=$$* $$(ROUTER) -log $$(@D)/$$*.log flow/views.tcl

final-views-$(2): $(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(BUILD)/$(1)/final_views/$(1)$(view))
endef
views_env = DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) VIEWS_DIR=$(BUILD)/$(1)/final_views SDC_FILE=$(CONSTRAINTS)/$(1).sdc SLICE_LEF=$(SLICE_LEF) \
	SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_TYPICAL=$(SLICE_LIB_TYPICAL) SLICE_LIB_FAST=$(SLICE_LIB_FAST)
$(eval $(call final_views,$(SLICE),slice))
$(eval $(call final_views,$(TOP),top))

# picture of the routed level, cut to 16 colours to keep it small
doc/images/%_route.png: $(BUILD)/%/6_final.def flow/route_picture.tcl
	@mkdir -p $(@D)
	DESIGN=$* LAYOUT=$< IMAGE=$@ SLICE_LEF=$(SLICE_LEF) $(PICTURE) flow/route_picture.tcl > $(BUILD)/$*/picture_route.log
	magick $@ -colors 16 $@

cts-slice: $(BUILD)/$(SLICE)/4_cts.odb
route-slice: $(BUILD)/$(SLICE)/5_route.odb
final-slice: $(BUILD)/$(SLICE)/6_final.def
gds-slice: $(BUILD)/$(SLICE)/6_final.gds
cts-top: $(BUILD)/$(TOP)/4_cts.odb
route-top: $(BUILD)/$(TOP)/5_route.odb
final-top: $(BUILD)/$(TOP)/6_final.def
gds-top: $(BUILD)/$(TOP)/6_final.gds

.PHONY: cts-slice route-slice final-slice gds-slice final-views-slice cts-top route-top final-top gds-top final-views-top

# the SRAMs' Liberty views without their own power, for sign-off, which adds the specification's power
# for each macro instance on top of what a view gives
MACRO_SIGNOFF_LIBS := $(BUILD)/macros/fakeregfile_64x64.lib $(BUILD)/macros/fakeram_256x64.lib

$(BUILD)/macros/%.lib: $(LIB_DIR)/%.lib flow/macro_power_free.py
	$(PYTHON) flow/macro_power_free.py $< $@

$(foreach level,$(LEVELS),signoff-function-$(level) signoff-early-$(level) signoff-full-$(level)): $(MACRO_SIGNOFF_LIBS)
macro-libs: $(MACRO_SIGNOFF_LIBS)

.PHONY: macro-libs
