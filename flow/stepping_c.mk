# stepping C: stepping B's patched RTL with eco/stepping_c/*.patch applied after stepping B's, in a folder of its own
ifndef B_RTL
$(error flow/stepping_c.mk takes stepping B's copy: include it after flow/eco.mk)
endif

# the copy, its design description and its synthesis come from stepping B's own rules run in stepping C's folder
# with both steppings' patches
C_BUILD ?= $(BUILD)/stepping_c
C_RTL := $(C_BUILD)/rtl
C_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/stepping_c/*.patch))
C_RUNS := tb/stepping_c_runs.txt
C_MAKE = $(MAKE) --no-print-directory B_BUILD=$(C_BUILD) ECO_PATCHES="$(C_PATCHES)" B_RUNS=$(C_RUNS)
c_design_pdcr_top := $(C_BUILD)/design.json

.PHONY: stepping-c-rtl synth-top-c lint-c bench-c

stepping-c-rtl:
	+$(C_MAKE) stepping-b-rtl

synth-top-c:
	+$(C_MAKE) stepping-b-rtl synth-top-b


# lint of the top against the same lint of stepping B, which passes when it adds no warning
lint-c: stepping-c-rtl $(b_design_pdcr_top) FORCE
	@mkdir -p $(C_BUILD)/lint
	$(call lint_run,$(TOP),$(call b_design_files,$(b_design_pdcr_top)),$(B_RTL),$(C_BUILD)/lint/$(TOP)_b)
	$(call lint_run,$(TOP),$(call b_design_files,$(c_design_pdcr_top)),$(C_RTL),$(C_BUILD)/lint/$(TOP)_c)
	@LC_ALL=C comm -13 $(C_BUILD)/lint/$(TOP)_b.txt $(C_BUILD)/lint/$(TOP)_c.txt > $(C_BUILD)/lint/$(TOP)_new.txt
	@if [ -s $(C_BUILD)/lint/$(TOP)_new.txt ]; then \
		cat $(C_BUILD)/lint/$(TOP)_new.txt; \
		echo "FAIL  lint of $(TOP) in stepping C: $$(wc -l < $(C_BUILD)/lint/$(TOP)_new.txt) warnings that stepping B does not have"; \
		exit 1; \
	fi
	@echo "PASS  lint of $(TOP) in stepping C: $$(wc -l < $(C_BUILD)/lint/$(TOP)_c.txt) warnings, none new (stepping B $$(wc -l < $(C_BUILD)/lint/$(TOP)_b.txt))"

# every run of the list must pass on stepping C's copy. On stepping B's copy the runs that are new in stepping C
# must fail and every other run must pass. A run is new when it names a stepping C case (c_) or carries
# +stepping=C, since only these depend on the reset values
C_BENCH_FILES = $(call b_design_files,$(c_design_pdcr_top)) $(C_RTL)/sram/fakeram_256x64.v $(C_RTL)/sram/fakeregfile_64x64.v \
	tests/models/ICGx1_ASAP7_75t_L.v tb/pdcr_tb.sv
C_NEW_RUN ?= (^|,)((test|case)=c_|stepping=C(,|$$))

# $(call c_bench_runs,FILES,LOG FOLDER,SUMMARY): one line per run, BENCH PASS or FAIL and the run's name
define c_bench_runs
@mkdir -p $(2)
@: > $(3)
@while read -r line; do \
	[ -n "$$line" ] || continue; \
	name=$$(echo "$$line" | sed 's/+//g; s/ /,/g'); \
	$(SIMULATOR) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --top pdcr_tb $(1) $$line \
		+period_ns=0.8888 > $(2)/$$name.log 2>&1; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$name.log | tail -n 1); \
	echo "$${verdict:-BENCH FAIL (no verdict)} $$name" | tee -a $(3); \
done < $(C_RUNS)
endef

bench-c: stepping-c-rtl $(b_design_pdcr_top) FORCE
	$(call c_bench_runs,$(C_BENCH_FILES),$(C_BUILD)/bench/c,$(C_BUILD)/bench/c.txt)
	$(call c_bench_runs,$(B_BENCH_FILES),$(C_BUILD)/bench/b,$(C_BUILD)/bench/b.txt)
	@runs=$$(wc -l < $(C_BUILD)/bench/c.txt); \
	passed=$$(grep -c '^BENCH PASS' $(C_BUILD)/bench/c.txt || true); \
	new=$$(awk '{ print $$NF }' $(C_BUILD)/bench/b.txt | grep -E -c '$(C_NEW_RUN)' || true); \
	caught=$$(grep '^BENCH FAIL' $(C_BUILD)/bench/b.txt | awk '{ print $$NF }' | grep -E -c '$(C_NEW_RUN)' || true); \
	kept=$$(grep '^BENCH PASS' $(C_BUILD)/bench/b.txt | awk '{ print $$NF }' | grep -E -v -c '$(C_NEW_RUN)' || true); \
	echo "stepping C: $$passed of $$runs runs pass; stepping B's RTL fails $$caught of $$new runs new in stepping C and passes $$kept of $$((runs - new)) others"; \
	[ $$runs -gt 0 ] && [ $$passed -eq $$runs ] && [ $$new -gt 0 ] && [ $$caught -eq $$new ] && [ $$kept -eq $$((runs - new)) ]
