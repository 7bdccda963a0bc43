# Power table of one revision for the chip's budget, included by the top Makefile after
# the own checks, whose inputs, simulation and analysis it shares

POWER_TABLE_DIR ?= $(CHECKS_DIR)/power_table
POWER_TABLE_SCOPE ?= $(POWER_SCOPE)
POWER_TABLE_CORNERS := SS TT FF
POWER_TABLE_TEST ?= workload
POWER_TABLE_LIMITS := $(GRADE_LIMITS)
POWER_PERIOD_NS := $(GRADE_PERIOD_NS)

# The extraction runs before the workload, so that the dump exists only while the
# corners read it. Each corner is an analysis session of its own, because the kit's
# corners share cell names.
power-table: SHELL := /bin/bash
power-table: cell-models
	@mkdir -p $(POWER_TABLE_DIR)
	@$(call need_files,power-table,$(CHECK_NETLIST) $(CHECK_DB) $(CHECK_BENCH) constraints/jpp_slice.func.sdc $(POWER_TABLE_LIMITS))
	@test -n "$(POWER_PERIOD_NS)" || $(call fail_check,power-table,no core period for grade $(GRADE))
	{ $(SIM_VERSION); $(ANALYSIS_VERSION); } > $(POWER_TABLE_DIR)/version.txt
	rm -rf $(POWER_TABLE_DIR)/workload.vcd $(POWER_TABLE_DIR)/power_table.* $(addprefix $(POWER_TABLE_DIR)/,$(POWER_TABLE_CORNERS))
	$(call extract_parasitics,power-table,$(POWER_TABLE_DIR))
	$(call simulate,$(POWER_TABLE_DIR)/workload.log,jpp_slice_tb activity_dump,$(CHECK_NETLIST) $(SRAM_MODEL) $(CELL_MODELS) \
	  $(CHECK_BENCH) scripts/activity_dump.sv,+test=$(POWER_TABLE_TEST) +seed=1 +period_ns=$(POWER_PERIOD_NS) +activity_vcd=$(POWER_TABLE_DIR)/workload.vcd)
	@test "$$(cat $(POWER_TABLE_DIR)/workload.log.status)" = 0 || { tail -20 $(POWER_TABLE_DIR)/workload.log; \
	  rm -f $(POWER_TABLE_DIR)/workload.vcd; $(call fail_check,power-table,the workload failed on the netlist); }
	@grep '^FIGURE' $(POWER_TABLE_DIR)/workload.log
	@for corner in $(POWER_TABLE_CORNERS); do \
	  mkdir -p $(POWER_TABLE_DIR)/$$corner; \
	  echo "power-table: $$corner"; \
	  $(CHECK_ENV) CHECK_CORNER=$$corner CHECK_SDC=constraints/jpp_slice.func.sdc CHECK_SPEF=$(POWER_TABLE_DIR)/jpp_slice.spef \
	    CHECK_BENCH_LOG=$(POWER_TABLE_DIR)/workload.log CHECK_VCD=$(POWER_TABLE_DIR)/workload.vcd \
	    CHECK_REPORT_DIR=$(POWER_TABLE_DIR)/$$corner CHECK_SCOPE=$(POWER_TABLE_SCOPE) CHECK_MACRO=$(MACRO_MASTER) \
	    CHECK_ACTIVITY_READER=$(ACTIVITY_READER) $(call analyze,$(POWER_TABLE_DIR)/$$corner/power.log,scripts/power_table.tcl) \
	    || { tail -20 $(POWER_TABLE_DIR)/$$corner/power.log; rm -f $(POWER_TABLE_DIR)/workload.vcd; \
	      $(call fail_check,power-table,power analysis failed at $$corner); }; \
	  grep -E '^(idle_power|power_table):' $(POWER_TABLE_DIR)/$$corner/power.log; \
	done
	rm -f $(POWER_TABLE_DIR)/workload.vcd
	$(CHECK_PYTHON) scripts/power_table.py --revision $(REVISION) --layout $(CHECK_LAYOUT) --stage $(basename $(notdir $(CHECK_DB))) \
	  --bench-log $(POWER_TABLE_DIR)/workload.log --limits $(POWER_TABLE_LIMITS) --macro $(MACRO_MASTER) \
	  --period-ns $(POWER_PERIOD_NS) --csv $(POWER_TABLE_DIR)/power_table.csv --rst $(POWER_TABLE_DIR)/power_table.rst \
	  $(foreach corner,$(POWER_TABLE_CORNERS),$(corner)=$(POWER_TABLE_DIR)/$(corner)) \
	  || $(call fail_check,power-table,the table could not be written)

.PHONY: power-table
