# Unit benches of the arithmetic. `make unit` makes fresh vectors from the
# reference model, builds each bench with Verilator and runs them in turn.
# A build takes UNIT_JOBS threads and the benches never build side by side.

UNIT_BUILD ?= build/unit
UNIT_VECTORS := $(UNIT_BUILD)/vectors
UNIT_SEED ?= 1
UNIT_COUNT ?= 10000
UNIT_JOBS ?= 4
UNIT_PYTHON ?= python3
UNIT_VERILATOR ?= verilator

UNIT_VERILATE := $(UNIT_VERILATOR) --binary --timing --assert -j $(UNIT_JOBS) -Wno-fatal
UNIT_RUN_FLAGS := +verilator+quiet +verilator+seed+$(UNIT_SEED)

UNIT_MULTIPLIER_SOURCES := rtl/jpp_pkg.sv rtl/jpp_fp_mul.sv
UNIT_ADDER_SOURCES := rtl/jpp_pkg.sv rtl/jpp_leading_zeros.sv rtl/jpp_fp_add.sv
UNIT_STEP_SOURCES := rtl/jpp_pkg.sv rtl/jpp_leading_zeros.sv rtl/jpp_fp_mul.sv rtl/jpp_step_unit.sv
UNIT_LANE_SOURCES := rtl/jpp_leading_zeros.sv rtl/jpp_fp_mul.sv rtl/jpp_fp_add.sv rtl/jpp_fp_pack.sv \
                     rtl/jpp_position_step.sv rtl/jpp_taylor_lane.sv

# the whole slice, for the gating bench, with the models of the macro and the clock gate cell
UNIT_SLICE_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/jpp_slice-base.json) \
                      tb/models/fakeram7_64x256.sv tb/models/icg_model.sv

# multiplier shapes as a_b_result_halvings, the same list as make_vectors.py
UNIT_MULTIPLIERS := 32_32_28_1 32_32_24_0 28_24_24_0 28_32_20_0 28_32_16_0 28_20_20_0 \
                    24_16_16_0 32_24_32_0 28_24_28_0 24_24_24_0 24_20_20_0

# Every bench with a gated clock runs twice: with the gate forced open at
# random, and with the gate left to the unit alone.
UNIT_GATING_RUNS := gating gating_mutant gating_macro_mutant gating_phase_mutant gating_free_mutant
UNIT_RUNS := fp_add $(UNIT_MULTIPLIERS:%=fp_mul_%) step_unit step_unit_gated \
             taylor_lane_base taylor_lane_final taylor_lane_gated_base taylor_lane_gated_final \
             arith_base arith_final $(UNIT_GATING_RUNS)

unit_word = $(word $(1),$(subst _, ,$(2)))

.PRECIOUS: $(UNIT_BUILD)/tb_fp_mul_%/Vtb_fp_mul $(UNIT_BUILD)/tb_taylor_lane_%/Vtb_taylor_lane $(UNIT_BUILD)/tb_arith_%/Vtb_arith

.PHONY: unit unit-gating unit-vectors
.NOTPARALLEL: unit unit-gating

# $(call unit_verdict,NAME) sums the result lines of the logs
unit_verdict = cat $^ | grep -h -E '^[a-z_0-9 ]+: [0-9]+ passed, [0-9]+ failed$$' | \
	awk '{ print; passed += $$(NF-3); failed += $$(NF-1) } END { printf "$(1): %d passed, %d failed\n", passed, failed; exit (failed != 0) }'

unit: $(UNIT_RUNS:%=$(UNIT_BUILD)/%.log)
	@$(call unit_verdict,unit)

# the clock gating bench and its mutants alone
unit-gating: $(UNIT_GATING_RUNS:%=$(UNIT_BUILD)/%.log)
	@$(call unit_verdict,unit-gating)

unit-vectors:
	$(UNIT_PYTHON) tests/unit/make_vectors.py $(UNIT_VECTORS) --seed $(UNIT_SEED) --count $(UNIT_COUNT)

# bench builds
# Verilator leaves a binary whose code did not change with its old date, so
# each rule touches it to keep make from building it again.
$(UNIT_BUILD)/tb_fp_add/Vtb_fp_add: $(UNIT_ADDER_SOURCES) tests/unit/tb_fp_add.sv
	@mkdir -p $(@D)
	$(UNIT_VERILATE) --Mdir $(@D) --top-module tb_fp_add $^ > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)
	@touch $@

$(UNIT_BUILD)/tb_fp_mul_%/Vtb_fp_mul: $(UNIT_MULTIPLIER_SOURCES) tests/unit/tb_fp_mul.sv
	@mkdir -p $(@D)
	$(UNIT_VERILATE) --Mdir $(@D) --top-module tb_fp_mul \
	  -GA_WIDTH=$(call unit_word,1,$*) -GB_WIDTH=$(call unit_word,2,$*) \
	  -GOUT_WIDTH=$(call unit_word,3,$*) -GHALVINGS=$(call unit_word,4,$*) \
	  $^ > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)
	@touch $@

$(UNIT_BUILD)/tb_step_unit/Vtb_step_unit: $(UNIT_STEP_SOURCES) tests/unit/tb_step_unit.sv
	@mkdir -p $(@D)
	$(UNIT_VERILATE) --Mdir $(@D) --top-module tb_step_unit $^ > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)
	@touch $@

$(UNIT_BUILD)/tb_taylor_lane_%/Vtb_taylor_lane: rtl/jpp_pkg.sv rtl/revision/%/jpp_revision_pkg.sv $(UNIT_LANE_SOURCES) tests/unit/tb_taylor_lane.sv
	@mkdir -p $(@D)
	$(UNIT_VERILATE) --Mdir $(@D) --top-module tb_taylor_lane $^ > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)
	@touch $@

$(UNIT_BUILD)/tb_arith_%/Vtb_arith: rtl/jpp_pkg.sv rtl/revision/%/jpp_revision_pkg.sv $(UNIT_LANE_SOURCES) rtl/jpp_step_unit.sv tests/unit/tb_arith.sv
	@mkdir -p $(@D)
	$(UNIT_VERILATE) --Mdir $(@D) --top-module tb_arith $^ > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)
	@touch $@

$(UNIT_BUILD)/tb_gating/Vtb_gating: $(UNIT_SLICE_SOURCES) tests/unit/tb_gating.sv
	@mkdir -p $(@D)
	$(UNIT_VERILATE) --Mdir $(@D) --top-module tb_gating $^ > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)
	@touch $@

# bench runs, each on fresh vectors
UNIT_RUN = $< +vectors=$(UNIT_VECTORS)/$(1).vec +label=$(basename $(@F)) $(UNIT_RUN_FLAGS) $(2) > $@ 2>&1 || (cat $@; false)

$(UNIT_BUILD)/fp_add.log: $(UNIT_BUILD)/tb_fp_add/Vtb_fp_add unit-vectors
	$(call UNIT_RUN,fp_add)

$(UNIT_BUILD)/fp_mul_%.log: $(UNIT_BUILD)/tb_fp_mul_%/Vtb_fp_mul unit-vectors
	$(call UNIT_RUN,fp_mul_$*)

$(UNIT_BUILD)/step_unit.log: $(UNIT_BUILD)/tb_step_unit/Vtb_step_unit unit-vectors
	$(call UNIT_RUN,step_unit,+force_share=50)

$(UNIT_BUILD)/step_unit_gated.log: $(UNIT_BUILD)/tb_step_unit/Vtb_step_unit unit-vectors
	$(call UNIT_RUN,step_unit,+force_share=0)

$(UNIT_BUILD)/taylor_lane_gated_%.log: $(UNIT_BUILD)/tb_taylor_lane_%/Vtb_taylor_lane unit-vectors
	$(call UNIT_RUN,taylor_lane_$*,+force_share=0)

$(UNIT_BUILD)/taylor_lane_%.log: $(UNIT_BUILD)/tb_taylor_lane_%/Vtb_taylor_lane unit-vectors
	$(call UNIT_RUN,taylor_lane_$*,+force_share=50)

$(UNIT_BUILD)/arith_%.log: $(UNIT_BUILD)/tb_arith_%/Vtb_arith unit-vectors
	$(call UNIT_RUN,arith_$*)

$(UNIT_BUILD)/gating.log: $(UNIT_BUILD)/tb_gating/Vtb_gating
	$< $(UNIT_RUN_FLAGS) > $@ 2>&1 || (cat $@; false)

# The gating bench once more on a copy of the slice whose store clock ignores
# its GATE_ENABLE bit. It passes only when the bench fails there on gate 0.
UNIT_MUTANT_DIR := $(UNIT_BUILD)/gating_mutant

$(UNIT_MUTANT_DIR)/jpp_slice.sv: rtl/jpp_slice.sv
	@mkdir -p $(@D)
	sed 's/~gate_enable\[GATE_STORE\]/1'"'"'b1/' $< > $@
	@! cmp -s $< $@ || { echo "gating_mutant: the store gate term was not found"; rm -f $@; false; }

$(UNIT_MUTANT_DIR)/Vtb_gating: $(filter-out rtl/jpp_slice.sv,$(UNIT_SLICE_SOURCES)) $(UNIT_MUTANT_DIR)/jpp_slice.sv tests/unit/tb_gating.sv
	$(UNIT_VERILATE) --Mdir $(@D) --top-module tb_gating $^ > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)
	@touch $@

$(UNIT_BUILD)/gating_mutant.log: $(UNIT_MUTANT_DIR)/Vtb_gating
	@if $< $(UNIT_RUN_FLAGS) > $(UNIT_MUTANT_DIR).run.log 2>&1; then \
	  echo "gating_mutant: 0 passed, 1 failed (the bench passed on the mutant)" > $@; \
	elif grep -q '^FAIL .*gate 0 gave' $(UNIT_MUTANT_DIR).run.log; then \
	  echo "gating_mutant: 1 passed, 0 failed" > $@; \
	else \
	  echo "gating_mutant: 0 passed, 1 failed (no failure on gate 0)" > $@; \
	fi
	@cat $@

# Once more on a copy of the store whose macro gate of row 0, third 0 is
# always open. It passes only when the bench fails there on that macro alone.
UNIT_MACRO_MUTANT_DIR := $(UNIT_BUILD)/gating_macro_mutant

$(UNIT_MACRO_MUTANT_DIR)/jpp_record_store.sv: rtl/jpp_record_store.sv
	@mkdir -p $(@D)
	sed 's/\.enable(chip_enable)/.enable(chip_enable | (row == 0 \&\& third == 0))/' $< > $@
	@! cmp -s $< $@ || { echo "gating_macro_mutant: the macro gate enable was not found"; rm -f $@; false; }

$(UNIT_MACRO_MUTANT_DIR)/Vtb_gating: $(filter-out rtl/jpp_record_store.sv,$(UNIT_SLICE_SOURCES)) $(UNIT_MACRO_MUTANT_DIR)/jpp_record_store.sv tests/unit/tb_gating.sv
	$(UNIT_VERILATE) --Mdir $(@D) --top-module tb_gating $^ > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)
	@touch $@

$(UNIT_BUILD)/gating_macro_mutant.log: $(UNIT_MACRO_MUTANT_DIR)/Vtb_gating
	@if $< $(UNIT_RUN_FLAGS) > $(UNIT_MACRO_MUTANT_DIR).run.log 2>&1; then \
	  echo "gating_macro_mutant: 0 passed, 1 failed (the bench passed on the mutant)" > $@; \
	elif ! grep -q '^macro 0\.0: [0-9]* edges failed$$' $(UNIT_MACRO_MUTANT_DIR).run.log; then \
	  echo "gating_macro_mutant: 0 passed, 1 failed (no failure on macro 0.0)" > $@; \
	elif grep '^macro .* edges failed$$' $(UNIT_MACRO_MUTANT_DIR).run.log | grep -q -v '^macro 0\.0:'; then \
	  echo "gating_macro_mutant: 0 passed, 1 failed (failures on other macros)" > $@; \
	else \
	  echo "gating_macro_mutant: 1 passed, 0 failed" > $@; \
	fi
	@cat $@

# Once more on a copy of the slice whose store gate takes the inverted clock,
# a mutant that sign-off's benches leave alive. It passes only when the bench
# fails on the phase of the gated clocks.
UNIT_PHASE_MUTANT_DIR := $(UNIT_BUILD)/gating_phase_mutant

$(UNIT_PHASE_MUTANT_DIR)/jpp_slice.sv: rtl/jpp_slice.sv
	@mkdir -p $(@D)
	sed '/jpp_clock_gate u_store_gate (/,/);/s/\.clk(clk)/.clk(~clk)/' $< > $@
	@! cmp -s $< $@ || { echo "gating_phase_mutant: the store gate clock was not found"; rm -f $@; false; }

$(UNIT_PHASE_MUTANT_DIR)/Vtb_gating: $(filter-out rtl/jpp_slice.sv,$(UNIT_SLICE_SOURCES)) $(UNIT_PHASE_MUTANT_DIR)/jpp_slice.sv tests/unit/tb_gating.sv
	$(UNIT_VERILATE) --Mdir $(@D) --top-module tb_gating $^ > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)
	@touch $@

$(UNIT_BUILD)/gating_phase_mutant.log: $(UNIT_PHASE_MUTANT_DIR)/Vtb_gating
	@if $< $(UNIT_RUN_FLAGS) > $(UNIT_PHASE_MUTANT_DIR).run.log 2>&1; then \
	  echo "gating_phase_mutant: 0 passed, 1 failed (the bench passed on the mutant)" > $@; \
	elif ! grep -q '^FAIL phase: store_clk rose' $(UNIT_PHASE_MUTANT_DIR).run.log; then \
	  echo "gating_phase_mutant: 0 passed, 1 failed (no phase failure on store_clk)" > $@; \
	else \
	  echo "gating_phase_mutant: 1 passed, 0 failed" > $@; \
	fi
	@cat $@

# Once more on a copy of the store whose macro gates ignore GATE_ENABLE[5].
# It passes only when the bench fails there on the macros of the free scene.
UNIT_FREE_MUTANT_DIR := $(UNIT_BUILD)/gating_free_mutant

$(UNIT_FREE_MUTANT_DIR)/jpp_record_store.sv: rtl/jpp_record_store.sv
	@mkdir -p $(@D)
	sed 's/assign macro_test_enable = scan_en | ~macro_gate_enable;/assign macro_test_enable = scan_en;/' $< > $@
	@! cmp -s $< $@ || { echo "gating_free_mutant: the macro test enable was not found"; rm -f $@; false; }

$(UNIT_FREE_MUTANT_DIR)/Vtb_gating: $(filter-out rtl/jpp_record_store.sv,$(UNIT_SLICE_SOURCES)) $(UNIT_FREE_MUTANT_DIR)/jpp_record_store.sv tests/unit/tb_gating.sv
	$(UNIT_VERILATE) --Mdir $(@D) --top-module tb_gating $^ > $(@D).build.log 2>&1 || (cat $(@D).build.log; false)
	@touch $@

$(UNIT_BUILD)/gating_free_mutant.log: $(UNIT_FREE_MUTANT_DIR)/Vtb_gating
	@if $< $(UNIT_RUN_FLAGS) > $(UNIT_FREE_MUTANT_DIR).run.log 2>&1; then \
	  echo "gating_free_mutant: 0 passed, 1 failed (the bench passed on the mutant)" > $@; \
	elif ! grep -q '^FAIL free: macro [0-9.]* at edge [0-9]* gave 0 clock pulses' $(UNIT_FREE_MUTANT_DIR).run.log; then \
	  echo "gating_free_mutant: 0 passed, 1 failed (no missing macro clock pulse in the free scene)" > $@; \
	elif grep '^FAIL ' $(UNIT_FREE_MUTANT_DIR).run.log | grep -q -v '^FAIL free: '; then \
	  echo "gating_free_mutant: 0 passed, 1 failed (failures outside the free scene)" > $@; \
	else \
	  echo "gating_free_mutant: 1 passed, 0 failed" > $@; \
	fi
	@cat $@
