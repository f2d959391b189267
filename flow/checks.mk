# the project's own checks beside sign-off, each printing PASS or FAIL with its figure for every item
CHECKS := $(BUILD)/checks
CELL_MODELS := $(CHECKS)/cells/models.f
MACRO_MODELS := rtl/sram/fakeregfile_64x64.v rtl/sram/fakeram_256x64.v
SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3

# layout stages that the checks read: the final ones once both levels have them, else placement and,
# for the clock tree, the tree's own stage
routed := $(and $(wildcard $(BUILD)/$(SLICE)/6_final.spef),$(wildcard $(BUILD)/$(TOP)/6_final.spef))
SCAN_STAGE ?= $(if $(routed),6_final,3_place)
FLAT_STAGE ?= $(if $(routed),6_final,3_place)
CLOCK_STAGE ?= $(if $(routed),6_final,4_cts)
CELL_STAGE ?= $(if $(routed),6_final,3_place)

# kit cell models under all three flavours' names
$(CELL_MODELS): flow/checks/cell_models.py
	python3 $< $(PLATFORM_DIR)/verilog/stdcell $(@D)
	ls $(@D)/*.v > $@

# netlists written from the layout databases, named level_stage
$(CHECKS)/netlists/$(SLICE)_%.v: $(BUILD)/$(SLICE)/%.odb
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(NETLIST_RUN) > $(@D)/$(SLICE)_$*.log

$(CHECKS)/netlists/$(TOP)_%.v: $(BUILD)/$(TOP)/%.odb
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(NETLIST_RUN) > $(@D)/$(TOP)_$*.log

# four-state reset check of the top on the RTL, then on the synthesized netlists of both levels once they exist
RESET_BENCH := flow/checks/reset_xcheck_tb.sv
# +stepping=C for the reset values of stepping C and later
RESET_PLUSARGS ?=
RESET_NETLISTS := $(BUILD)/$(SLICE)/1_synth.v $(BUILD)/$(TOP)/1_synth.v

check-reset-rtl: FORCE
	$(FOUR_STATE_SIM) reset_xcheck_tb $(CHECKS)/reset/rtl.log $(call design_files,$(design_$(TOP))) $(MACRO_MODELS) \
		tests/models/ICGx1_ASAP7_75t_L.v $(RESET_BENCH) $(RESET_PLUSARGS)

check-reset-netlist: $(CELL_MODELS) FORCE
	@for netlist in $(RESET_NETLISTS); do \
		[ -f $$netlist ] || { echo "FAIL  four-state netlist run: no $$netlist"; exit 1; }; \
	done
	$(FOUR_STATE_SIM) reset_xcheck_tb $(CHECKS)/reset/netlist.log --netlist -f $(CELL_MODELS) $(MACRO_MODELS) \
		$(RESET_NETLISTS) $(RESET_BENCH) $(RESET_PLUSARGS)

# the same on the netlists of the placed, later routed, levels, where the scan chains drive scan_out
check-reset-placed: $(CHECKS)/netlists/$(SLICE)_$(SCAN_STAGE).v $(CHECKS)/netlists/$(TOP)_$(SCAN_STAGE).v $(CELL_MODELS) FORCE
	$(FOUR_STATE_SIM) reset_xcheck_tb $(CHECKS)/reset/$(SCAN_STAGE).log --netlist -f $(CELL_MODELS) $(MACRO_MODELS) \
		$(word 1,$^) $(word 2,$^) $(RESET_BENCH) $(RESET_PLUSARGS)

check-reset: check-reset-rtl FORCE
	@if ls $(RESET_NETLISTS) > /dev/null 2>&1; then \
		$(MAKE) --no-print-directory check-reset-netlist; \
	else \
		echo "four-state netlist run not made: it waits for $(RESET_NETLISTS)"; \
	fi

# scan shift through every chain of the placed, later routed, levels; chains are traced in the layout
# and the simulation must see the pattern after exactly that many shifts, with the traced polarity
SCAN_BENCH := flow/checks/scan_shift_tb.sv
SCAN_SLICE_NETLIST := $(CHECKS)/netlists/$(SLICE)_$(SCAN_STAGE).v
SCAN_TOP_NETLIST := $(CHECKS)/netlists/$(TOP)_$(SCAN_STAGE).v

$(CHECKS)/scan/$(SLICE).chains: $(BUILD)/$(SLICE)/$(SCAN_STAGE).odb flow/checks/scan_chains.tcl
	@mkdir -p $(@D)
	DESIGN=$(SLICE) LAYOUT=$< CHAIN_FILE=$@ $(ROUTER) -log $(@D)/$(SLICE)_trace.log flow/checks/scan_chains.tcl \
		| grep -E '^(PASS|FAIL) '

$(CHECKS)/scan/$(TOP).chains: $(BUILD)/$(TOP)/$(SCAN_STAGE).odb $(CHECKS)/scan/$(SLICE).chains flow/checks/scan_chains.tcl
	@mkdir -p $(@D)
	DESIGN=$(TOP) LAYOUT=$< CHAIN_FILE=$@ BLOCK_CHAIN_FILE=$(word 2,$^) $(ROUTER) -log $(@D)/$(TOP)_trace.log \
		flow/checks/scan_chains.tcl | grep -E '^(PASS|FAIL) '

check-scan-$(SLICE): $(CHECKS)/scan/$(SLICE).chains $(SCAN_SLICE_NETLIST) $(CELL_MODELS) FORCE
	$(FOUR_STATE_SIM) scan_shift_tb $(CHECKS)/scan/$(SLICE).log --netlist -f $(CELL_MODELS) $(MACRO_MODELS) \
		$(SCAN_SLICE_NETLIST) flow/checks/scan_shift_slice.sv $(SCAN_BENCH) -f $<

check-scan-$(TOP): $(CHECKS)/scan/$(TOP).chains $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(CELL_MODELS) FORCE
	$(FOUR_STATE_SIM) scan_shift_tb $(CHECKS)/scan/$(TOP).log --netlist -f $(CELL_MODELS) $(MACRO_MODELS) \
		$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) flow/checks/scan_shift_top.sv $(SCAN_BENCH) -f $<

# flat timing of both levels at both corners in both modes, with the top's constraints; the placed netlists
# stand in without parasitics and with ideal clocks until both levels are routed, when each level's final
# netlist and parasitics are read, every slice's by its instance path (FLAT_STAGE=signoff reads those of
# the last sign-off runs instead, with parasitics by corner)
SIGNOFF_OUT := $(BUILD)/signoff
FLAT_CORNERS := slow:SS fast:FF
FLAT_MODES := func shift

# $(call level_netlist,LEVEL,STAGE), $(call level_spef,LEVEL,CORNER,STAGE), $(call flat_inputs,STAGE)
level_netlist = $(if $(filter signoff,$(2)),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(if $(filter 6_final,$(2)),$(BUILD)/$(1)/6_final.v,$(CHECKS)/netlists/$(1)_$(2).v))
level_spef = $(if $(filter signoff,$(3)),$(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef,$(if $(filter 6_final,$(3)),$(BUILD)/$(1)/6_final.spef))
flat_inputs = $(if $(filter signoff,$(1)),,$(if $(filter 6_final,$(1)),$(BUILD)/$(SLICE)/6_final.def $(BUILD)/$(TOP)/6_final.def,$(call level_netlist,$(SLICE),$(1)) $(call level_netlist,$(TOP),$(1))))
flat_env = SLICES="$(SLICE_INSTANCES)" SLICE_NETLIST=$(call level_netlist,$(SLICE),$(1)) \
	TOP_NETLIST=$(call level_netlist,$(TOP),$(1)) CLOCKS_BUILT=$(if $(filter 1_synth 2_floorplan 3_place,$(1)),0,1)

check-flat-timing: $(call flat_inputs,$(FLAT_STAGE)) FORCE
	@mkdir -p $(CHECKS)/flat
	@failed=0; \
	for pair in $(FLAT_CORNERS); do \
		corner=$${pair%%:*}; \
		for mode in $(FLAT_MODES); do \
			$(call flat_env,$(FLAT_STAGE)) CORNER=$$corner MODE=$$mode REPORT=$(CHECKS)/flat/$${mode}_$$corner.rpt \
				TOP_SPEF=$(call level_spef,$(TOP),$${pair#*:},$(FLAT_STAGE)) \
				SLICE_SPEF=$(call level_spef,$(SLICE),$${pair#*:},$(FLAT_STAGE)) \
				$(ROUTER) -log $(CHECKS)/flat/$${mode}_$$corner.log flow/checks/flat_timing.tcl \
				| grep -E '^(PASS|FAIL|flat) ' || failed=1; \
		done; \
	done; \
	exit $$failed

# flat clock insertion and skew of the core clock at the slow corner, once both levels have their trees
check-clock-tree: $(call flat_inputs,$(CLOCK_STAGE)) FORCE
	@mkdir -p $(CHECKS)/flat
	$(call flat_env,$(CLOCK_STAGE)) CORNER=slow MODE=func REPORT=$(CHECKS)/flat/clock_tree.rpt \
		TOP_SPEF=$(call level_spef,$(TOP),SS,$(CLOCK_STAGE)) SLICE_SPEF=$(call level_spef,$(SLICE),SS,$(CLOCK_STAGE)) \
		$(ROUTER) -log $(CHECKS)/flat/clock_tree.log flow/checks/clock_tree.tcl | grep -E '^(PASS|FAIL|flat) '

# SLVT share of each level and of the block, and the block's placed cell count; utilization, aspect, channels
# and pin sides are held by the floorplan check

CELLS_AT_MOST ?=
check-cells: $(BUILD)/$(SLICE)/$(CELL_STAGE).def $(BUILD)/$(TOP)/$(CELL_STAGE).def FORCE
	CELLS_AT_MOST=$(CELLS_AT_MOST) python3 flow/checks/cell_mix.py $(word 1,$^) $(word 2,$^)

# each check shown to fail on a bad input, or on a missing one where a bad one would take a whole layout
check-negative: $(CELL_MODELS) FORCE
	@mkdir -p $(CHECKS)/negative
	! $(FOUR_STATE_SIM) reset_xcheck_tb $(CHECKS)/negative/reset.log tests/checks/reset_x_top.v $(RESET_BENCH) \
		> $(CHECKS)/negative/reset.txt
	grep -q '^FAIL  in and after reset: [1-9][0-9]* of [0-9]* clk cycles with an unknown sym_valid' $(CHECKS)/negative/reset.txt
	! $(FOUR_STATE_SIM) scan_shift_tb $(CHECKS)/negative/scan.log --netlist -f $(CELL_MODELS) \
		tests/checks/scan_broken_slice.v flow/checks/scan_shift_slice.sv $(SCAN_BENCH) -f tests/checks/scan_broken_slice.chains \
		> $(CHECKS)/negative/scan.txt
	grep -q '^PASS  chain 0:' $(CHECKS)/negative/scan.txt
	grep -q '^FAIL  chain 1:' $(CHECKS)/negative/scan.txt
	grep -q '^FAIL  chain 2:' $(CHECKS)/negative/scan.txt
	! python3 flow/checks/cell_mix.py tests/checks/cell_mix_slice.def tests/checks/cell_mix_top.def > $(CHECKS)/negative/cells.txt
	grep -q '^FAIL  pdcr_slice SLVT' $(CHECKS)/negative/cells.txt
	grep -q '^FAIL  pdcr_top places 3 slices' $(CHECKS)/negative/cells.txt
	! CELLS_AT_MOST=10 python3 flow/checks/cell_mix.py tests/checks/cell_mix_slice.def tests/checks/cell_mix_top.def \
		> $(CHECKS)/negative/cells_at_most.txt
	grep -q '^FAIL  block [0-9]* placed cells, at most 10' $(CHECKS)/negative/cells_at_most.txt
	! DESIGN=$(SLICE) LAYOUT=$(CHECKS)/negative/missing.odb CHAIN_FILE=$(CHECKS)/negative/missing.chains \
		$(ROUTER) flow/checks/scan_chains.tcl > $(CHECKS)/negative/trace.txt
	grep -q '^FAIL  scan chains of $(SLICE): no layout' $(CHECKS)/negative/trace.txt
	! $(call flat_env,missing) CORNER=slow MODE=func REPORT=$(CHECKS)/negative/flat.rpt TOP_SPEF= SLICE_SPEF= \
		$(ROUTER) flow/checks/flat_timing.tcl > $(CHECKS)/negative/flat.txt
	grep -q '^FAIL  flat func slow: no netlist' $(CHECKS)/negative/flat.txt
	! $(call flat_env,missing) CORNER=slow MODE=func REPORT=$(CHECKS)/negative/clock.rpt TOP_SPEF= SLICE_SPEF= \
		$(ROUTER) flow/checks/clock_tree.tcl > $(CHECKS)/negative/clock.txt
	grep -q '^FAIL  flat func slow: no netlist' $(CHECKS)/negative/clock.txt
	@echo "PASS  every check fails on its bad or missing input"

# all of them, on after a failure, with the floorplan check of both levels
CHECK_SCRIPTS := check-negative check-reset check-reset-placed check-scan-$(SLICE) check-scan-$(TOP) check-flat-timing check-clock-tree \
	check-cells check-floorplan-$(SLICE) check-floorplan-$(TOP)

checks:
	@mkdir -p $(CHECKS)
	@passed=0; failed=0; : > $(CHECKS)/summary.txt; \
	for step in $(CHECK_SCRIPTS); do \
		if $(MAKE) --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$result $$step" >> $(CHECKS)/summary.txt; \
	done; \
	cat $(CHECKS)/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: check-reset check-reset-rtl check-reset-netlist check-reset-placed check-scan-$(SLICE) check-scan-$(TOP) check-flat-timing \
	check-clock-tree check-cells check-negative checks
