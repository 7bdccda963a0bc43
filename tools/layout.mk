# Place and route tool: laypnr, which takes OpenROAD's commands

LAYOUT_THREADS ?= 8
LAYOUT_TOOL := laypnr

# The version goes into the stage stamps, so that a new build reruns them.
LAYOUT_VERSION = $(LAYOUT_TOOL) -version

# LAYOUT_RUN LOG SCRIPT runs one stage script to its end and keeps its log.
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log

# Simulator: poppy, for the workload's activity on the routed netlist
LAYOUT_SIM_TOOL := poppy

# $(call simulate_workload,LOG,VCD,FILES) runs the testbench's workload on the
# netlist with the activity dump as a second top. poppy exits 1 on a failed check.
define simulate_workload
$(LAYOUT_SIM_TOOL) --version > $(1)
$(LAYOUT_SIM_TOOL) sim --top jpp_slice_tb --top activity_dump -nospecify --timescale 1ns/1ps \
	--threads $(LAYOUT_THREADS) --build-threads $(LAYOUT_THREADS) --seed 1 $(3) \
	+test=workload +period_ns=$(WORKLOAD_PERIOD_NS) +activity_vcd=$(abspath $(2)) >> $(1) 2>&1 \
	|| { tail -20 $(1); rm -f $(2); exit 1; }
grep -qx 'BENCH PASS' $(1) || { tail -20 $(1); rm -f $(2); exit 1; }
endef

# laypnr's own commands, behind procedures that the layout stages call
LAYOUT_HOOKS := tools/layout_hooks.tcl tools/read_activity.tcl
