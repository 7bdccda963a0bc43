# Trial of the 1200 MHz grade: the 2.0 RTL synthesized, placed and routed at
# the grade's constraints (constraints/trial_1200) in a build folder of its
# own, with scan flops, clock gates, derates and uncertainty in. Every
# endpoint's setup slack at SS is reported at the spare stage (placed, before
# repair), after placement and repair, and on the routed layout's extraction.
# The finish stage is not run, since it stops on the SLVT share.
TRIAL_REVISION ?= base
TRIAL_BUILD := build/trial_1200/$(TRIAL_REVISION)
TRIAL_SDC := constraints/trial_1200/jpp_slice.flow.sdc

trial-1200:
	$(MAKE) REVISION=$(TRIAL_REVISION) BUILD=$(TRIAL_BUILD) SDC_FLOW=$(TRIAL_SDC) \
	  SDC_OWN="$(wildcard constraints/trial_1200/*.sdc)" synth layout-route
	for stage in 5_spare 6_place 8_route; do \
	  $(MAKE) REVISION=$(TRIAL_REVISION) BUILD=$(TRIAL_BUILD) SDC_FLOW=$(TRIAL_SDC) \
	    SDC_OWN="$(wildcard constraints/trial_1200/*.sdc)" TRIAL_STAGE=$$stage trial-report || exit 1; done

TRIAL_STAGE ?= 6_place
trial-report:
	TRIAL_STAGE=$(TRIAL_STAGE) TRIAL_SLACKS=$(abspath $(LAYOUT_BUILD))/trial_slacks_$(TRIAL_STAGE).txt \
	  TRIAL_PATHS=$(abspath $(LAYOUT_BUILD))/trial_paths_$(TRIAL_STAGE).rpt \
	  $(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_BUILD)/trial_report_$(TRIAL_STAGE).log flow/trial_report.tcl
	python3 scripts/trial_summary.py $(LAYOUT_BUILD)/trial_slacks_$(TRIAL_STAGE).txt \
	  | tee $(LAYOUT_BUILD)/trial_summary_$(TRIAL_STAGE).txt

.PHONY: trial-1200 trial-report
