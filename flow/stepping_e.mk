# stepping E: stepping D's RTL with eco/stepping_e/*.patch applied after stepping D's patches. The patches
# change only the top, so the slice is laid out from stepping D's own design description, which gives
# stepping D's slice, and the top anew over it, both by stepping D's stage rules in a folder of their own
ifndef D_RTL
$(error flow/stepping_e.mk takes stepping D's patches: include it after flow/stepping_d.mk)
endif

E_BUILD ?= $(BUILD)/stepping_e
E_RTL := $(E_BUILD)/rtl
E_PATCHES := $(strip $(D_PATCHES) $(sort $(wildcard eco/stepping_e/*.patch)))
E_RUNS := tb/stepping_e_runs.txt
e_design_pdcr_slice := $(E_BUILD)/designs/$(SLICE).json
e_design_pdcr_top := $(E_BUILD)/design.json

# a make whose build folder is stepping E's reads only the hand-off rules below
ifeq ($(abspath $(BUILD)),$(abspath $(E_BUILD)))

$(eval $(call handoff_level,stepping_e,$(SLICE),$(BUILD)/$(SLICE),$(SLICE_VIEWS)))
$(eval $(call handoff_level,stepping_e,$(TOP),$(BUILD)/$(TOP),$(SLICE_VIEWS)))

else

.PHONY: stepping-e-rtl lint-e bench-e layout-e equiv-e checks-e handoff-stepping_e check-lef-pins-e

# the copy, its design descriptions and the bench's runs by stepping B's rules in stepping E's folder
E_RTL_MAKE = $(MAKE) --no-print-directory B_BUILD=$(E_BUILD) ECO_PATCHES="$(E_PATCHES)" B_RUNS=$(E_RUNS)

stepping-e-rtl:
	+$(E_RTL_MAKE) stepping-b-rtl

bench-e:
	+$(E_RTL_MAKE) bench-change

# lint of the top against the same lint of stepping D, which passes when it adds no warning
lint-e: stepping-d-rtl stepping-e-rtl FORCE
	@mkdir -p $(E_BUILD)/lint
	$(call lint_run,$(TOP),$(call b_design_files,$(d_design_pdcr_top)),$(D_RTL),$(E_BUILD)/lint/$(TOP)_d)
	$(call lint_run,$(TOP),$(call b_design_files,$(e_design_pdcr_top)),$(E_RTL),$(E_BUILD)/lint/$(TOP)_e)
	@LC_ALL=C comm -13 $(E_BUILD)/lint/$(TOP)_d.txt $(E_BUILD)/lint/$(TOP)_e.txt > $(E_BUILD)/lint/$(TOP)_new.txt
	@if [ -s $(E_BUILD)/lint/$(TOP)_new.txt ]; then \
		cat $(E_BUILD)/lint/$(TOP)_new.txt; \
		echo "FAIL  lint of $(TOP) in stepping E: $$(wc -l < $(E_BUILD)/lint/$(TOP)_new.txt) warnings that stepping D does not have"; \
		exit 1; \
	fi
	@echo "PASS  lint of $(TOP) in stepping E: $$(wc -l < $(E_BUILD)/lint/$(TOP)_e.txt) warnings, none new (stepping D $$(wc -l < $(E_BUILD)/lint/$(TOP)_d.txt))"

# layouts by stepping D's settings in a make whose build folder is stepping E's. The slice is built from
# stepping D's design description, so its stages do not change with stepping E's patches or runs. The top is
# finished from its routed database with the slice clock pins trimmed, since its routing left them 21 ps apart
E_LAYOUT_SETTINGS ?= finish_from_pdcr_top=5_2_trim
E_MAKE = $(MAKE) --no-print-directory BUILD=$(E_BUILD) E_BUILD=$(E_BUILD) D_BUILD=$(D_BUILD) HANDOFF=$(HANDOFF) \
	design_pdcr_slice=$(d_design_pdcr_slice) design_pdcr_top=$(e_design_pdcr_top) RESET_PLUSARGS=+stepping=C \
	CELLS_AT_MOST=119703 $(D_LAYOUT_SETTINGS) $(E_LAYOUT_SETTINGS)

E_SLICE_TARGETS := synth-slice floorplan-slice place-slice cts-slice route-slice final-slice gds-slice final-views-slice
E_TOP_TARGETS := synth-top floorplan-top place-top cts-top route-top final-top gds-top final-views-top

$(E_SLICE_TARGETS:%=%-e): stepping-d-rtl
	+$(E_MAKE) $(@:-e=)

$(E_TOP_TARGETS:%=%-e): gds-slice-e final-views-slice-e stepping-e-rtl
	+$(E_MAKE) $(@:-e=)

layout-e: gds-slice-e final-views-slice-e gds-top-e final-views-top-e

.PHONY: $(E_SLICE_TARGETS:%=%-e) $(E_TOP_TARGETS:%=%-e)

# equivalence of the synthesized and final netlists of both levels with the RTL that each was built from. The
# top's read past the tap engine's sixth sample slot is stepping D's, so stepping D's two proofs beside it run
# on stepping E's tap engine and on the reference of stepping E's first proof
equiv-e: final-top-e formal-e-slots
	+$(E_MAKE) TOP_OPEN_VALUES=any equiv-synth-$(SLICE) equiv-final-$(SLICE) equiv-synth-$(TOP) equiv-final-$(TOP)
	+$(MAKE) --no-print-directory formal-e-open-values

formal-e-slots formal-e-slots-negative formal-e-open-values: FORMAL_D := $(E_BUILD)/formal
formal-e-open-values: OPEN_VALUES_IN := $(E_BUILD)/$(TOP)/equiv_synth/in

formal-e-slots: stepping-e-rtl $(TAP_SLOTS_FILES)
	@$(call tap_slots_run,tap_slots,$(E_RTL)); \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(FORMAL_D)/tap_slots.log; then \
		echo "PASS  stepping E's tap engine slot indexes within six slots after reset"; \
	else echo "FAIL  stepping E's tap engine slot indexes: no proof (exit $$status), see $(FORMAL_D)/tap_slots.log"; exit 1; fi

formal-e-open-values:
	$(open_values_run) --out $(FORMAL_D)/open_values

.PHONY: formal-e-slots formal-e-open-values

# the top's final netlist against stepping E's RTL in one proof, by stepping D's rule on stepping E's files; the
# damaged copy's first NAND2x1 (R) is a NOR2x1 (R) and must give a difference. The targets take stepping D's
# names for stepping E's folders, so they have no prerequisites, which would inherit those names: run them after
# equiv-e
E_TOP_FINAL := $(E_BUILD)/$(TOP)/6_final.v
equiv-final-e-top-one equiv-final-e-top-one-negative: D_RTL := $(E_RTL)
equiv-final-e-top-one equiv-final-e-top-one-negative: D_BUILD := $(E_BUILD)
equiv-final-e-top-one equiv-final-e-top-one-negative: d_design_pdcr_top := $(e_design_pdcr_top)
equiv-final-e-top-one equiv-final-e-top-one-negative: PROOFS_D := $(E_BUILD)/proofs

equiv-final-e-top-one:
	@mkdir -p $(PROOFS_D)
	$(call final_env,final_top,$(E_TOP_FINAL)) $(EQUIV_STEPPINGS_RUN)
	@touch $(PROOFS_D)/final_top.pass

equiv-final-e-top-one-negative:
	@mkdir -p $(PROOFS_D)
	sed '0,/NAND2x1_ASAP7_75t_R /s//NOR2x1_ASAP7_75t_R /' $(E_TOP_FINAL) > $(PROOFS_D)/final_top_damaged.v
	! cmp -s $(E_TOP_FINAL) $(PROOFS_D)/final_top_damaged.v
	$(call final_env,final_top_damaged,$(PROOFS_D)/final_top_damaged.v) EQUIV_EXPECT=difference $(EQUIV_STEPPINGS_RUN)

.PHONY: equiv-final-e-top-one equiv-final-e-top-one-negative

# the project's own checks of flow/checks.mk on stepping E's layouts
checks-e: final-top-e
	+$(E_MAKE) checks

# hand-off views under $(HANDOFF)/stepping_e
handoff-views-stepping_e-$(SLICE): final-views-slice-e
	+$(E_MAKE) $@

handoff-views-stepping_e-$(TOP): final-views-top-e
	+$(E_MAKE) $@

handoff-stepping_e: gds-top-e final-views-top-e
	+$(E_MAKE) $@

.PHONY: handoff-views-stepping_e-$(SLICE) handoff-views-stepping_e-$(TOP)

# the port tests of the faults that stepping E mends, one run a line in each list as "MODULE +plusargs", the
# module's bench in tb/MODULE.sv: every run must pass on stepping E's RTL and fail on stepping D's
E_PORT_RUNS := tb/pdcr_dpc_runs.txt tb/pdcr_control_runs.txt tb/pdcr_reset_runs.txt
port_bench_files = $(call b_design_files,$(1)) $(2)/sram/fakeram_256x64.v $(2)/sram/fakeregfile_64x64.v \
	tests/models/ICGx1_ASAP7_75t_L.v

# $(call port_runs,DESIGN,RTL,LOG FOLDER,SUMMARY): the verdict is the log's last BENCH line, since a failed run
# also ends with a non-zero exit
define port_runs
@mkdir -p $(3)
@: > $(4)
@cat $(E_PORT_RUNS) | while read -r module plusargs; do \
	[ -n "$$module" ] || continue; \
	name=$$(echo "$$module $$plusargs" | sed 's/+//g; s/ /,/g'); \
	$(SIMULATOR) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --top $$module \
		$(call port_bench_files,$(1),$(2)) tb/$$module.sv $$plusargs > $(3)/$$name.log 2>&1 || true; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(3)/$$name.log | tail -n 1); \
	echo "$${verdict:-BENCH FAIL (no verdict)} $$name" | tee -a $(4); \
done
endef

tests-e: stepping-d-rtl stepping-e-rtl FORCE
	$(call port_runs,$(e_design_pdcr_top),$(E_RTL),$(E_BUILD)/port_tests/e,$(E_BUILD)/port_tests/e.txt)
	$(call port_runs,$(d_design_pdcr_top),$(D_RTL),$(E_BUILD)/port_tests/d,$(E_BUILD)/port_tests/d.txt)
	@runs=$$(cat $(E_PORT_RUNS) | grep -c . || true); \
	passed=$$(grep -c '^BENCH PASS' $(E_BUILD)/port_tests/e.txt || true); \
	caught=$$(grep -c '^BENCH FAIL' $(E_BUILD)/port_tests/d.txt || true); \
	echo "stepping E: $$passed of $$runs port tests pass; stepping D's RTL fails $$caught of $$runs"; \
	[ $$runs -gt 0 ] && [ $$passed -eq $$runs ] && [ $$caught -eq $$runs ]

.PHONY: tests-e

# the acknowledge bounds when rst_n is asserted again before the register port has left the previous reset
# (tb/pdcr_reset_twice_tb.sv): every run must pass on stepping E's RTL, and the first run must fail with
# bounds one edge tighter, which shows that the bench's bounds bite
E_TWICE_RUNS := tb/pdcr_reset_twice_runs.txt
E_TWICE_TIGHT := +rst_edges=15 +req_edges=14

tests-e-twice: E_PORT_RUNS := $(E_TWICE_RUNS)
tests-e-twice: stepping-e-rtl FORCE
	$(call port_runs,$(e_design_pdcr_top),$(E_RTL),$(E_BUILD)/port_tests/twice,$(E_BUILD)/port_tests/twice.txt)
	@set -- $$(grep -m 1 . $(E_TWICE_RUNS)); module=$$1; shift; \
	$(SIMULATOR) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --top $$module \
		$(call port_bench_files,$(e_design_pdcr_top),$(E_RTL)) tb/$$module.sv "$$@" $(E_TWICE_TIGHT) \
		> $(E_BUILD)/port_tests/twice/tight.log 2>&1 || true; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(E_BUILD)/port_tests/twice/tight.log | tail -n 1); \
	echo "$${verdict:-no verdict} $$module $$* $(E_TWICE_TIGHT) (a FAIL is expected)"; \
	runs=$$(grep -c . $(E_TWICE_RUNS) || true); \
	passed=$$(grep -c '^BENCH PASS' $(E_BUILD)/port_tests/twice.txt || true); \
	echo "stepping E: $$passed of $$runs runs pass; with the bounds one edge tighter: $${verdict:-no verdict}"; \
	[ $$runs -gt 0 ] && [ $$passed -eq $$runs ] && [ "$$verdict" = "BENCH FAIL" ]

.PHONY: tests-e-twice

# the same port tests on the released steppings' RTL, to record which of the faults each carries; outside CI
tests-e-released: stepping-b-rtl stepping-c-rtl stepping-d-rtl FORCE
	$(call port_runs,$(design_pdcr_top),rtl,$(E_BUILD)/port_tests/a,$(E_BUILD)/port_tests/a.txt)
	$(call port_runs,$(b_design_pdcr_top),$(B_RTL),$(E_BUILD)/port_tests/b,$(E_BUILD)/port_tests/b.txt)
	$(call port_runs,$(c_design_pdcr_top),$(C_RTL),$(E_BUILD)/port_tests/c,$(E_BUILD)/port_tests/c.txt)
	$(call port_runs,$(d_design_pdcr_top),$(D_RTL),$(E_BUILD)/port_tests/d,$(E_BUILD)/port_tests/d.txt)
	@for stepping in a b c d; do \
		echo "stepping $$stepping: $$(grep -c '^BENCH FAIL' $(E_BUILD)/port_tests/$$stepping.txt || true) of $$(grep -c . $(E_BUILD)/port_tests/$$stepping.txt) port tests fail"; \
	done

.PHONY: tests-e-released

# stepping E's top takes stepping C's place in the module, as stepping D's does
check-lef-pins-e: FORCE
	@mkdir -p $(E_BUILD)/checks/lef_pins
	$(LEF_PINS) $(LEF_PINS_REFERENCE) $(E_BUILD)/$(TOP)/final_views/$(TOP).lef | tee $(E_BUILD)/checks/lef_pins/$(TOP).txt

endif

# picture of stepping E's routed top over its slices
doc/images/pdcr_top_e_route.png: $(E_BUILD)/$(TOP)/6_final.def flow/route_picture.tcl
	@mkdir -p $(@D)
	DESIGN=$(TOP) LAYOUT=$< IMAGE=$@ SLICE_LEF=$(E_BUILD)/$(SLICE)/final_views/$(SLICE).lef $(PICTURE) flow/route_picture.tcl \
		> $(E_BUILD)/$(TOP)/picture_route.log
	magick $@ -colors 16 $@
