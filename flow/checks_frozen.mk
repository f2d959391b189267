# power grid and block places of a changed level against its start, which the sign-off's frozen check
# does not hold: every shape of the supply nets' special wiring and the place of every block
FROZEN_OUT ?= $(BUILD)/checks/frozen
FROZEN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_LEF)
FROZEN_GRID = python3 flow/checks/frozen_grid.py

# one pair: make check-frozen-grid START=start.def FINAL=final.def
check-frozen-grid: FORCE
	$(FROZEN_GRID) $(START) $(FINAL) --lef $(FROZEN_LEFS)

# named pairs: stepping B's levels over stepping A's, each change alone over stepping A, stepping C's top over stepping B's
frozen_start_$(SLICE)_b = $(BUILD)/$(SLICE)/6_final.def
frozen_final_$(SLICE)_b = $(B_BUILD)/$(SLICE)/6_final.def
frozen_start_$(TOP)_b = $(BUILD)/$(TOP)/6_final.def
frozen_final_$(TOP)_b = $(B_BUILD)/$(TOP)/6_final.def
frozen_start_$(TOP)_eco1 = $(BUILD)/$(TOP)/6_final.def
frozen_final_$(TOP)_eco1 = $(ECO1_BUILD)/$(TOP)/6_final.def
frozen_start_$(SLICE)_eco2 = $(BUILD)/$(SLICE)/6_final.def
frozen_final_$(SLICE)_eco2 = $(ECO2_BUILD)/$(SLICE)/6_final.def
frozen_start_$(TOP)_eco2 = $(BUILD)/$(TOP)/6_final.def
frozen_final_$(TOP)_eco2 = $(ECO2_BUILD)/$(TOP)/6_final.def
frozen_start_$(TOP)_c = $(B_BUILD)/$(TOP)/6_final.def
frozen_final_$(TOP)_c = $(or $(C_BUILD),$(BUILD)/stepping_c)/$(TOP)/6_final.def

check-frozen-grid-%: FORCE
	@mkdir -p $(FROZEN_OUT)
	$(FROZEN_GRID) $(frozen_start_$*) $(frozen_final_$*) --lef $(FROZEN_LEFS) | tee $(FROZEN_OUT)/$*.txt

check-frozen-grid-b: check-frozen-grid-$(SLICE)_b check-frozen-grid-$(TOP)_b
check-frozen-grid-changes: check-frozen-grid-$(TOP)_eco1 check-frozen-grid-$(SLICE)_eco2 check-frozen-grid-$(TOP)_eco2

# bad copies of stepping A's levels, made at run time: in the slice one VDD strap on M5 moved by the layer's
# track pitch, one macro moved by a site, one macro renamed (one gone and one new), a line that no rule reads
# in the special nets, no supply net and no special nets at all, and in the top one partition moved by a
# site; then a missing file and a missing macro LEF
FROZEN_SAMPLE ?= $(BUILD)/$(SLICE)/6_final.def
FROZEN_TOP_SAMPLE ?= $(BUILD)/$(TOP)/6_final.def
frozen_move_block = $$1 == "ROW" && !step { step = $$12 } \
	$$1 == "-" && $$3 == master && $$7 ~ /^[0-9]+$$/ && !moved { $$7 += step; moved = 1 } \
	{ print } END { exit !moved }
FROZEN_BAD := $(FROZEN_OUT)/negative
frozen_macro_lefs := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

check-frozen-grid-negative: FORCE
	@mkdir -p $(FROZEN_BAD)
	awk '$$1 == "TRACKS" && $$2 == "X" && $$9 == "M5" { pitch = $$7 } \
		/^SPECIALNETS/ { special = 1 } /^END SPECIALNETS/ { special = 0 } \
		special && $$1 == "-" { power = / USE POWER/ } \
		special && power && !moved && $$1 == "NEW" && $$2 == "M5" && $$6 == "STRIPE" && $$11 == "(" && $$8 == $$12 \
			{ $$8 += pitch; $$12 += pitch; moved = 1 } \
		{ print } END { exit !moved }' $(FROZEN_SAMPLE) > $(FROZEN_BAD)/strap.def
	! $(FROZEN_GRID) $(FROZEN_SAMPLE) $(FROZEN_BAD)/strap.def --lef $(FROZEN_LEFS) > $(FROZEN_BAD)/strap.txt
	grep -q '^FAIL  VDD special wiring: 1 of [0-9]* start shapes gone, 1 new; gone ROUTED M5 120 STRIPE' $(FROZEN_BAD)/strap.txt
	grep -q '^PASS  VSS special wiring' $(FROZEN_BAD)/strap.txt
	grep -q '^PASS  blocks' $(FROZEN_BAD)/strap.txt
	awk -v master=fakeregfile_64x64 '$(frozen_move_block)' $(FROZEN_SAMPLE) > $(FROZEN_BAD)/macro.def
	! $(FROZEN_GRID) $(FROZEN_SAMPLE) $(FROZEN_BAD)/macro.def --lef $(FROZEN_LEFS) > $(FROZEN_BAD)/macro.txt
	grep -q '^FAIL  blocks: 1 moved or changed, 0 gone, 0 new of 2 in the start; moved u_hist_x.u_macro' $(FROZEN_BAD)/macro.txt
	grep -q '^PASS  VDD special wiring' $(FROZEN_BAD)/macro.txt
	awk -v master=$(SLICE) '$(frozen_move_block)' $(FROZEN_TOP_SAMPLE) > $(FROZEN_BAD)/partition.def
	! $(FROZEN_GRID) $(FROZEN_TOP_SAMPLE) $(FROZEN_BAD)/partition.def --lef $(FROZEN_LEFS) > $(FROZEN_BAD)/partition.txt
	grep -q '^FAIL  blocks: 1 moved or changed, 0 gone, 0 new of 6 in the start; moved u_slice0 $(SLICE)' \
		$(FROZEN_BAD)/partition.txt
	awk '$$1 == "-" && $$3 == "fakeregfile_64x64" && !renamed { $$2 = $$2 "_spare"; renamed = 1 } \
		{ print } END { exit !renamed }' $(FROZEN_SAMPLE) > $(FROZEN_BAD)/renamed.def
	! $(FROZEN_GRID) $(FROZEN_SAMPLE) $(FROZEN_BAD)/renamed.def --lef $(FROZEN_LEFS) > $(FROZEN_BAD)/renamed.txt
	grep -q '^FAIL  blocks: 0 moved or changed, 1 gone, 1 new of 2 in the start' $(FROZEN_BAD)/renamed.txt
	awk '{ print } /^SPECIALNETS/ { special = 1 } special && !added && $$1 == "NEW" { print "      BOGUS M5 120"; added = 1 }' \
		$(FROZEN_SAMPLE) > $(FROZEN_BAD)/unparsed.def
	! $(FROZEN_GRID) $(FROZEN_SAMPLE) $(FROZEN_BAD)/unparsed.def --lef $(FROZEN_LEFS) > $(FROZEN_BAD)/unparsed.txt
	grep -q "^FAIL  frozen grid check cannot run: .*unparsed.def line [0-9]*: 'BOGUS' is neither a keyword nor a via" \
		$(FROZEN_BAD)/unparsed.txt
	awk '/^SPECIALNETS/ { special = 1 } /^END SPECIALNETS/ { special = 0 } \
		special { sub(/\+ USE (POWER|GROUND)/, "+ USE SIGNAL") } { print }' $(FROZEN_SAMPLE) > $(FROZEN_BAD)/unsupplied.def
	! $(FROZEN_GRID) $(FROZEN_BAD)/unsupplied.def $(FROZEN_SAMPLE) --lef $(FROZEN_LEFS) > $(FROZEN_BAD)/unsupplied.txt
	grep -q '^FAIL  frozen grid check cannot run: .*unsupplied.def: no special net with USE POWER or USE GROUND' \
		$(FROZEN_BAD)/unsupplied.txt
	awk '/^SPECIALNETS/ { special = 1 } !special { print } /^END SPECIALNETS/ { special = 0 }' $(FROZEN_SAMPLE) \
		> $(FROZEN_BAD)/unwired.def
	! $(FROZEN_GRID) $(FROZEN_SAMPLE) $(FROZEN_BAD)/unwired.def --lef $(FROZEN_LEFS) > $(FROZEN_BAD)/unwired.txt
	grep -q '^FAIL  frozen grid check cannot run: .*unwired.def: no SPECIALNETS section' $(FROZEN_BAD)/unwired.txt
	! $(FROZEN_GRID) $(FROZEN_SAMPLE) $(FROZEN_BAD)/missing.def --lef $(FROZEN_LEFS) > $(FROZEN_BAD)/missing.txt
	grep -q '^FAIL  frozen grid check cannot run: .*missing.def: No such file' $(FROZEN_BAD)/missing.txt
	! $(FROZEN_GRID) $(FROZEN_SAMPLE) $(FROZEN_SAMPLE) --lef $(filter-out $(frozen_macro_lefs),$(FROZEN_LEFS)) \
		> $(FROZEN_BAD)/unknown.txt
	grep -q '^FAIL  blocks: cannot be told from cells, 2 components of 1 masters in no LEF (fakeregfile_64x64)' $(FROZEN_BAD)/unknown.txt
	rm -f $(FROZEN_BAD)/*.def
	@echo "PASS  the frozen grid check fails on a moved strap, a moved or renamed macro or partition and every unreadable input"

.PHONY: check-frozen-grid check-frozen-grid-b check-frozen-grid-changes check-frozen-grid-negative
