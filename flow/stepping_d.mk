# stepping D: stepping C's RTL with eco/stepping_d/*.patch applied after stepping C's patches, laid out anew at
# both levels by stepping A's stage rules in a folder of its own
ifndef C_RTL
$(error flow/stepping_d.mk takes stepping C's patches: include it after flow/stepping_c.mk)
endif

D_BUILD ?= $(BUILD)/stepping_d
D_RTL := $(D_BUILD)/rtl
D_PATCHES := $(strip $(C_PATCHES) $(sort $(wildcard eco/stepping_d/*.patch)))
D_RUNS := tb/stepping_d_runs.txt
d_design_pdcr_slice := $(D_BUILD)/designs/$(SLICE).json
d_design_pdcr_top := $(D_BUILD)/design.json
c_design_pdcr_slice := $(C_BUILD)/designs/$(SLICE).json

# a make whose build folder is stepping D's reads only the hand-off rules below
ifeq ($(abspath $(BUILD)),$(abspath $(D_BUILD)))

$(eval $(call handoff_level,stepping_d,$(SLICE),$(BUILD)/$(SLICE),$(SLICE_VIEWS)))
$(eval $(call handoff_level,stepping_d,$(TOP),$(BUILD)/$(TOP),$(SLICE_VIEWS)))

else

.PHONY: stepping-d-rtl lint-d bench-d layout-d equiv-d checks-d handoff-stepping_d check-lef-pins-d check-lef-pins-negative

# the copy, its design descriptions and the bench's runs by stepping B's rules in stepping D's folder
D_RTL_MAKE = $(MAKE) --no-print-directory B_BUILD=$(D_BUILD) ECO_PATCHES="$(D_PATCHES)" B_RUNS=$(D_RUNS)

stepping-d-rtl:
	+$(D_RTL_MAKE) stepping-b-rtl

bench-d:
	+$(D_RTL_MAKE) bench-change

# lint of each level against the same lint of stepping C, which passes when it adds no warning
lint-d-%: stepping-c-rtl stepping-d-rtl FORCE
	@mkdir -p $(D_BUILD)/lint
	$(call lint_run,$*,$(call b_design_files,$(c_design_$*)),$(C_RTL),$(D_BUILD)/lint/$*_c)
	$(call lint_run,$*,$(call b_design_files,$(d_design_$*)),$(D_RTL),$(D_BUILD)/lint/$*_d)
	@LC_ALL=C comm -13 $(D_BUILD)/lint/$*_c.txt $(D_BUILD)/lint/$*_d.txt > $(D_BUILD)/lint/$*_new.txt
	@if [ -s $(D_BUILD)/lint/$*_new.txt ]; then \
		cat $(D_BUILD)/lint/$*_new.txt; \
		echo "FAIL  lint of $* in stepping D: $$(wc -l < $(D_BUILD)/lint/$*_new.txt) warnings that stepping C does not have"; \
		exit 1; \
	fi
	@echo "PASS  lint of $* in stepping D: $$(wc -l < $(D_BUILD)/lint/$*_d.txt) warnings, none new (stepping C $$(wc -l < $(D_BUILD)/lint/$*_c.txt))"

lint-d: lint-d-$(SLICE) lint-d-$(TOP)

# layouts by stepping A's stage rules in a make whose build folder is stepping D's and whose design
# descriptions are stepping D's, so that the top reads stepping D's slice. D_LAYOUT_SETTINGS holds what
# differs from stepping A's layout: the settings under flow/stepping_d, read after each level's own, and the
# top finished from its routed database, since its clock tree needs no balancing. The reset check expects
# stepping C's reset values
D_LAYOUT_SETTINGS ?= STEPPING_SETTINGS=flow/stepping_d finish_from_pdcr_top=5_route
D_MAKE = $(MAKE) --no-print-directory BUILD=$(D_BUILD) D_BUILD=$(D_BUILD) HANDOFF=$(HANDOFF) \
	design_pdcr_slice=$(d_design_pdcr_slice) design_pdcr_top=$(d_design_pdcr_top) RESET_PLUSARGS=+stepping=C CELLS_AT_MOST=119703 \
	$(D_LAYOUT_SETTINGS)

D_SLICE_TARGETS := synth-slice floorplan-slice place-slice cts-slice route-slice final-slice gds-slice final-views-slice
D_TOP_TARGETS := synth-top floorplan-top place-top cts-top route-top final-top gds-top final-views-top

# the top is synthesized with the slice's views once they exist, so the slice is finished first
$(D_SLICE_TARGETS:%=%-d): stepping-d-rtl
	+$(D_MAKE) $(@:-d=)

$(D_TOP_TARGETS:%=%-d): gds-slice-d final-views-slice-d
	+$(D_MAKE) $(@:-d=)

layout-d: gds-slice-d final-views-slice-d gds-top-d final-views-top-d

.PHONY: $(D_SLICE_TARGETS:%=%-d) $(D_TOP_TARGETS:%=%-d)

# equivalence with stepping D's RTL of the synthesized and final netlists of both levels. The tap engine's read
# past its sixth sample slot is open in the RTL, so the top's first proof lets it take any value, beside the proofs
# that no state after the reset reads there and that no other open value reaches a register (formal-d-slots and
# formal-d-open-values in flow/proofs_d.mk)
equiv-d: final-top-d formal-d-slots
	+$(D_MAKE) TOP_OPEN_VALUES=any equiv-synth-$(SLICE) equiv-final-$(SLICE) equiv-synth-$(TOP) equiv-final-$(TOP)
	+$(MAKE) --no-print-directory formal-d-open-values

# the project's own checks of flow/checks.mk on stepping D's layouts
checks-d: final-top-d
	+$(D_MAKE) checks

# hand-off views under $(HANDOFF)/stepping_d
handoff-views-stepping_d-$(SLICE): final-views-slice-d
	+$(D_MAKE) $@

handoff-views-stepping_d-$(TOP): final-views-top-d
	+$(D_MAKE) $@

handoff-stepping_d: gds-top-d final-views-top-d
	+$(D_MAKE) $@

handoff: handoff-stepping_d
.PHONY: handoff-views-stepping_d-$(SLICE) handoff-views-stepping_d-$(TOP)

# stepping D's top takes stepping C's place in the module, so its abstract keeps stepping C's size and every
# pin's name, direction, use, layers, shapes and places
LEF_PINS := python3 flow/checks/lef_pins.py
LEF_PINS_REFERENCE := views/release-1.1/stepping_c/$(TOP)/$(TOP).lef
LEF_PINS_OUT := $(D_BUILD)/checks/lef_pins

check-lef-pins-d: FORCE
	@mkdir -p $(LEF_PINS_OUT)
	$(LEF_PINS) $(LEF_PINS_REFERENCE) $(D_BUILD)/$(TOP)/final_views/$(TOP).lef | tee $(LEF_PINS_OUT)/$(TOP).txt

# bad copies of stepping C's abstract: reg_ack moved by one M5 track, and reg_req renamed; then an empty
# file and a missing one. The reference against itself must pass
LEF_PINS_BAD := $(LEF_PINS_OUT)/negative
lef_m5_pitch = $(shell awk '$$1 == "LAYER" && $$2 == "M5" && NF == 2 { layer = 1 } layer && $$1 == "PITCH" { print $$2; exit }' \
	$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef)

check-lef-pins-negative: FORCE
	@mkdir -p $(LEF_PINS_BAD)
	$(LEF_PINS) $(LEF_PINS_REFERENCE) $(LEF_PINS_REFERENCE) > $(LEF_PINS_BAD)/same.txt
	grep -q '^PASS  pins of $(TOP): 451,' $(LEF_PINS_BAD)/same.txt
	awk -v pitch=$(lef_m5_pitch) '$$1 == "PIN" { pin = $$2 } \
		pin == "reg_ack" && $$1 == "LAYER" && $$2 == "M5" { layer = 1 } \
		layer && !moved && $$1 == "RECT" { $$2 += pitch; $$4 += pitch; moved = 1 } \
		{ print } END { exit !(moved && pitch > 0) }' $(LEF_PINS_REFERENCE) > $(LEF_PINS_BAD)/moved.lef
	! $(LEF_PINS) $(LEF_PINS_REFERENCE) $(LEF_PINS_BAD)/moved.lef > $(LEF_PINS_BAD)/moved.txt
	grep -q '^FAIL  pins of $(TOP): 0 gone, 0 new, 1 changed of 451; changed reg_ack (shapes M5 22.128 0 22.152 0.084 now M5 22.176 0 22.2 0.084)$$' \
		$(LEF_PINS_BAD)/moved.txt
	grep -q '^PASS  size of $(TOP)' $(LEF_PINS_BAD)/moved.txt
	sed 's/^\(  PIN\|  END\) reg_req$$/\1 reg_request/' $(LEF_PINS_REFERENCE) > $(LEF_PINS_BAD)/renamed.lef
	! $(LEF_PINS) $(LEF_PINS_REFERENCE) $(LEF_PINS_BAD)/renamed.lef > $(LEF_PINS_BAD)/renamed.txt
	grep -q '^FAIL  pins of $(TOP): 1 gone, 1 new, 0 changed of 451; gone reg_req; new reg_request$$' $(LEF_PINS_BAD)/renamed.txt
	: > $(LEF_PINS_BAD)/empty.lef
	! $(LEF_PINS) $(LEF_PINS_REFERENCE) $(LEF_PINS_BAD)/empty.lef > $(LEF_PINS_BAD)/empty.txt
	grep -q '^FAIL  LEF pin check cannot run: .*empty.lef: no MACRO $(TOP)$$' $(LEF_PINS_BAD)/empty.txt
	! $(LEF_PINS) $(LEF_PINS_REFERENCE) $(LEF_PINS_BAD)/missing.lef > $(LEF_PINS_BAD)/missing.txt
	grep -q '^FAIL  LEF pin check cannot run: .*missing.lef: No such file' $(LEF_PINS_BAD)/missing.txt
	rm -f $(LEF_PINS_BAD)/*.lef
	@echo "PASS  the LEF pin check fails on a moved or renamed pin and on an empty or missing abstract"

endif

# picture of stepping D's routed top over its slices
doc/images/pdcr_top_d_route.png: $(D_BUILD)/$(TOP)/6_final.def flow/route_picture.tcl
	@mkdir -p $(@D)
	DESIGN=$(TOP) LAYOUT=$< IMAGE=$@ SLICE_LEF=$(D_BUILD)/$(SLICE)/final_views/$(SLICE).lef $(PICTURE) flow/route_picture.tcl \
		> $(D_BUILD)/$(TOP)/picture_route.log
	magick $@ -colors 16 $@
