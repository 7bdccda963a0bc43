# Place and route tool: laypnr, which takes OpenROAD's commands

LAYOUT_THREADS ?= 8
LAYOUT_TOOL := laypnr

# The version goes into the stage stamps, so that a new build reruns them.
LAYOUT_VERSION = $(LAYOUT_TOOL) -version

# LAYOUT_RUN LOG SCRIPT runs one stage script to its end and keeps its log.
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log
