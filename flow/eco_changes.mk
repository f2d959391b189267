# each change of stepping B alone: stepping A's RTL with one patch under eco/, built, patched into
# stepping A's routed levels and proved by stepping B's own rules, in a build folder of its own
ECO1_BUILD := $(BUILD)/eco1
ECO2_BUILD := $(BUILD)/eco2
ECO1_PATCH := eco/eco1_cross_step.patch
ECO2_PATCH := eco/eco2_pre_derotation.patch

# $(call eco_change_make,FOLDER,PATCH,RUNS)
eco_change_make = $(MAKE) --no-print-directory B_BUILD=$(1) ECO_PATCHES=$(2) B_RUNS=$(3)

# ECO 1 leaves the slice alone, so its top is patched over stepping A's routed slice. Its views and GDS are
# copied into the change's folder and stand there in place of stepping B's, and make is told that they
# stand as they are: stepping B's rules would make them anew from a patched slice, and stepping A's
# folders are then no target of any rule that runs here
ECO1_PARTITION := $(ECO1_BUILD)/partition
eco1_partition_files := $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_TYPICAL) $(SLICE_LIB_FAST) $(BUILD)/$(SLICE)/6_final.gds
eco1_partition_copies := $(addprefix $(ECO1_PARTITION)/,$(notdir $(eco1_partition_files)))

ECO1_MAKE = $(call eco_change_make,$(ECO1_BUILD),$(ECO1_PATCH),tb/eco1_runs.txt) B_SLICE_VIEWS=$(ECO1_PARTITION) \
	b_gds_cells_pdcr_top=$(ECO1_PARTITION)/6_final.gds $(addprefix -o ,$(eco1_partition_copies))
ECO2_MAKE = $(call eco_change_make,$(ECO2_BUILD),$(ECO2_PATCH),tb/eco2_runs.txt)

.PHONY: eco1-rtl eco1-partition eco1-top eco1-equiv eco1-bench eco2-rtl eco2-slice eco2-top eco2-equiv eco2-bench eco-changes \
	bench-change

# patched copies and their synthesis
eco1-rtl:
	+$(ECO1_MAKE) stepping-b-rtl synth-top-b

eco2-rtl:
	+$(ECO2_MAKE) stepping-b-rtl synth-slice-b synth-top-b

# layout patches, GDS and the partition's views; a copy is renewed only when stepping A's file differs
eco1-partition: $(eco1_partition_files)
	@mkdir -p $(ECO1_PARTITION)
	@for file in $(eco1_partition_files); do \
		cmp -s $$file $(ECO1_PARTITION)/$$(basename $$file) || cp -v $$file $(ECO1_PARTITION)/; \
	done

eco1-top: eco1-partition
	+$(ECO1_MAKE) eco-top

eco2-slice:
	+$(ECO2_MAKE) eco-slice

eco2-top: eco2-slice
	+$(ECO2_MAKE) eco-top

# equivalence with the patched RTL of the synthesis and of the final netlist at each changed level, the
# top's final netlist by stepping B's two proofs
eco1-equiv:
	+$(ECO1_MAKE) equiv-synth-b-$(TOP) equiv-final-b-$(TOP)

eco2-equiv:
	+$(ECO2_MAKE) equiv-synth-b-$(SLICE) equiv-final-b-$(SLICE) equiv-synth-b-$(TOP) equiv-final-b-$(TOP)

# the change's own bench list on its patched copy
eco1-bench:
	+$(ECO1_MAKE) bench-change

eco2-bench:
	+$(ECO2_MAKE) bench-change

bench-change: $(b_design_pdcr_top) FORCE
	$(call bench_runs,$(B_BENCH_FILES),$(B_BUILD)/bench,$(B_BUILD)/bench.txt)
	@runs=$$(wc -l < $(B_BUILD)/bench.txt); \
	passed=$$(grep -c '^BENCH PASS' $(B_BUILD)/bench.txt || true); \
	echo "$(B_RUNS): $$passed of $$runs runs pass on $(B_RTL)"; \
	[ $$runs -gt 0 ] && [ $$passed -eq $$runs ]

eco-changes: eco1-top eco2-top eco1-bench eco2-bench eco1-equiv eco2-equiv check-frozen-grid-changes

# the sign-off checks that judge a patched level, run on a change's configuration; a whole run is not made
# here, so the run stays partial and only a failed check fails the target
CHANGE_CHECKS ?= lock,design,bench,frozen,placement,goals,equiv,rtl,slack,electrical,levels
CHANGE_SIGNOFF_DIR ?= $(BUILD)/signoff

signoff-change-%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(CHANGE_CHECKS) -v --out $(CHANGE_SIGNOFF_DIR)/$*
	@$(call signoff_verdict,$(CHANGE_SIGNOFF_DIR)/$*)

# a top's levels check reads the whole sign-off of the slice under it, and ECO 2's top and stepping C's name
# stepping B's slice with its views, so each is made first where it is missing; that slice run records nothing
$(BUILD)/signoff/%/report.json:
	+$(MAKE) --no-print-directory signoff-full-$* SIGNOFF_RECORD=

signoff-full-$(TOP)_eco1: $(BUILD)/signoff/$(SLICE)/report.json
signoff-full-$(TOP)_eco2 signoff-change-$(TOP)_eco2: $(b_slice_views) $(B_BUILD)/$(SLICE)/6_final.gds
signoff-full-$(TOP)_eco2: $(BUILD)/signoff/$(SLICE)_b/report.json
signoff-full-$(TOP)_c: $(BUILD)/signoff/$(SLICE)_b/report.json

# the whole run of each change alone, one after another, after make signoff in the same build folder
CHANGE_CONFIGS := $(TOP)_eco1 $(SLICE)_eco2 $(TOP)_eco2
signoff-changes: FORCE
	@failed=0; for step in eco1-top eco2-top $(CHANGE_CONFIGS:%=signoff-full-%); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || { echo "failed: $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff-changes: $$failed failed"; [ $$failed -eq 0 ]
