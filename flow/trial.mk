# Trial of the 1200 MHz grade: the RTL synthesized, placed and routed at the
# grade's constraints in a build folder of its own, with scan flops, clock
# gates, derates and uncertainty in. Every endpoint's setup slack at SS is
# reported at the spare stage (placed, before repair), after placement and
# repair, and on the routed layout's extraction. The finish stage is not
# run, since it stops on the SLVT share.
TRIAL_REVISION ?= base
TRIAL_BUILD ?= build/trial_1200/$(TRIAL_REVISION)

trial-1200:
	$(MAKE) REVISION=$(TRIAL_REVISION) BUILD=$(TRIAL_BUILD) GRADE=1200 synth layout-route
	for stage in 5_spare 6_place 8_route; do \
	  $(MAKE) REVISION=$(TRIAL_REVISION) BUILD=$(TRIAL_BUILD) GRADE=1200 TRIAL_STAGE=$$stage trial-report || exit 1; done

TRIAL_STAGE ?= 6_place
trial-report:
	TRIAL_STAGE=$(TRIAL_STAGE) TRIAL_SLACKS=$(abspath $(LAYOUT_BUILD))/trial_slacks_$(TRIAL_STAGE).txt \
	  TRIAL_PATHS=$(abspath $(LAYOUT_BUILD))/trial_paths_$(TRIAL_STAGE).rpt \
	  $(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_BUILD)/trial_report_$(TRIAL_STAGE).log flow/trial_report.tcl
	python3 scripts/trial_summary.py $(LAYOUT_BUILD)/trial_slacks_$(TRIAL_STAGE).txt \
	  | tee $(LAYOUT_BUILD)/trial_summary_$(TRIAL_STAGE).txt

.PHONY: trial-1200 trial-report

# Sign-off's timing group at the 1200 MHz limits on the trial's routed layout,
# written out as DEF first. The trial misses timing, so SIGNOFF FAIL (exit 1)
# is expected here and its report is kept; an error or a missing report fails.
TRIAL_SIGNOFF ?= build/signoff/trial_1200_$(TRIAL_REVISION)

trial-timing:
	ODB_FILE=$(abspath $(LAYOUT_BUILD))/8_route.odb DEF_FILE=$(abspath $(LAYOUT_BUILD))/8_route.def.new \
	  $(LAYOUT_RUN) $(LAYOUT_BUILD)/write_8_route.log flow/write_def.tcl > /dev/null \
	  || { tail -20 $(LAYOUT_BUILD)/write_8_route.log; exit 1; }
	mv $(LAYOUT_BUILD)/8_route.def.new $(LAYOUT_BUILD)/8_route.def
	status=0; signoff run signoff/jpp_slice_g1200.toml -D revision=$(TRIAL_REVISION) -D synth_dir=$(SYNTH_DIR) \
	  -D layout=$(LAYOUT_BUILD) -D stage=8_route --only timing -j $(SIGNOFF_JOBS) --out $(TRIAL_SIGNOFF) \
	  > $(LAYOUT_BUILD)/trial_timing.log 2>&1 || status=$$?; \
	tail -25 $(LAYOUT_BUILD)/trial_timing.log; \
	test $$status -le 1 && test -s $(TRIAL_SIGNOFF)/report.json \
	  || { echo "trial-timing: sign-off ended with $$status or wrote no report"; exit 1; }

.PHONY: trial-timing

# Setup paths into the clock gates' enables at SS on a routed layout, read
# with sign-off's extraction of that layout and the constraints of GRADE
GATE_PATHS_STAGE ?= 9_final
GATE_PATHS_NETLIST ?= $(CHECK_LAYOUT)/$(GATE_PATHS_STAGE).v
GATE_PATHS_SPEF ?= build/signoff/$(REVISION)/parasitics/SS.spef
GATE_PATHS_REPORT ?= $(CHECKS_DIR)/gate_paths_$(GRADE).rpt

gate-paths: SHELL := /bin/bash
gate-paths:
	@mkdir -p $(CHECKS_DIR)
	@$(call need_files,gate-paths,$(GATE_PATHS_NETLIST) $(GATE_PATHS_SPEF) constraints/jpp_slice.func.sdc)
	PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_CORNER=SS CHECK_SDC=constraints/jpp_slice.func.sdc \
	  CHECK_NETLIST=$(GATE_PATHS_NETLIST) CHECK_SPEF=$(GATE_PATHS_SPEF) CHECK_REPORT=$(GATE_PATHS_REPORT) \
	  timeout $(CHECK_TIMEOUT) $(HOLD_CLASSES_TIMER) -threads $(CHECK_THREADS) -no_splash -exit scripts/gate_paths.tcl \
	  > $(GATE_PATHS_REPORT:.rpt=.log) 2>&1 \
	  || { grep -v '^\[WARNING STA-1212\]' $(GATE_PATHS_REPORT:.rpt=.log) | tail -20; \
	  $(call fail_check,gate-paths,timing failed); }
	@test $$(grep -c '^gate_paths: .* slack ' $(GATE_PATHS_REPORT:.rpt=.log)) -eq 3 \
	  || $(call fail_check,gate-paths,the log lacks one of the three paths)
	@grep '^gate_paths:' $(GATE_PATHS_REPORT:.rpt=.log)

.PHONY: gate-paths

# Failing setup groups at SS with the clock latencies and derated skew of each
# group's worst path, and of the worst GROUP_SKEW_PATHS paths, on sign-off's
# extraction
GROUP_SKEW_PATHS ?= 100
GROUP_SKEW_DIR ?= $(CHECKS_DIR)/group_skew_$(GRADE)

group-skew: SHELL := /bin/bash
group-skew:
	@mkdir -p $(GROUP_SKEW_DIR)
	@$(call need_files,group-skew,$(GATE_PATHS_NETLIST) $(GATE_PATHS_SPEF) constraints/jpp_slice.func.sdc)
	PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_CORNER=SS CHECK_SDC=constraints/jpp_slice.func.sdc \
	  CHECK_NETLIST=$(GATE_PATHS_NETLIST) CHECK_SPEF=$(GATE_PATHS_SPEF) CHECK_PATHS=$(GROUP_SKEW_PATHS) \
	  CHECK_REPORT=$(GROUP_SKEW_DIR)/failing.tsv CHECK_REPORT_WORST=$(GROUP_SKEW_DIR)/worst.tsv \
	  timeout $(CHECK_TIMEOUT) $(HOLD_CLASSES_TIMER) -threads $(CHECK_THREADS) -no_splash -exit scripts/group_skew.tcl \
	  > $(GROUP_SKEW_DIR)/timing.log 2>&1 \
	  || { grep -v '^\[WARNING STA-1212\]' $(GROUP_SKEW_DIR)/timing.log | tail -20; \
	  $(call fail_check,group-skew,timing failed); }
	@grep '^group_skew:' $(GROUP_SKEW_DIR)/timing.log
	$(CHECK_PYTHON) scripts/group_skew.py --failing $(GROUP_SKEW_DIR)/failing.tsv \
	  --counts $(GROUP_SKEW_DIR)/failing.tsv.counts --worst $(GROUP_SKEW_DIR)/worst.tsv \
	  | tee $(GROUP_SKEW_DIR)/summary.txt

.PHONY: group-skew
