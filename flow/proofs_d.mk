# equivalence of stepping D with stepping C from a reset, and of stepping D's final top with its RTL
ifndef D_RTL
$(error flow/proofs_d.mk takes stepping D's copy: include it after flow/stepping_d.mk)
endif

PROOFS_D := $(D_BUILD)/proofs
PROOF_STEPS := eco/stepping_d/proof

.PHONY: equiv-d-vs-c-slice equiv-d-vs-c-top equiv-d-vs-c-top-pins equiv-d-vs-c-negative equiv-d-vs-c-units equiv-d-vs-c-top-units \
	equiv-final-d-top-one equiv-final-d-top-one-negative formal-d-slots formal-d-slots-negative

# files of each level relative to the copy; the slice reads its register files as their model, since the core
# gate moves their clock pins and a box is compared pin by pin
proof_sources_pdcr_slice = $(patsubst $(D_RTL)/%,%,$(call b_design_files,$(d_design_pdcr_slice))) \
	sram/fakeregfile_64x64.v
proof_sources_pdcr_top = $(patsubst $(D_RTL)/%,%,$(call b_design_files,$(d_design_pdcr_top)))
proof_libs_pdcr_slice = $(CELL_LIBS) $(LAYOUT_SEQ_LIBS) $(filter-out %/fakeregfile_64x64.lib,$(MACRO_LIBS))
proof_libs_pdcr_top = $(CELL_LIBS) $(LAYOUT_SEQ_LIBS) $(MACRO_LIBS)

proof_env_pdcr_slice = EQUIV_CLOCKS=clk EQUIV_RESETS=rst_n EQUIV_RESET_CYCLES=4
proof_env_pdcr_top = EQUIV_BLACKBOXES="$(blackboxes_pdcr_top)" EQUIV_CLOCKS="clk reg_clk" \
	EQUIV_RESETS="rst_n reg_rst_n" EQUIV_RESET_CYCLES=8

# $(call proof_env,LEVEL,NAME): stepping D's RTL against stepping C's, scan enable and test mode held at 0
proof_env = EQUIV_TOP=$(1) EQUIV_GOLDEN_RTL=$(C_RTL) EQUIV_RTL=$(D_RTL) EQUIV_SOURCES="$(proof_sources_$(1))" \
	EQUIV_LIBS="$(proof_libs_$(1))" EQUIV_CONSTANTS="scan_en test_mode" EQUIV_OUT=$(PROOFS_D)/$(2) \
	THREADS=$(THREADS) $(proof_env_$(1))

# the middle designs of the slice's chain: stepping C's test phase retimed a stage at a time and its phase queue
# split into entries, then stepping D without the core and strobe gates, then without the core gate alone
SLICE_GOLDEN_STEPS := $(addprefix $(PROOF_STEPS)/,slice_1_square.patch slice_2_grid.patch slice_3_names.patch \
	slice_4_queue.patch)
SLICE_STEPS := $(addprefix $(PROOF_STEPS)/,slice_5_open_gates.patch slice_6_open_core.patch)

# the top is compared without its sample gate: the gated sample register changes the slices' sample pins in
# cycles without a valid sample, and a box is compared at every pin in every cycle. The middle design is stepping
# D without any of its new gates but those of the sample slots
TOP_STEPS := $(PROOF_STEPS)/top_1_open_gates.patch
TOP_CANDIDATE := $(PROOF_STEPS)/top_open_samples.patch

equiv-d-vs-c-slice: stepping-c-rtl stepping-d-rtl
	@mkdir -p $(PROOFS_D)
	$(call proof_env,$(SLICE),slice) EQUIV_GOLDEN_STEPS="$(SLICE_GOLDEN_STEPS)" EQUIV_STEPS="$(SLICE_STEPS)" \
		$(EQUIV_STEPPINGS_RUN)
	@touch $(PROOFS_D)/slice.pass

equiv-d-vs-c-top: stepping-c-rtl stepping-d-rtl
	@mkdir -p $(PROOFS_D)
	$(call proof_env,$(TOP),top) EQUIV_STEPS="$(TOP_STEPS)" EQUIV_PATCH=$(TOP_CANDIDATE) $(EQUIV_STEPPINGS_RUN)
	@touch $(PROOFS_D)/top.pass

# stepping D's own top differs from stepping C's at the slices' sample pins
equiv-d-vs-c-top-pins: stepping-c-rtl stepping-d-rtl
	@mkdir -p $(PROOFS_D)
	$(call proof_env,$(TOP),top_pins) EQUIV_EXPECT=difference $(EQUIV_STEPPINGS_RUN)

# damaged copies of stepping D that the proofs must refute with a trace: the slice's core gate without its reset
# term, and the top's symbol gate without its cycle-after term. A difference needs no middle designs
equiv-d-vs-c-negative: stepping-c-rtl stepping-d-rtl
	@mkdir -p $(PROOFS_D)
	$(call proof_env,$(SLICE),slice_damaged) EQUIV_PATCH=$(PROOF_STEPS)/slice_damaged.patch EQUIV_EXPECT=difference \
		$(EQUIV_STEPPINGS_RUN)
	$(call proof_env,$(TOP),top_damaged) EQUIV_PATCH=$(PROOF_STEPS)/top_damaged.patch EQUIV_EXPECT=difference \
		$(EQUIV_STEPPINGS_RUN)

# the changed units of the slice alone, each against stepping C's from its own reset; the test phase goes through
# the middle designs of the slice's chain, with the rotation table of twelve test phases
UNITS_D := pdcr_test_phase pdcr_phase_fifo pdcr_butterfly_fir pdcr_window_sum pdcr_derotator pdcr_slice_control
TEST_PHASE_TABLE := COSINE=96'h112131404e5b666f767c7f80 SINE=96'h7f7c766f665b4e4031211100
unit_env_pdcr_test_phase = EQUIV_PARAMETERS="$(TEST_PHASE_TABLE)" \
	EQUIV_GOLDEN_STEPS="$(addprefix $(PROOF_STEPS)/,slice_1_square.patch slice_2_grid.patch slice_3_names.patch)"
unit_env_pdcr_derotator = EQUIV_PARAMETERS="$(TEST_PHASE_TABLE)"
# the slice control's scan enable is new in stepping D, so it is tied to 0 in the candidate's copy
unit_env_pdcr_slice_control = EQUIV_CONSTANTS= EQUIV_REMOVE_PORTS="busy scan_en"

equiv-d-vs-c-unit-%: stepping-c-rtl stepping-d-rtl
	@mkdir -p $(PROOFS_D)
	EQUIV_TOP=$* EQUIV_GOLDEN_RTL=$(C_RTL) EQUIV_RTL=$(D_RTL) EQUIV_SOURCES="pdcr_clock_gate.v $*.v" \
		EQUIV_LIBS="$(proof_libs_pdcr_slice)" EQUIV_CLOCKS=clk EQUIV_RESETS=rst_n EQUIV_RESET_CYCLES=1 \
		EQUIV_CONSTANTS=scan_en EQUIV_REMOVE_PORTS=busy EQUIV_BUDGET=600 EQUIV_OUT=$(PROOFS_D)/unit_$* \
		THREADS=$(THREADS) $(unit_env_$*) $(EQUIV_STEPPINGS_RUN)

equiv-d-vs-c-units: $(UNITS_D:%=equiv-d-vs-c-unit-%)

# the changed units of the top alone, each against stepping C's from its own reset, with the scan enable that
# stepping D adds tied to 0 in its copy (the tap engine has one in both, held at 0). The I/O registers are left out: their sample register holds while no
# sample is valid, where stepping C's loads, so they differ at the slices' sample pins by design
UNITS_D_TOP := pdcr_phase_unwrap pdcr_tap_engine
unit_env_pdcr_phase_unwrap = EQUIV_CONSTANTS= EQUIV_REMOVE_PORTS=scan_en
unit_env_pdcr_tap_engine = EQUIV_REMOVE_PORTS= EQUIV_SOURCES="pdcr_clock_gate.v \
	pdcr_dpc_angle.v pdcr_tap_error.v pdcr_tap_gradient.v pdcr_tap_accumulate.v pdcr_tap_engine.v"

equiv-d-vs-c-top-units: $(UNITS_D_TOP:%=equiv-d-vs-c-unit-%)

# the top's final netlist against stepping D's RTL in one proof, guided by the synthesis's stages, with the tap
# engine's open read past its sixth slot taken as any value (formal-d-slots)
D_TOP_FINAL := $(D_BUILD)/$(TOP)/6_final.v

# $(call final_env,NAME,NETLIST)
final_env = EQUIV_TOP=$(TOP) EQUIV_RTL=$(D_RTL) EQUIV_SOURCES="$(proof_sources_pdcr_top)" \
	EQUIV_LIBS="$(proof_libs_pdcr_top)" EQUIV_NETLIST=$(2) EQUIV_STAGES=$(D_BUILD)/$(TOP)/synth/stages EQUIV_SCAN=1 \
	EQUIV_CONSTANTS=scan_en EQUIV_OPEN_VALUES=any EQUIV_OUT=$(PROOFS_D)/$(1) THREADS=$(THREADS) $(proof_env_pdcr_top)

equiv-final-d-top-one: stepping-d-rtl
	@mkdir -p $(PROOFS_D)
	$(call final_env,final_top,$(D_TOP_FINAL)) $(EQUIV_STEPPINGS_RUN)
	@touch $(PROOFS_D)/final_top.pass

# the same proof on a copy of the final netlist whose first NAND2x1 (R) is a NOR2x1 (R)
equiv-final-d-top-one-negative: stepping-d-rtl
	@mkdir -p $(PROOFS_D)
	sed '0,/NAND2x1_ASAP7_75t_R /s//NOR2x1_ASAP7_75t_R /' $(D_TOP_FINAL) > $(PROOFS_D)/final_top_damaged.v
	! cmp -s $(D_TOP_FINAL) $(PROOFS_D)/final_top_damaged.v
	$(call final_env,final_top_damaged,$(PROOFS_D)/final_top_damaged.v) EQUIV_EXPECT=difference $(EQUIV_STEPPINGS_RUN)

# the tap engine's slot indexes stay within its six sample slots once a reset has clocked them (flow/formal, by
# induction), so that no state after the reset reads past the last slot, where the RTL's value is open; the
# damaged copy wraps its read index at 6 in place of 5 and must fail with a trace
FORMAL_D := $(D_BUILD)/formal
TAP_SLOTS_SOURCES := pdcr_clock_gate.v pdcr_dpc_angle.v pdcr_tap_error.v pdcr_tap_gradient.v pdcr_tap_accumulate.v \
	pdcr_tap_engine.v
TAP_SLOTS_FILES := flow/formal/tap_slots.sby flow/formal/tap_slots.sv flow/formal/clock_gate_free.v

# $(call tap_slots_run,NAME,RTL FOLDER): the job with its files, run in $(FORMAL_D)/NAME; sets status
define tap_slots_run
mkdir -p $(FORMAL_D)
{ cat flow/formal/tap_slots.sby; echo; echo "[files]"; \
	for file in $(TAP_SLOTS_SOURCES); do echo $(abspath $(2))/$$file; done; \
	echo $(abspath flow/formal/clock_gate_free.v); echo $(abspath flow/formal/tap_slots.sv); } > $(FORMAL_D)/$(1).sby
status=0; (cd $(FORMAL_D) && sby -f $(1).sby > $(1).log 2>&1) || status=$$?; tail -n 3 $(FORMAL_D)/$(1).log
endef

formal-d-slots: stepping-d-rtl $(TAP_SLOTS_FILES)
	@$(call tap_slots_run,tap_slots,$(D_RTL)); \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(FORMAL_D)/tap_slots.log; then \
		echo "PASS  tap engine slot indexes within six slots after reset"; \
	else echo "FAIL  tap engine slot indexes: no proof (exit $$status), see $(FORMAL_D)/tap_slots.log"; exit 1; fi

formal-d-slots-negative: stepping-d-rtl $(TAP_SLOTS_FILES)
	@mkdir -p $(FORMAL_D)/damaged
	@for file in $(TAP_SLOTS_SOURCES); do cp $(D_RTL)/$$file $(FORMAL_D)/damaged/; done
	sed -i "s/read_slot <= (read_slot == 3'd5)/read_slot <= (read_slot == 3'd6)/" $(FORMAL_D)/damaged/pdcr_tap_engine.v
	! cmp -s $(D_RTL)/pdcr_tap_engine.v $(FORMAL_D)/damaged/pdcr_tap_engine.v
	@$(call tap_slots_run,tap_slots_damaged,$(FORMAL_D)/damaged); \
	if [ $$status -eq 2 ] && grep -q 'DONE (FAIL' $(FORMAL_D)/tap_slots_damaged.log && \
		ls $(FORMAL_D)/tap_slots_damaged/engine_0/trace.vcd > /dev/null; then \
		echo "PASS  damaged tap engine refuted with a trace from reset"; \
	else echo "FAIL  damaged tap engine not refuted (exit $$status), see $(FORMAL_D)/tap_slots_damaged.log"; exit 1; fi

# every other open value of the reference of the top's first proof (its x constants and its reads past the end of
# a word) reaches no register, box or output in any state, reached or not (flow/formal/open_values.py), so that
# the proof's leave to give an open value any value serves the slot read alone. The damaged run probes the slot
# read too, which reaches the tap engine's error stage in the states that formal-d-slots shows unreachable
OPEN_VALUES_IN := $(D_BUILD)/$(TOP)/equiv_synth/in
open_values_run = $(PYTHON) flow/formal/open_values.py --reference $(OPEN_VALUES_IN)/reference.v \
	--boxes $(OPEN_VALUES_IN)/reference.v.boxes $(addprefix --lib ,$(filter %SEQ_LVT_SS_nldm_220123.lib,$(CELL_LIBS)) \
	$(MACRO_LIBS)) --covered u_taps.sample_line_end

.PHONY: formal-d-open-values formal-d-open-values-negative

formal-d-open-values:
	$(open_values_run) --out $(FORMAL_D)/open_values

formal-d-open-values-negative:
	@status=0; $(open_values_run) --probe-all --out $(FORMAL_D)/open_values_all || status=$$?; \
	if [ $$status -eq 1 ]; then echo "PASS  the slot read, probed, reaches a register of the cut reference"; \
	else echo "FAIL  the probed slot read gave exit $$status, not a model"; exit 1; fi

# stepping D's tap engine against stepping C's (flow/formal/tap_engine_c_d.sv): copies of both RTLs with their
# module names prefixed c_ and d_, each clock gate modelled by its latch, the inputs changing at the falling edge,
# after a reset of two clock edges. The interface proof claims that the registers which stepping D changed or
# gates, and those that feed the unchanged arithmetic of the error, gradient and tap stages, are equal to
# stepping C's, the pipeline's data while its stage is valid; its damaged copy steps the read slot a stage early
# and must fail with a trace from reset. The full claim adds the arithmetic stages and the outputs
TAP_C_D := $(FORMAL_D)/tap_c_d
TAP_C_D_SOURCES := $(TAP_SLOTS_SOURCES)
TAP_C_D_FILES := flow/formal/tap_engine_c_d.sby flow/formal/tap_engine_c_d.sv flow/formal/clock_gate_latch.v

# $(call tap_c_d_run,NAME,D RTL FOLDER,DEFINES,DEPTH): sets status
define tap_c_d_run
rm -rf $(TAP_C_D)/$(1)_src && mkdir -p $(TAP_C_D)/$(1)_src
for file in $(TAP_C_D_SOURCES); do \
	sed 's/\bpdcr_/c_pdcr_/g' $(C_RTL)/$$file > $(TAP_C_D)/$(1)_src/c_$$file; \
	sed 's/\bpdcr_/d_pdcr_/g' $(2)/$$file > $(TAP_C_D)/$(1)_src/d_$$file; done
{ sed -e 's/ DEFINES / $(3) /' -e 's/^depth 4$$/depth $(4)/' flow/formal/tap_engine_c_d.sby; echo; echo "[files]"; \
	for file in $(TAP_C_D)/$(1)_src/*.v; do echo $(abspath $(TAP_C_D))/$(1)_src/$$(basename $$file); done; \
	echo $(abspath flow/formal/clock_gate_latch.v); echo $(abspath flow/formal/tap_engine_c_d.sv); } > $(TAP_C_D)/$(1).sby
status=0; (cd $(TAP_C_D) && sby -f $(1).sby > $(1).log 2>&1) || status=$$?; tail -n 3 $(TAP_C_D)/$(1).log
endef

.PHONY: formal-d-vs-c-tap formal-d-vs-c-tap-negative formal-d-vs-c-tap-full

formal-d-vs-c-tap: stepping-c-rtl stepping-d-rtl $(TAP_C_D_FILES)
	@$(call tap_c_d_run,interface,$(D_RTL),,4); \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(TAP_C_D)/interface.log; then \
		echo "PASS  tap engine of stepping D against stepping C's at its changed and interface registers"; \
	else echo "FAIL  tap engine against stepping C's: no proof (exit $$status), see $(TAP_C_D)/interface.log"; exit 1; fi

formal-d-vs-c-tap-negative: stepping-c-rtl stepping-d-rtl $(TAP_C_D_FILES)
	@mkdir -p $(TAP_C_D)/damaged_rtl
	@for file in $(TAP_C_D_SOURCES); do cp $(D_RTL)/$$file $(TAP_C_D)/damaged_rtl/; done
	sed -i 's/if (sample_valid_line\[5\]) begin/if (sample_valid_line[4]) begin/' $(TAP_C_D)/damaged_rtl/pdcr_tap_engine.v
	! cmp -s $(D_RTL)/pdcr_tap_engine.v $(TAP_C_D)/damaged_rtl/pdcr_tap_engine.v
	@$(call tap_c_d_run,damaged,$(TAP_C_D)/damaged_rtl,,30); \
	if [ $$status -eq 2 ] && grep -q 'DONE (FAIL' $(TAP_C_D)/damaged.log && \
		ls $(TAP_C_D)/damaged/engine_0/trace.vcd > /dev/null; then \
		echo "PASS  damaged tap engine refuted with a trace from reset"; \
	else echo "FAIL  damaged tap engine not refuted (exit $$status), see $(TAP_C_D)/damaged.log"; exit 1; fi

# the full claim adds the error, angle, gradient and tap registers and the outputs. Proved as it stands, its
# induction step must show each multiplier of one copy equal to its twin in the other, and gave no answer in 40
# minutes; so the harness is flattened and each pair of twin multipliers made one shared free value where their
# operands are equal (flow/formal/abstract_products.py). That harness has every behaviour of the real one, so
# what it proves holds there. The damaged copy turns a sign in the gradient stage, which both steppings share
# unchanged, and must fail with a trace from reset
TAP_C_D_FULL_FILES := $(TAP_C_D_FILES) flow/formal/tap_engine_c_d_abstract.sby flow/formal/abstract_products.py

# $(call tap_c_d_full_run,NAME,D RTL FOLDER,DEPTH): sets status
define tap_c_d_full_run
rm -rf $(TAP_C_D)/$(1)_src && mkdir -p $(TAP_C_D)/$(1)_src
for file in $(TAP_C_D_SOURCES); do \
	sed 's/\bpdcr_/c_pdcr_/g' $(C_RTL)/$$file > $(TAP_C_D)/$(1)_src/c_$$file; \
	sed 's/\bpdcr_/d_pdcr_/g' $(2)/$$file > $(TAP_C_D)/$(1)_src/d_$$file; done
cp flow/formal/clock_gate_latch.v flow/formal/tap_engine_c_d.sv $(TAP_C_D)/$(1)_src/
status=0; (cd $(TAP_C_D)/$(1)_src && yosys -q -l ../$(1)_flatten.log -p "read_verilog -formal clock_gate_latch.v; \
	read_slang --top tap_engine_c_d_formal -D FULL_CLAIM $(foreach c,c d,$(addprefix $(c)_,$(TAP_C_D_SOURCES))) \
	tap_engine_c_d.sv; prep -top tap_engine_c_d_formal; flatten; write_rtlil ../$(1)_flat.il" > /dev/null) || status=$$?; \
[ $$status -eq 0 ] && { $(PYTHON) flow/formal/abstract_products.py $(TAP_C_D)/$(1)_flat.il \
	$(TAP_C_D)/$(1)_abstract.il || status=$$?; }; \
[ $$status -eq 0 ] && { sed -e 's/^depth 2$$/depth $(3)/' -e 's/tap_engine_c_d_abstract.il/$(1)_abstract.il/' \
	flow/formal/tap_engine_c_d_abstract.sby; echo; echo "[files]"; echo $(abspath $(TAP_C_D))/$(1)_abstract.il; } \
	> $(TAP_C_D)/$(1).sby; \
[ $$status -eq 0 ] && { (cd $(TAP_C_D) && sby -f $(1).sby > $(1).log 2>&1) || status=$$?; tail -n 3 $(TAP_C_D)/$(1).log; }
endef

.PHONY: formal-d-vs-c-tap-full-negative formal-d-vs-c-tap-full-negative-gradient

formal-d-vs-c-tap-full: stepping-c-rtl stepping-d-rtl $(TAP_C_D_FULL_FILES)
	@$(call tap_c_d_full_run,full,$(D_RTL),2); \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(TAP_C_D)/full.log; then \
		echo "PASS  tap engine of stepping D against stepping C's at its outputs, products shared where equal"; \
	else echo "FAIL  tap engine against stepping C's at its outputs: no proof (exit $$status), see $(TAP_C_D)/full.log"; exit 1; fi

# $(call tap_c_d_full_negative,NAME,FILE,SED EXPRESSION,WHAT): a damaged copy of stepping D that must fail
define tap_c_d_full_negative
@rm -rf $(TAP_C_D)/$(1)_rtl && mkdir -p $(TAP_C_D)/$(1)_rtl
@for file in $(TAP_C_D_SOURCES); do cp $(D_RTL)/$$file $(TAP_C_D)/$(1)_rtl/; done
sed -i '$(3)' $(TAP_C_D)/$(1)_rtl/$(2)
! cmp -s $(D_RTL)/$(2) $(TAP_C_D)/$(1)_rtl/$(2)
@$(call tap_c_d_full_run,$(1),$(TAP_C_D)/$(1)_rtl,40); \
if [ $$status -eq 2 ] && grep -q 'DONE (FAIL' $(TAP_C_D)/$(1).log && ls $(TAP_C_D)/$(1)/engine_0/trace.vcd > /dev/null; then \
	echo "PASS  $(4) refuted with a trace from reset"; \
else echo "FAIL  $(4) not refuted (exit $$status), see $(TAP_C_D)/$(1).log"; exit 1; fi
endef

# a tap accumulator that loads a written tap with its lowest bit turned: seen a few cycles after the reset
formal-d-vs-c-tap-full-negative: stepping-c-rtl stepping-d-rtl $(TAP_C_D_FULL_FILES)
	$(call tap_c_d_full_negative,damaged_load,pdcr_tap_accumulate.v,s/acc <= load_value;/acc <= load_value ^ 18'"'"'d1;/,damaged tap load)

# a gradient stage that subtracts where it should add: seen only once a sample has passed the whole pipeline, so
# the search from reset takes long
formal-d-vs-c-tap-full-negative-gradient: stepping-c-rtl stepping-d-rtl $(TAP_C_D_FULL_FILES)
	$(call tap_c_d_full_negative,damaged_gradient,pdcr_tap_gradient.v,s/product_q <= error_q \* sample_i + error_i \* conjugate_q;/product_q <= error_q * sample_i - error_i * conjugate_q;/,damaged gradient stage)
