# Hold buffers of the routed layout by the endpoints they serve, at FF in the functional mode

# It uses the layout, folders, limits and make functions of the own checks, so it is
# included after signoff/checks.mk.
HOLD_CLASSES_WORK = $(CHECKS_DIR)/hold_classes
HOLD_CLASSES_NETLIST ?= $(CHECK_LAYOUT)/9_final.v
HOLD_CLASSES_SPEF ?= $(CHECK_LAYOUT)/9_final.spef
HOLD_CLASSES_SDC ?= constraints/jpp_slice.func.sdc
HOLD_CLASSES_LOGS = $(foreach stage,6_place 7_clock 8_route,$(CHECK_LAYOUT)/$(stage).log)
HOLD_CLASSES_SECTIONS := stage logs|buffers by class|shared buffers|endpoints by class|other endpoints|totals

# The layout database is newer than OpenROAD reads, so the script reads the
# routed netlist and the flow's own extraction.
HOLD_CLASSES_TIMER ?= openroad

hold-classes: SHELL := /bin/bash
hold-classes:
	@mkdir -p $(HOLD_CLASSES_WORK)
	@rm -f $(CHECKS_DIR)/hold_classes.rpt $(CHECKS_DIR)/hold_classes.csv $(HOLD_CLASSES_WORK)/*.tsv \
	  $(HOLD_CLASSES_WORK)/*.json
	@$(call need_files,hold-classes,$(HOLD_CLASSES_NETLIST) $(HOLD_CLASSES_SPEF) $(HOLD_CLASSES_SDC) $(HOLD_CLASSES_LOGS))
	$(HOLD_CLASSES_TIMER) -version > $(HOLD_CLASSES_WORK)/version.txt
	PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_CORNER=FF CHECK_SDC=$(HOLD_CLASSES_SDC) CHECK_NETLIST=$(HOLD_CLASSES_NETLIST) \
	  CHECK_SPEF=$(HOLD_CLASSES_SPEF) CHECK_REPORT_DIR=$(HOLD_CLASSES_WORK) \
	  timeout $(CHECK_TIMEOUT) $(HOLD_CLASSES_TIMER) -threads $(CHECK_THREADS) -no_splash -exit scripts/hold_classes.tcl \
	  > $(HOLD_CLASSES_WORK)/timing.log 2>&1 \
	  || { grep -v '^\[WARNING STA-1212\]' $(HOLD_CLASSES_WORK)/timing.log | tail -20; \
	  $(call fail_check,hold-classes,timing failed); }
	@grep '^hold_classes:' $(HOLD_CLASSES_WORK)/timing.log
	@$(call verdict,hold-classes,$(CHECK_PYTHON) scripts/hold_classes.py --dir $(HOLD_CLASSES_WORK) \
	  --layout $(CHECK_LAYOUT) --report $(CHECKS_DIR)/hold_classes.rpt --csv $(CHECKS_DIR)/hold_classes.csv)
	@sections=$$(grep -cE '^== ($(HOLD_CLASSES_SECTIONS))$$' $(CHECKS_DIR)/hold_classes.rpt); \
	test "$$sections" -eq 6 || $(call fail_check,hold-classes,the report has $$sections of 6 sections)
	@test $$(wc -l < $(CHECKS_DIR)/hold_classes.csv) -gt 1 || $(call fail_check,hold-classes,the class table is empty)

.PHONY: hold-classes

# Hold buffers on the worst setup paths: the paths at SS in the functional
# mode, then at FF the hold path through each hold buffer on them, in each
# mode. Sign-off's own extraction of each corner is read where it exists
# (SETUP_PADS_PARASITICS), else the flow's.
SETUP_PADS_WORK = $(CHECKS_DIR)/setup_pads
SETUP_PADS_PATHS ?= 10
SETUP_PADS_PARASITICS ?= build/signoff/$(REVISION)/parasitics

# $(call setup_pads_session,CORNER,MODE)
define setup_pads_session
spef=$(SETUP_PADS_PARASITICS)/$(1).spef; [ -s $$spef ] || spef=$(HOLD_CLASSES_SPEF); \
echo "setup-pads: $(1) $(2) on $$spef"; \
PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_CORNER=$(1) CHECK_SDC=constraints/jpp_slice.$(2).sdc CHECK_NETLIST=$(HOLD_CLASSES_NETLIST) \
  CHECK_SPEF=$$spef CHECK_REPORT=$(SETUP_PADS_WORK)/$(1)_$(2).rpt CHECK_PATHS=$(SETUP_PADS_PATHS) \
  CHECK_PADS=$(SETUP_PADS_WORK)/pads.txt \
  timeout $(CHECK_TIMEOUT) $(HOLD_CLASSES_TIMER) -threads $(CHECK_THREADS) -no_splash -exit scripts/setup_pads.tcl \
  > $(SETUP_PADS_WORK)/$(1)_$(2).log 2>&1 || { tail -20 $(SETUP_PADS_WORK)/$(1)_$(2).log; exit 1; }
endef

setup-pads: SHELL := /bin/bash
setup-pads:
	@mkdir -p $(SETUP_PADS_WORK)
	@$(call need_files,setup-pads,$(HOLD_CLASSES_NETLIST) constraints/jpp_slice.func.sdc constraints/jpp_slice.shift.sdc)
	@$(call setup_pads_session,SS,func)
	$(CHECK_PYTHON) scripts/setup_pads.py --setup $(SETUP_PADS_WORK)/SS_func.rpt --list $(SETUP_PADS_WORK)/pads.txt
	@$(call setup_pads_session,FF,func)
	@$(call setup_pads_session,FF,shift)
	$(CHECK_PYTHON) scripts/setup_pads.py --setup $(SETUP_PADS_WORK)/SS_func.rpt --hold $(SETUP_PADS_WORK)/FF_func.rpt \
	  --hold-shift $(SETUP_PADS_WORK)/FF_shift.rpt | tee $(CHECKS_DIR)/setup_pads.txt

.PHONY: setup-pads
