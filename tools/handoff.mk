# Hand-off views: laypnr, which takes OpenROAD's commands, pinned to HANDOFF_CPUS

HANDOFF_TOOL := laypnr
HANDOFF_VERSION = $(HANDOFF_TOOL) -version

# $(call handoff_run,LOG,SCRIPT) runs one script to its end with the environment set
# by the caller. A time-out (124 from timeout) fails like any other exit.
define handoff_run
timeout $(HANDOFF_TIMEOUT) taskset -c $(HANDOFF_CPUS) $(HANDOFF_TOOL) -threads $(HANDOFF_THREADS) \
	-no_splash -exit $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef
