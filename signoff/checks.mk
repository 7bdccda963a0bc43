# Own sign-off checks of jpp_slice, beside the machine's signoff run

# the top makefile, which the sub-makes of own-checks read again
CHECKS_TOP := $(firstword $(MAKEFILE_LIST))

include tools/simulation.mk
include tools/analysis.mk

# Every check runs in full each time. The layout's files are never prerequisites,
# so that a check never starts the flow, and CHECK_LAYOUT can name any run's folder.
CHECK_LAYOUT ?= $(BUILD)/layout
CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_PYTHON ?= python3
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# inputs
CHECK_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
CHECK_NETLIST ?= $(CHECK_LAYOUT)/9_final.v
CHECK_DB ?= $(CHECK_LAYOUT)/9_final.odb
CHECK_CHAINS ?= $(CHECK_LAYOUT)/scan_chains.txt
CHECK_RTL ?= $(RTL_FILES)
CHECK_BENCH ?= tb/jpp_slice_tb.sv
SRAM_MODEL := tb/models/fakeram7_64x256.sv
MACRO_MASTER := fakeram7_64x256
MACRO_COUNT := 18
SITE_WIDTH_DBU := 54
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v

# limits
SKEW_LIMIT_PS ?= 80
# the macro view's clock pin tables end at 227 ps
MACRO_SLEW_LIMIT_PS ?= 227
IDLE_POWER_LIMIT ?= 0.15
SLVT_LIMIT := $(shell sed -n 's/^set slvt_cell_limit \([0-9.]*\)$$/\1/p' flow/settings.tcl)
SCAN_CHAIN_COUNT := $(shell sed -n 's/^set scan_chains \([0-9]*\)$$/\1/p' flow/settings.tcl)

CHECK_ENV = PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DB=$(CHECK_DB)

# $(call fail_check,NAME,REASON) ends a check with its reason as the summary.
fail_check = { echo "FAIL $(2)" | tee $(CHECKS_DIR)/$(1).summary; exit 1; }

# $(call need_files,NAME,FILES) fails the check on the first input that is missing or empty.
need_files = rm -f $(CHECKS_DIR)/$(1).summary; \
	for file in $(2); do test -s $$file || $(call fail_check,$(1),missing input $$file); done

# $(call verdict,NAME,COMMAND) keeps the command's output in NAME.verdict.log and its
# last line, PASS or FAIL with the figures, in NAME.summary. It fails with the command,
# and also when the command ends well without a PASS line.
verdict = summary=$(CHECKS_DIR)/$(1).summary; log=$(CHECKS_DIR)/$(1).verdict.log; rm -f $$summary; \
	set -o pipefail; status=0; $(2) 2>&1 | tee $$log || status=$$?; \
	tail -n 1 $$log > $$summary; test $$status -eq 0 && grep -q '^PASS ' $$summary

.PHONY: cell-models reset-x-check scan-check skew-check idle-power-check vt-check frozen-design-check spare-check \
	own-checks own-checks-negative

# The kit's Verilog models, written again for each Vt
cell-models:
	@mkdir -p $(CHECKS_DIR)/cells
	$(CHECK_PYTHON) scripts/cell_models.py --models $(CHECK_PLATFORM)/verilog/stdcell --output $(CELL_MODELS)

# reset from X, on the RTL, the synthesized and the final netlist
RESET_X_DIR = $(CHECKS_DIR)/reset_x

reset-x-check: SHELL := /bin/bash
reset-x-check: cell-models
	@mkdir -p $(RESET_X_DIR)
	@$(call need_files,reset-x-check,$(CHECK_RTL) $(CHECK_SYNTH_NETLIST) $(CHECK_NETLIST))
	$(SIM_VERSION) > $(RESET_X_DIR)/version.txt
	$(call simulate,$(RESET_X_DIR)/rtl.log,reset_x_tb,$(CHECK_RTL) $(SRAM_MODEL) $(CELL_MODELS) tests/reset_x/reset_x_tb.sv)
	$(call simulate,$(RESET_X_DIR)/synth.log,reset_x_tb,$(CHECK_SYNTH_NETLIST) $(SRAM_MODEL) $(CELL_MODELS) tests/reset_x/reset_x_tb.sv)
	$(call simulate,$(RESET_X_DIR)/final.log,reset_x_tb,$(CHECK_NETLIST) $(SRAM_MODEL) $(CELL_MODELS) tests/reset_x/reset_x_tb.sv)
	@$(call verdict,reset-x-check,$(CHECK_PYTHON) scripts/bench_verdict.py --tag RESET_X --figure unknown_bits \
	  rtl=$(RESET_X_DIR)/rtl.log synth=$(RESET_X_DIR)/synth.log final=$(RESET_X_DIR)/final.log)

# scan shift through every chain of the final netlist
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(CHECK_NETLIST)

scan-check: SHELL := /bin/bash
scan-check: cell-models
	@mkdir -p $(SCAN_DIR)
	@$(call need_files,scan-check,$(SCAN_NETLIST) $(CHECK_CHAINS))
	@test -n "$(SCAN_CHAIN_COUNT)" || $(call fail_check,scan-check,no scan_chains in flow/settings.tcl)
	$(SIM_VERSION) > $(SCAN_DIR)/version.txt
	rm -f $(SCAN_DIR)/scan_expect.svh
	$(CHECK_PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --chains $(CHECK_CHAINS) \
	  --count $(SCAN_CHAIN_COUNT) --output $(SCAN_DIR)/scan_expect.svh > $(SCAN_DIR)/chains.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/chains.log; $(call fail_check,scan-check,the chain list does not match the netlist); }
	@cat $(SCAN_DIR)/chains.log
	$(call simulate,$(SCAN_DIR)/shift.log,scan_shift_tb,$(SCAN_NETLIST) $(SRAM_MODEL) $(CELL_MODELS) tests/scan_shift/scan_shift_tb.sv,+incdir+$(SCAN_DIR))
	@$(call verdict,scan-check,$(CHECK_PYTHON) scripts/bench_verdict.py --tag SCAN \
	  --figure chains --figure flops --figure flop_errors --figure failed_chains final=$(SCAN_DIR)/shift.log)

# $(call extract_parasitics,NAME,DIR) writes DIR/jpp_slice.spef from the routed layout.
# Each check has its own copy, so that two checks can run side by side.
define extract_parasitics
rm -f $(2)/jpp_slice.spef
$(CHECK_ENV) CHECK_SPEF=$(2)/jpp_slice.spef $(call analyze,$(2)/extract.log,scripts/extract_parasitics.tcl) \
	|| { tail -20 $(2)/extract.log; $(call fail_check,$(1),extraction failed); }
test -s $(2)/jpp_slice.spef || $(call fail_check,$(1),no parasitics written)
endef

# clock skew at every sink of each clock, registers and macros, at every corner and mode
SKEW_DIR = $(CHECKS_DIR)/skew
SKEW_MODES := func shift
SKEW_CORNERS := SS TT FF

skew-check: SHELL := /bin/bash
skew-check:
	@mkdir -p $(SKEW_DIR)
	@$(call need_files,skew-check,$(CHECK_DB) $(foreach mode,$(SKEW_MODES),constraints/jpp_slice.$(mode).sdc))
	$(ANALYSIS_VERSION) > $(SKEW_DIR)/version.txt
	$(call extract_parasitics,skew-check,$(SKEW_DIR))
	rm -f $(SKEW_DIR)/*.rpt
	@for mode in $(SKEW_MODES); do for corner in $(SKEW_CORNERS); do \
	  echo "skew: $$mode $$corner"; \
	  $(CHECK_ENV) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_MACROS=$(MACRO_COUNT) CHECK_SDC=constraints/jpp_slice.$$mode.sdc \
	    CHECK_SPEF=$(SKEW_DIR)/jpp_slice.spef CHECK_REPORT=$(SKEW_DIR)/$${mode}_$$corner.rpt \
	    $(call analyze,$(SKEW_DIR)/$${mode}_$$corner.log,scripts/clock_skew.tcl) \
	    || { tail -20 $(SKEW_DIR)/$${mode}_$$corner.log; $(call fail_check,skew-check,timing failed in $$mode at $$corner); }; \
	done; done
	@$(call verdict,skew-check,$(CHECK_PYTHON) scripts/skew_summary.py --limit-ps $(SKEW_LIMIT_PS) \
	  --macro-slew-limit-ps $(MACRO_SLEW_LIMIT_PS) \
	  $(foreach mode,$(SKEW_MODES),$(foreach corner,$(SKEW_CORNERS),$(SKEW_DIR)/$(mode)_$(corner).rpt)))

# idle against full-load power, from the workload run of the final netlist
POWER_DIR = $(CHECKS_DIR)/power
POWER_SCOPE ?= jpp_slice_tb/dut

idle-power-check: SHELL := /bin/bash
idle-power-check: cell-models
	@mkdir -p $(POWER_DIR)
	@$(call need_files,idle-power-check,$(CHECK_NETLIST) $(CHECK_DB) $(CHECK_BENCH) constraints/jpp_slice.func.sdc)
	{ $(SIM_VERSION); $(ANALYSIS_VERSION); } > $(POWER_DIR)/version.txt
	rm -f $(POWER_DIR)/workload.vcd $(POWER_DIR)/power_*.rpt
	$(call simulate,$(POWER_DIR)/workload.log,jpp_slice_tb activity_dump,$(CHECK_NETLIST) $(SRAM_MODEL) $(CELL_MODELS) \
	  $(CHECK_BENCH) scripts/activity_dump.sv,+test=workload +seed=1 +activity_vcd=$(POWER_DIR)/workload.vcd)
	@test "$$(cat $(POWER_DIR)/workload.log.status)" = 0 || { tail -20 $(POWER_DIR)/workload.log; \
	  rm -f $(POWER_DIR)/workload.vcd; $(call fail_check,idle-power-check,the workload failed on the netlist); }
	@grep '^FIGURE' $(POWER_DIR)/workload.log
	$(call extract_parasitics,idle-power-check,$(POWER_DIR))
	$(CHECK_ENV) CHECK_CORNER=TT CHECK_SDC=constraints/jpp_slice.func.sdc CHECK_SPEF=$(POWER_DIR)/jpp_slice.spef \
	  CHECK_BENCH_LOG=$(POWER_DIR)/workload.log CHECK_VCD=$(POWER_DIR)/workload.vcd CHECK_REPORT_DIR=$(POWER_DIR) \
	  CHECK_SCOPE=$(POWER_SCOPE) CHECK_ACTIVITY_READER=$(ACTIVITY_READER) $(call analyze,$(POWER_DIR)/power.log,scripts/idle_power.tcl); \
	status=$$?; rm -f $(POWER_DIR)/workload.vcd; \
	test $$status -eq 0 || { tail -20 $(POWER_DIR)/power.log; $(call fail_check,idle-power-check,power analysis failed); }
	@grep '^idle_power:' $(POWER_DIR)/power.log
	@$(call verdict,idle-power-check,$(CHECK_PYTHON) scripts/power_ratio.py --limit $(IDLE_POWER_LIMIT) \
	  --load $(POWER_DIR)/power_load.rpt --idle $(POWER_DIR)/power_idle.rpt)

# share of SLVT cells in the final netlist
vt-check: SHELL := /bin/bash
vt-check:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_files,vt-check,$(CHECK_NETLIST))
	@test -n "$(SLVT_LIMIT)" || $(call fail_check,vt-check,no slvt_cell_limit in flow/settings.tcl)
	@$(call verdict,vt-check,$(CHECK_PYTHON) scripts/vt_mix.py $(CHECK_NETLIST) --macro $(MACRO_MASTER) --limit $(SLVT_LIMIT))

# Macros and supply wiring against the frozen floorplan: the base revision
# against release 1.3's base floorplan, the final revision against the base
# layout.
ifeq ($(REVISION),base)
FROZEN_START ?= $(RELEASE13_FLOORPLAN)
else
FROZEN_START ?= build/base/layout/9_final.def
endif
FROZEN_LAYOUT ?= $(CHECK_LAYOUT)/9_final.def

frozen-design-check: SHELL := /bin/bash
frozen-design-check:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_files,frozen-design-check,$(FROZEN_START) $(FROZEN_LAYOUT))
	@$(call verdict,frozen-design-check,$(CHECK_PYTHON) scripts/frozen_design.py --start $(FROZEN_START) \
	  --macro $(MACRO_MASTER) $(FROZEN_LAYOUT))

# spare islands of the routed layout, against the stage that placed them
SPARE_DEF ?= $(CHECK_LAYOUT)/9_final.def
SPARE_PLACED ?= $(CHECK_LAYOUT)/5_spare.def

spare-check: SHELL := /bin/bash
spare-check:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_files,spare-check,$(SPARE_DEF) $(SPARE_PLACED))
	@$(call verdict,spare-check,$(CHECK_PYTHON) scripts/spare_check.py --def $(SPARE_DEF) --placed $(SPARE_PLACED) \
	  $(addprefix --lef ,$(SPARE_LEFS)) --output $(CHECKS_DIR)/spare_check.txt)

# all of them, one line each
OWN_CHECKS := reset-x-check scan-check skew-check idle-power-check vt-check frozen-design-check spare-check

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  rm -f $(CHECKS_DIR)/$$check.summary; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_TOP) $$check > $(CHECKS_DIR)/$$check.log 2>&1; then \
	    verdict=PASS; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  figure=$$(sed -E 's/^(PASS|FAIL) //' $(CHECKS_DIR)/$$check.summary 2>/dev/null); \
	  printf '%-17s %s %s\n' $$check $$verdict "$${figure:-no result, see $(CHECKS_DIR)/$$check.log}"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each check once more on a bad input, where it must fail with the reason given
NEGATIVE_DIR = $(CHECKS_DIR)/negative
UNROUTED_DB ?= $(CHECK_LAYOUT)/7_clock.odb

# $(call expect_failure,CASE,CHECK,VARIABLES,PATTERN) passes when CHECK fails on CASE
# and its summary matches PATTERN.
define expect_failure
@rm -rf $(NEGATIVE_DIR)/$(1); mkdir -p $(NEGATIVE_DIR)/$(1); \
	if $(MAKE) --no-print-directory -f $(CHECKS_TOP) $(2) $(3) CHECKS_DIR=$(NEGATIVE_DIR)/$(1) \
	  > $(NEGATIVE_DIR)/$(1).log 2>&1; then verdict=FAIL; reason="the check passed"; \
	else reason=$$(cat $(NEGATIVE_DIR)/$(1)/$(2).summary 2>/dev/null); \
	  if echo "$$reason" | grep -qE '$(4)'; then verdict=PASS; else verdict=FAIL; fi; fi; \
	printf '%-17s %-13s %s, the check said: %s\n' $(2) $(1) $$verdict "$${reason:-no summary}" \
	  | tee -a $(NEGATIVE_DIR)/results.txt
endef

own-checks-negative: cell-models
	@mkdir -p $(NEGATIVE_DIR)/inputs; rm -f $(NEGATIVE_DIR)/results.txt
	$(CHECK_PYTHON) scripts/cut_port.py $(CHECK_SYNTH_NETLIST) --port rst_n --output $(NEGATIVE_DIR)/inputs/cut_reset.v
	$(CHECK_PYTHON) scripts/break_scan_chain.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --output $(NEGATIVE_DIR)/inputs/broken_chain.v
	sed -E 's/^( *[A-Za-z0-9_]+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(NEGATIVE_DIR)/inputs/all_slvt.v
	$(call expect_failure,cut_reset,reset-x-check,CHECK_SYNTH_NETLIST=$(NEGATIVE_DIR)/inputs/cut_reset.v,synth unknown_bits [1-9])
	$(call expect_failure,broken_chain,scan-check,SCAN_NETLIST=$(NEGATIVE_DIR)/inputs/broken_chain.v,flop_errors [1-9]|chain list does not match the netlist)
	$(call expect_failure,unrouted,skew-check,CHECK_DB=$(UNROUTED_DB),extraction failed)
	# the skew check fails on its second limit as well
	$(call expect_failure,slew_limit,skew-check,MACRO_SLEW_LIMIT_PS=20,^FAIL .*macro clock slew)
	$(call expect_failure,wrong_scope,idle-power-check,POWER_SCOPE=jpp_slice_tb,power analysis failed)
	$(call expect_failure,all_slvt,vt-check,CHECK_NETLIST=$(NEGATIVE_DIR)/inputs/all_slvt.v,^FAIL SLVT)
	$(CHECK_PYTHON) scripts/break_frozen_design.py --macro $(MACRO_MASTER) --site-width $(SITE_WIDTH_DBU) \
	  --output $(NEGATIVE_DIR)/inputs/moved_macro.def $(FROZEN_LAYOUT)
	$(call expect_failure,moved_macro,frozen-design-check,FROZEN_LAYOUT=$(NEGATIVE_DIR)/inputs/moved_macro.def,^FAIL 2 differences)
	for case in untied loaded island_gone register_island too_few moved resized; do \
	  $(CHECK_PYTHON) scripts/break_spares.py --def $(SPARE_DEF) --case $$case --output $(NEGATIVE_DIR)/inputs/spare_$$case.def || exit 1; done
	$(call expect_failure,spare_untied,spare-check,SPARE_DEF=$(NEGATIVE_DIR)/inputs/spare_untied.def,spare inputs are not tied)
	$(call expect_failure,spare_loaded,spare-check,SPARE_DEF=$(NEGATIVE_DIR)/inputs/spare_loaded.def,spare outputs drive a load)
	$(call expect_failure,spare_gone,spare-check,SPARE_DEF=$(NEGATIVE_DIR)/inputs/spare_island_gone.def,standard cells lie beyond)
	$(call expect_failure,spare_register,spare-check,SPARE_DEF=$(NEGATIVE_DIR)/inputs/spare_register_island.def,register fix)
	$(call expect_failure,spare_too_few,spare-check,SPARE_DEF=$(NEGATIVE_DIR)/inputs/spare_too_few.def,share)
	$(call expect_failure,spare_moved,spare-check,SPARE_DEF=$(NEGATIVE_DIR)/inputs/spare_moved.def,moved or resized)
	$(call expect_failure,spare_resized,spare-check,SPARE_DEF=$(NEGATIVE_DIR)/inputs/spare_resized.def,moved or resized)
	@passed=$$(grep -c ' PASS, ' $(NEGATIVE_DIR)/results.txt); failed=$$(grep -vc ' PASS, ' $(NEGATIVE_DIR)/results.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -eq $$(($(words $(OWN_CHECKS)) + 7))
