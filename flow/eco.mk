# stepping B: stepping A's RTL with eco/*.patch applied in name order, built in a folder of its own
B_BUILD ?= $(BUILD)/stepping_b
B_RTL := $(B_BUILD)/rtl
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
B_SOURCES := $(sort $(shell find rtl -type f))

# a hunk that needs fuzz is rejected, and an offset fails too: the patches are made against the frozen RTL,
# so either one means that they no longer fit it
PATCH := patch
PATCH_FLAGS := -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch
PATCH_VERSION := $(shell $(PATCH) --version 2>/dev/null | head -n 1)

b_design_pdcr_slice := $(B_BUILD)/designs/$(SLICE).json
b_design_pdcr_top := $(B_BUILD)/design.json

.PHONY: stepping-b-rtl lint-b unit-b synth-slice-b synth-top-b equiv-synth-b

# patched copy
$(B_BUILD)/rtl.sha: FORCE
	$(call stamp,$(B_SOURCES) $(ECO_PATCHES) $(design_pdcr_slice) $(design_pdcr_top) $(B_RUNS),$(PATCH) $(PATCH_FLAGS) $(PATCH_VERSION))

$(B_BUILD)/rtl.log: $(B_BUILD)/rtl.sha
	@rm -rf $(B_BUILD)/patched $@
	@mkdir -p $(B_BUILD)/patched
	@cp -r rtl $(B_BUILD)/patched/rtl
	@(cd $(B_BUILD)/patched && for patch in $(abspath $(ECO_PATCHES)); do \
		echo "== $$patch"; \
		$(PATCH) $(PATCH_FLAGS) -i $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@if grep -E -i 'fuzz|offset' $@.new; then echo "a patch under eco/ does not fit the frozen RTL exactly"; exit 1; fi
	@rm -rf $(B_RTL)
	@mv $(B_BUILD)/patched/rtl $(B_RTL)
	@rmdir $(B_BUILD)/patched
	@mv $@.new $@
	@cat $@

# design descriptions of both levels with every RTL path moved into the copy, and the bench's runs of stepping B
B_RUNS := tb/stepping_b_runs.txt
define b_design_json
python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = [line.strip() for line in open(sys.argv[4]) if line.strip()]; text = json.dumps(design, indent=2); open(sys.argv[2], "w").write(text.replace("\"rtl/", "\"" + sys.argv[3] + "/") + "\n")' $(1) $(2) $(B_RTL) $(B_RUNS)
endef

$(b_design_pdcr_top) $(b_design_pdcr_slice) &: $(B_BUILD)/rtl.log
	@mkdir -p $(dir $(b_design_pdcr_slice))
	@$(call b_design_json,$(design_pdcr_top),$(b_design_pdcr_top))
	@$(call b_design_json,$(design_pdcr_slice),$(b_design_pdcr_slice))

stepping-b-rtl: $(b_design_pdcr_top) $(b_design_pdcr_slice)

# RTL of a level from a design description, without the macro models
b_design_files = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "rtl/sram/" not in f))' $(1))

# lint with stepping A's waivers; every warning is compared with the same lint of stepping A, and the patched RTL
# passes when it adds none (line numbers are dropped, since the patches move them)
VERILATOR ?= verilator
LINT_FLAGS := --lint-only -Wall -Wno-fatal
LINT_MODELS := sram/fakeregfile_64x64.v sram/fakeram_256x64.v
LINT_CELLS := tests/models/ICGx1_ASAP7_75t_L.v
lint_waivers_pdcr_slice := tests/unit/pdcr_slice_lint.vlt
lint_waivers_pdcr_top := tests/unit/pdcr_slice_lint.vlt tests/unit/pdcr_top_lint.vlt

# $(call lint_run,LEVEL,FILES,RTL FOLDER,OUTPUT)
define lint_run
@$(VERILATOR) $(LINT_FLAGS) --top-module $(1) $(lint_waivers_$(1)) $(2) $(addprefix $(3)/,$(LINT_MODELS)) $(LINT_CELLS) \
	> $(4).log 2>&1 || { tail -n 20 $(4).log; echo "FAIL  lint of $(1): the lint did not run"; exit 1; }
@{ grep -E '^%(Warning|Error)' $(4).log || true; } | sed -E 's#^(%[^:]+: )([^ ]*/)?(rtl/[^:]+):[0-9]+:[0-9]+:#\1\3:#' \
	| LC_ALL=C sort > $(4).txt
endef

lint-b-%: $(b_design_pdcr_top) $(b_design_pdcr_slice) FORCE
	@mkdir -p $(B_BUILD)/lint
	$(call lint_run,$*,$(call design_files,$(design_$*)),rtl,$(B_BUILD)/lint/$*_a)
	$(call lint_run,$*,$(call b_design_files,$(b_design_$*)),$(B_RTL),$(B_BUILD)/lint/$*_b)
	@LC_ALL=C comm -13 $(B_BUILD)/lint/$*_a.txt $(B_BUILD)/lint/$*_b.txt > $(B_BUILD)/lint/$*_new.txt
	@if [ -s $(B_BUILD)/lint/$*_new.txt ]; then \
		cat $(B_BUILD)/lint/$*_new.txt; \
		echo "FAIL  lint of $* in stepping B: $$(wc -l < $(B_BUILD)/lint/$*_new.txt) warnings that stepping A does not have"; \
		exit 1; \
	fi
	@echo "PASS  lint of $* in stepping B: $$(wc -l < $(B_BUILD)/lint/$*_b.txt) warnings, none new (stepping A $$(wc -l < $(B_BUILD)/lint/$*_a.txt))"

lint-b: lint-b-$(SLICE) lint-b-$(TOP)

# stepping A's unit benches of the changed units, unchanged, in a copy of the project whose rtl/ is the patched
# copy, since they find the RTL from their own folder; they expect stepping A, so the register port's and the tap
# engine's fail on stepping B
B_UNIT := $(B_BUILD)/unit
B_UNIT_ROOT := $(B_UNIT)/root

unit-b: $(B_BUILD)/rtl.log FORCE
	@rm -rf $(B_UNIT_ROOT)
	@mkdir -p $(B_UNIT_ROOT)/tests
	@ln -s $(abspath $(B_RTL)) $(B_UNIT_ROOT)/rtl
	@cp -r tests/unit tests/models $(B_UNIT_ROOT)/tests/
	@cp -r model $(B_UNIT_ROOT)/model
	@passed=0; failed=0; : > $(B_UNIT)/summary.txt; \
	for bench in "regs:bash $(B_UNIT_ROOT)/tests/unit/run_regs_unit.sh $(abspath $(B_UNIT))/regs" \
		"tap_phase:bash $(B_UNIT_ROOT)/tests/unit/run_tap_phase_units.sh $(abspath $(B_UNIT))/tap_phase" \
		"slice:python3 $(B_UNIT_ROOT)/tests/unit/slice_test.py --build $(abspath $(B_UNIT))/slice"; do \
		name=$${bench%%:*}; \
		if $${bench#*:} > $(B_UNIT)/$$name.txt 2>&1; then result=PASS; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$result  unit bench $$name on stepping B, see $(B_UNIT)/$$name.txt" | tee -a $(B_UNIT)/summary.txt; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# synthesis with stepping A's script and settings; the top reads the partition as a black box by its RTL, since
# the routed views of stepping A's partition lack its new pin
b_synth_env = SYNTH_TOP=$* SYNTH_OUT=$(B_BUILD)/$* SYNTH_FILES="$(call b_design_files,$(b_design_$*))" \
	SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_BLACKBOXES="$(blackboxes_$*)" SYNTH_PARAMETERS="$(PARAMETERS_$*)" SYNTH_SDC=$(CONSTRAINTS)/$*.sdc \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) THREADS=$(THREADS) $(SYNTH_SETTINGS_$*)

$(B_BUILD)/%/1_synth.sha: $(b_design_pdcr_top) $(b_design_pdcr_slice) FORCE
	$(call stamp,$(b_design_$*) $(call b_design_files,$(b_design_$*)) tools/synth.tcl $(CONSTRAINTS)/$*.sdc,$(b_synth_env) $(SYNTH_VERSION))

$(B_BUILD)/%/1_synth.v: $(B_BUILD)/%/1_synth.sha
	@mkdir -p $(@D)/synth
	@echo "synthesis of $* from $(B_RTL)"
	@$(b_synth_env) $(SYNTH_RUN) > $(@D)/synth/log.txt 2>&1 || { tail -n 30 $(@D)/synth/log.txt; exit 1; }
	@$(SYNTH_ESTIMATE) >> $(@D)/synth/summary.txt || true
	@cat $(@D)/synth/summary.txt

synth-slice-b: $(B_BUILD)/$(SLICE)/1_synth.v
synth-top-b: $(B_BUILD)/$(TOP)/1_synth.v

# equivalence of the synthesized netlists with the patched RTL
b_equiv_env = EQUIV_TOP=$* EQUIV_FILES="$(call b_design_files,$(b_design_$*))" EQUIV_PARAMETERS="$(PARAMETERS_$*)" \
	EQUIV_LIBS="$(CELL_LIBS) $(LAYOUT_SEQ_LIBS) $(MACRO_LIBS)" EQUIV_STAGES=$(B_BUILD)/$*/synth/stages THREADS=$(THREADS)

$(B_BUILD)/%/equiv_synth.pass: $(B_BUILD)/%/1_synth.v
	$(b_equiv_env) EQUIV_NETLIST=$< EQUIV_OUT=$(B_BUILD)/$*/equiv_synth EQUIV_SCAN=0 $(EQUIV_RUN)
	@touch $@

# the top with its partitions as black boxes, and with the register port's clock

$(B_BUILD)/$(TOP)/equiv_synth.pass: $(B_BUILD)/%/equiv_synth.pass: $(B_BUILD)/%/1_synth.v
	$(b_equiv_env) EQUIV_BLACKBOXES="$(blackboxes_$*)" EQUIV_CLOCKS="clk reg_clk" EQUIV_NETLIST=$< \
		EQUIV_OUT=$(B_BUILD)/$*/equiv_synth $(EQUIV_BOXES_RUN)
	@touch $@

equiv-synth-b-%: $(B_BUILD)/%/equiv_synth.pass ;
equiv-synth-b: equiv-synth-b-$(SLICE) equiv-synth-b-$(TOP)

# stepping B's bench runs in the simulator on the patched copy, each of which must end with BENCH PASS; the
# same runs on stepping A's RTL must fail, but for core_reset, which holds in both steppings
B_BENCH_FILES = $(call b_design_files,$(b_design_pdcr_top)) $(B_RTL)/sram/fakeram_256x64.v $(B_RTL)/sram/fakeregfile_64x64.v \
	tests/models/ICGx1_ASAP7_75t_L.v tb/pdcr_tb.sv
A_BENCH_FILES = $(call design_files,$(design_pdcr_top)) rtl/sram/fakeram_256x64.v rtl/sram/fakeregfile_64x64.v \
	tests/models/ICGx1_ASAP7_75t_L.v tb/pdcr_tb.sv
B_BENCH_SAME := test=core_reset,stepping=B

# $(call bench_runs,FILES,LOG FOLDER,SUMMARY): one line per run, BENCH PASS or FAIL and the run's name
define bench_runs
@mkdir -p $(2)
@: > $(3)
@while read -r line; do \
	[ -n "$$line" ] || continue; \
	name=$$(echo "$$line" | sed 's/+//g; s/ /,/g'); \
	$(SIMULATOR) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --top pdcr_tb $(1) $$line \
		+period_ns=0.8888 > $(2)/$$name.log 2>&1; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$name.log | tail -n 1); \
	echo "$${verdict:-BENCH FAIL (no verdict)} $$name" | tee -a $(3); \
done < $(B_RUNS)
endef

bench-b: $(b_design_pdcr_top) FORCE
	$(call bench_runs,$(B_BENCH_FILES),$(B_BUILD)/bench/b,$(B_BUILD)/bench/b.txt)
	$(call bench_runs,$(A_BENCH_FILES),$(B_BUILD)/bench/a,$(B_BUILD)/bench/a.txt)
	@runs=$$(wc -l < $(B_BUILD)/bench/b.txt); \
	passed=$$(grep -c '^BENCH PASS' $(B_BUILD)/bench/b.txt || true); \
	caught=$$(grep '^BENCH FAIL' $(B_BUILD)/bench/a.txt | grep -v -c ' $(B_BENCH_SAME)$$' || true); \
	echo "stepping B: $$passed of $$runs runs pass; stepping A's RTL fails $$caught of $$((runs - 1)) runs that differ"; \
	[ $$runs -gt 0 ] && [ $$passed -eq $$runs ] && [ $$caught -eq $$((runs - 1)) ]

.PHONY: bench-b
