# Extraction, timing and power of the project's own checks: laypnr, which takes
# OpenROAD's commands and reads the layout's own database

ANALYSIS_TOOL := laypnr
ANALYSIS_VERSION = $(ANALYSIS_TOOL) -version

# $(call analyze,LOG,SCRIPT) runs one script to its end with the environment set by the caller.
analyze = timeout $(CHECK_TIMEOUT) $(ANALYSIS_TOOL) -threads $(CHECK_THREADS) -no_splash -exit $(2) > $(1) 2>&1

# laypnr's own way to read one window of a dump, sourced by the power check
ACTIVITY_READER := tools/read_activity.tcl
