SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
CONSTRAINTS := flow/constraints
SIGNOFF_SDC_DIR := /opt/signoff

# libraries at the slow corner: flops and clock gates in LVT, logic in LVT, RVT and SLVT, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib.gz)))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram_256x64.lib
# flops of the other flavours, which the layout's repair may choose for a scan flop
LAYOUT_SEQ_LIBS := $(foreach flavour,RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

# cells that the platform bars, flops without a scan twin, scan flops (swapped in after the floorplan), latches and
# clock gates, which the RTL instantiates itself
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* DHL* DLL* ICG*

# levels: the partition is built alone, the top with the partition as a black box
SLICE := pdcr_slice
TOP := pdcr_top
design_pdcr_slice := designs/pdcr_slice.json
design_pdcr_top := design.json
blackboxes_pdcr_top := $(SLICE)

# parameters of a level's top module, such as TEST_PHASES=8 for a sizing count
PARAMETERS_pdcr_slice ?=
PARAMETERS_pdcr_top ?=

# views of the routed partition, which the top reads once they exist
SLICE_VIEWS := $(BUILD)/$(SLICE)/final_views
SLICE_LEF := $(SLICE_VIEWS)/$(SLICE).lef
SLICE_LIB_SLOW := $(SLICE_VIEWS)/$(SLICE)_slow.lib
SLICE_LIB_TYPICAL := $(SLICE_VIEWS)/$(SLICE)_typical.lib
SLICE_LIB_FAST := $(SLICE_VIEWS)/$(SLICE)_fast.lib
views_pdcr_top = $(wildcard $(SLICE_LIB_SLOW))

# checks that CI asks of sign-off at each level; coverage since the RTL freeze
CI_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 4

# the layout stages may add their own rules and settings
-include flow/layout.mk
-include flow/backend.mk
-include flow/checks.mk
include flow/eco.mk
include flow/checks_frozen.mk

.PHONY: help synth-slice synth-top floorplan-slice place-slice floorplan-top place-top equiv-slice check signoff FORCE
FORCE:

help:
	@echo "make synth-slice synth-top      synthesis of the partition and of the top"
	@echo "make place-slice place-top      floorplan, scan and placement"
	@echo "make equiv-slice                equivalence of the partition's synthesized and placed netlists with the RTL"
	@echo "make check                      what CI runs: sign-off of function, placement of the partition, equivalence, early sign-off, floorplan check"
	@echo "make eco-slice eco-top          stepping B: stepping A's routed levels patched to the changes after netlist freeze"
	@echo "make gds-top-d checks-d         stepping D: new layouts of both levels from its own RTL, and its own checks"
	@echo "make gds-top-e checks-e         stepping E: the design as it stands, stepping D's slice and a new top"
	@echo "make bench-e tests-e            stepping E's bench list and the port tests of the faults it mends"
	@echo "make tests-e-twice              the acknowledge bounds when rst_n is asserted again during the previous reset"
	@echo "make handoff                    hand-off views of every stepping under build/handoff"
	@echo "make signoff                    full rebuild of stepping E's levels, their sign-off and own checks"

# content stamps
# $(call stamp,FILES,SETTINGS) rewrites the target only when the hash of the files' contents or of the settings changes,
# so a stage that depends on the stamp is redone only then
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# RTL of a level from its design description, without the macro models
design_files = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/sram/")))' $(1))

# synthesis
synth_env = SYNTH_TOP=$* SYNTH_OUT=$(BUILD)/$* SYNTH_FILES="$(call design_files,$(design_$*))" \
	SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS) $(views_$*)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_BLACKBOXES="$(blackboxes_$*)" SYNTH_PARAMETERS="$(PARAMETERS_$*)" SYNTH_SDC=$(CONSTRAINTS)/$*.sdc \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) THREADS=$(THREADS) $(SYNTH_SETTINGS_$*)

$(BUILD)/%/1_synth.sha: FORCE
	$(call stamp,$(design_$*) $(call design_files,$(design_$*)) tools/synth.tcl $(CONSTRAINTS)/$*.sdc $(views_$*),$(synth_env) $(SYNTH_VERSION))

# views that exist are brought up to date with the partition before the top reads them
$(BUILD)/$(TOP)/1_synth.sha: $(views_pdcr_top)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sha
	@mkdir -p $(@D)/synth
	@echo "synthesis of $*"
	@$(synth_env) $(SYNTH_RUN) > $(@D)/synth/log.txt 2>&1 || { tail -n 30 $(@D)/synth/log.txt; exit 1; }
	@$(SYNTH_ESTIMATE) >> $(@D)/synth/summary.txt || true
	@cat $(@D)/synth/summary.txt

synth-slice: $(BUILD)/$(SLICE)/1_synth.v
synth-top: $(BUILD)/$(TOP)/1_synth.v

# layout stages, one script each under flow/, run by the router with the level's names in the environment;
# a stage's stamp holds its script, the flow scripts that it sources and the tool set's hooks
stage_inputs = $(shell python3 flow/stage_inputs.py $(1) $(2)) $(LAYOUT_HOOKS)
layout_inputs_pdcr_top = $(wildcard $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_TYPICAL) $(SLICE_LIB_FAST))
stage_env = DESIGN=$* RESULTS_DIR=$(BUILD)/$* NETLIST=$(BUILD)/$*/1_synth.v SDC_FILE=$(CONSTRAINTS)/$*.sdc \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_TYPICAL=$(SLICE_LIB_TYPICAL) \
	SLICE_LIB_FAST=$(SLICE_LIB_FAST) LAYOUT_HOOKS=$(LAYOUT_HOOKS) THREADS=$(THREADS) $(stepping_env)
layout_stamp = $(call stamp,$< $(call stage_inputs,$(1),$*) $(CONSTRAINTS)/$*.sdc $(layout_inputs_$*) $(stepping_inputs),$(stage_env) $(ROUTER_VERSION))

# a later stepping's settings folder, whose settings_LEVEL.tcl the level's settings read last; stepping A has none
STEPPING_SETTINGS ?=
ifneq ($(STEPPING_SETTINGS),)
export STEPPING_SETTINGS
endif
stepping_env = $(if $(STEPPING_SETTINGS),STEPPING_SETTINGS=$(STEPPING_SETTINGS))
stepping_inputs = $(if $(STEPPING_SETTINGS),$(STEPPING_SETTINGS)/settings_$*.tcl)

# each stage's script by level (cts_script_pdcr_top and so on), and the database that finishing reads: the
# slice's routed one, the top's clock-balanced one. A later stepping's make can name others on its command
# line; the defaults keep stepping A's stamps as they are
LAYOUT_STAGES := floorplan place cts route finish
$(foreach stage,$(LAYOUT_STAGES),$(foreach level,$(SLICE) $(TOP),$(eval $(stage)_script_$(level) ?= flow/$(stage).tcl)))
finish_from_$(SLICE) ?= 5_route
finish_from_$(TOP) ?= 5_2_balance

$(BUILD)/%/2_floorplan.sha: $(BUILD)/%/1_synth.v FORCE
	$(call layout_stamp,$(floorplan_script_$*))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sha
	$(stage_env) $(ROUTER) -log $(@D)/2_floorplan.log $(floorplan_script_$*)

$(BUILD)/%/3_place.sha: $(BUILD)/%/2_floorplan.odb FORCE
	$(call layout_stamp,$(place_script_$*))

$(BUILD)/%/3_place.odb $(BUILD)/%/3_place.def: $(BUILD)/%/3_place.sha
	$(stage_env) $(ROUTER) -log $(@D)/3_place.log $(place_script_$*)

$(BUILD)/%/4_cts.sha: $(BUILD)/%/3_place.odb FORCE
	$(call layout_stamp,$(cts_script_$*))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.sha
	$(stage_env) $(ROUTER) -log $(@D)/4_cts.log $(cts_script_$*)

$(BUILD)/%/5_route.sha: $(BUILD)/%/4_cts.odb FORCE
	$(call layout_stamp,$(route_script_$*))

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route.sha
	$(stage_env) $(ROUTER) -log $(@D)/5_route.log $(route_script_$*)

$(BUILD)/$(SLICE)/6_final.sha: $(BUILD)/%/6_final.sha: $(BUILD)/%/$(finish_from_$(SLICE)).odb FORCE
	$(call layout_stamp,$(finish_script_$*))

$(BUILD)/$(TOP)/6_final.sha: $(BUILD)/%/6_final.sha: $(BUILD)/%/$(finish_from_$(TOP)).odb FORCE
	$(call layout_stamp,$(finish_script_$*))

$(BUILD)/%/3_place.v: $(BUILD)/%/3_place.odb
	NETLIST_DB=$< NETLIST_OUT=$@ $(NETLIST_RUN) > $(@D)/3_place_netlist.log

floorplan-slice: $(BUILD)/$(SLICE)/2_floorplan.odb
place-slice: $(BUILD)/$(SLICE)/3_place.def
floorplan-top: $(BUILD)/$(TOP)/2_floorplan.odb
place-top: $(BUILD)/$(TOP)/3_place.def

# equivalence with the RTL, of the synthesized netlist and of the placed and final ones with their scan chains
equiv_env = EQUIV_TOP=$* EQUIV_FILES="$(call design_files,$(design_$*))" EQUIV_PARAMETERS="$(PARAMETERS_$*)" \
	EQUIV_LIBS="$(CELL_LIBS) $(LAYOUT_SEQ_LIBS) $(MACRO_LIBS)" EQUIV_STAGES=$(BUILD)/$*/synth/stages THREADS=$(THREADS)

$(BUILD)/%/equiv_synth.pass: $(BUILD)/%/1_synth.v
	$(equiv_env) EQUIV_NETLIST=$< EQUIV_OUT=$(BUILD)/$*/equiv_synth EQUIV_SCAN=0 $(EQUIV_RUN)
	@touch $@

$(BUILD)/%/equiv_place.pass: $(BUILD)/%/3_place.v
	$(equiv_env) EQUIV_NETLIST=$< EQUIV_OUT=$(BUILD)/$*/equiv_place EQUIV_SCAN=1 $(EQUIV_RUN)
	@touch $@

$(BUILD)/%/equiv_final.pass: $(BUILD)/%/6_final.def
	$(equiv_env) EQUIV_NETLIST=$(BUILD)/$*/6_final.v EQUIV_OUT=$(BUILD)/$*/equiv_final EQUIV_SCAN=1 $(EQUIV_RUN)
	@touch $@

# the top with its partitions as black boxes and the register port's clock; its final netlist is proved against
# the synthesized one register by register, which the first proof takes to the RTL. TOP_OPEN_VALUES=any lets
# the open values of the RTL that the reference's findings name take any value, for RTL with a proof that no
# state after the reset reaches them
TOP_OPEN_VALUES ?= every
$(BUILD)/$(TOP)/equiv_synth.pass: $(BUILD)/%/equiv_synth.pass: $(BUILD)/%/1_synth.v
	$(equiv_env) EQUIV_BLACKBOXES="$(blackboxes_$*)" EQUIV_CLOCKS="clk reg_clk" EQUIV_NETLIST=$< EQUIV_OPEN_VALUES=$(TOP_OPEN_VALUES) \
		EQUIV_OUT=$(BUILD)/$*/equiv_synth $(EQUIV_BOXES_RUN)
	@touch $@

$(BUILD)/$(TOP)/equiv_final.pass: $(BUILD)/%/equiv_final.pass: $(BUILD)/%/6_final.def $(BUILD)/%/equiv_synth.pass
	$(equiv_env) EQUIV_GOLDEN=$(BUILD)/$*/1_synth.v EQUIV_BLACKBOXES="$(blackboxes_$*)" EQUIV_CLOCKS="clk reg_clk" \
		EQUIV_NETLIST=$(BUILD)/$*/6_final.v EQUIV_OUT=$(BUILD)/$*/equiv_final EQUIV_SCAN=1 $(EQUIV_BOXES_RUN)
	@touch $@

equiv-synth-%: $(BUILD)/%/equiv_synth.pass ;
equiv-place-%: $(BUILD)/%/equiv_place.pass ;
equiv-final-%: $(BUILD)/%/equiv_final.pass ;
equiv-slice: equiv-synth-$(SLICE) equiv-place-$(SLICE)

# sign-off runs: every run has its own folder, and a check that failed or could not run fails the target
define signoff_verdict
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); bad = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a", "open")]; print(report["name"], report["verdict"], " ".join(name + ":" + check["status"] for name, check in report["checks"].items())); sys.exit(1 if bad or report["verdict"] in ("FAIL", "ERROR") else 0)' $(1)/report.json
endef

signoff-function-%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(or $(CI_CHECKS_$*),$(CI_CHECKS)) --out $(BUILD)/signoff/$*.function
	@$(call signoff_verdict,$(BUILD)/signoff/$*.function)

# the design check of every other configuration: ports, RTL rules and the bench's runs of each stepping and of
# each change alone, on the patched copies that their design descriptions name
DESIGN_CONFIGS := $(SLICE)_b $(TOP)_b $(TOP)_eco1 $(SLICE)_eco2 $(TOP)_eco2 $(TOP)_c $(SLICE)_d $(TOP)_d $(SLICE)_e $(TOP)_e

# every configuration's sign-off reads the SRAMs' sign-off views
$(foreach config,$(DESIGN_CONFIGS),signoff-full-$(config) signoff-change-$(config)): $(MACRO_SIGNOFF_LIBS)

signoff-design-%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only design --out $(BUILD)/signoff/$*.design
	@$(call signoff_verdict,$(BUILD)/signoff/$*.design)

design-configs: FORCE
	+$(MAKE) --no-print-directory stepping-b-rtl
	+$(ECO1_MAKE) stepping-b-rtl
	+$(ECO2_MAKE) stepping-b-rtl
	+$(MAKE) --no-print-directory stepping-c-rtl
	+$(MAKE) --no-print-directory stepping-d-rtl
	+$(MAKE) --no-print-directory stepping-e-rtl
	@failed=0; for config in $(DESIGN_CONFIGS); do \
		$(MAKE) --no-print-directory signoff-design-$$config || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

signoff-early-$(SLICE): $(BUILD)/$(SLICE)/3_place.def FORCE
	signoff run signoff/$(SLICE).toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/$(SLICE).early
	@$(call signoff_verdict,$(BUILD)/signoff/$(SLICE).early)

# the top is not placed in CI, so its synthesized netlist stands in
signoff-early-$(TOP): $(BUILD)/$(TOP)/1_synth.v FORCE
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/$(TOP).early
	@$(call signoff_verdict,$(BUILD)/signoff/$(TOP).early)

# floorplan and scan targets of the placed partition
FLOORPLAN_CHECK_RUN ?= $(ROUTER) flow/check_floorplan.tcl
check-floorplan-$(SLICE): $(BUILD)/$(SLICE)/3_place.odb FORCE
	DESIGN=$(SLICE) RESULTS_DIR=$(BUILD)/$(SLICE) SDC_FILE=$(CONSTRAINTS)/$(SLICE).sdc $(FLOORPLAN_CHECK_RUN)

# what CI runs
CHECK_STEPS := validate design-configs model-check unit bench-b bench-c bench-d lint-d bench-e lint-e tests-e tests-e-twice eco1-bench eco2-bench \
	signoff-function-$(SLICE) signoff-function-$(TOP)_e \
	signoff-function-$(TOP) equiv-synth-$(SLICE) place-slice equiv-place-$(SLICE) signoff-early-$(SLICE) signoff-early-$(TOP) \
	check-floorplan-$(SLICE) check-reset-rtl check-scan-$(SLICE) check-negative check-lef-pins-negative formal-d-slots \
	formal-d-slots-negative formal-e-slots formal-d-vs-c-tap formal-d-vs-c-tap-negative formal-d-vs-c-tap-full-negative

# unit benches of the register port, tap engine, phase combiner, seed engine and slice, each against the model
unit: FORCE
	bash tests/unit/run_regs_unit.sh $(BUILD)/unit/regs
	bash tests/unit/run_tap_phase_units.sh $(BUILD)/unit/tap_phase
	bash tests/unit/run_stokes_seed_units.sh $(BUILD)/unit/stokes
	python3 tests/unit/stokes_seed_model_check.py
	python3 tests/unit/slice_test.py --build $(BUILD)/unit/slice

# the reference model's own checks, and the committed cases against a fresh generation
model-check: FORCE
	python3 model/test_model.py
	python3 model/gen_cases.py --check

validate: FORCE
	signoff validate signoff/$(SLICE).toml
	signoff validate signoff/$(TOP).toml
	signoff validate signoff/$(SLICE)_b.toml
	signoff validate signoff/$(TOP)_b.toml
	signoff validate signoff/$(TOP)_eco1.toml
	signoff validate signoff/$(SLICE)_eco2.toml
	signoff validate signoff/$(TOP)_eco2.toml
	signoff validate signoff/$(TOP)_c.toml
	signoff validate signoff/$(SLICE)_d.toml
	signoff validate signoff/$(TOP)_d.toml
	signoff validate signoff/$(SLICE)_e.toml
	signoff validate signoff/$(TOP)_e.toml

check:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; : > $(BUILD)/check.txt; \
	for step in $(CHECK_STEPS); do \
		start=$$SECONDS; \
		if $(MAKE) --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$result $$step ($$((SECONDS - start)) s)" | tee -a $(BUILD)/check.txt; \
	done; \
	cat $(BUILD)/check.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# full rebuild and sign-off of the design as it stands, stepping E, from a clean checkout: the partition to GDS, its
# views from the final layout and its sign-off, the top to GDS over it and its sign-off, the project's own
# checks, the top pin check and the hand-off folder. The released steppings are rebuilt by their release's
# commit, whose make signoff also runs their patch and metal change scripts
SIGNOFF_STEPS := stepping-e-rtl gds-slice-e final-views-slice-e handoff-views-stepping_e-$(SLICE) signoff-full-$(SLICE)_e \
	gds-top-e final-views-top-e handoff-views-stepping_e-$(TOP) signoff-full-$(TOP)_e checks-e check-lef-pins-e \
	handoff-stepping_e

# SIGNOFF_RECORD=--record renews runs/signoff.csv from the run, after a change that moves its figures;
# SIGNOFF_RELEASE=--release judges each configuration by the release bars, with its figures against that record
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
signoff-full-%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

signoff:
	@echo "full rebuild and sign-off: $(SIGNOFF_STEPS)"
	@for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || { echo "signoff stopped at $$step"; exit 1; }; \
	done
include flow/eco_layout.mk
include flow/handoff.mk
include flow/eco_changes.mk
include flow/stepping_c.mk
include flow/metal_eco.mk
include flow/stepping_d.mk
include flow/proofs_d.mk
include flow/stepping_e.mk
