# Synthesis and equivalence tools: gatesyn and eqcheck

GATESYN := gatesyn
EQCHECK := eqcheck

SYNTH_SCRIPTS := tools/synth.tcl
EQUIV_SCRIPTS := tools/eqcheck/run.sh tools/eqcheck/job.yaml.in tools/eqcheck/strip_port.py

# Versions go into the stamps, so that a new build of a tool reruns its stages.
SYNTH_VERSION = $(GATESYN) --version
EQUIV_VERSION = $(GATESYN) --version && $(EQCHECK) --version

# $(call synthesize,DIR,SDC,SOURCES) writes DIR/jpp_slice.v, its stages and reports.
# A constraint that gatesyn could not apply is only a warning there (SDC-*), so it
# fails the stage here.
define synthesize
rm -rf $(1)/stages $(1)/jpp_slice.v
$(GATESYN) $(SYNTH_SCRIPTS) $(1) $(SYNTH_THREADS) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; rm -f $(1)/jpp_slice.v; exit 1; }
if grep -E '\[SDC-[0-9]+\]' $(1)/synth.log; then rm -f $(1)/jpp_slice.v; exit 1; fi
endef

# $(call prove,DIR,NETLIST,HINTS) passes only on exit 0 of eqcheck; 1 is a difference
# and 2 no answer, which fail alike.
define prove
LIB_FILES="$(EQUIV_LIB_FILES)" EQCHECK_THREADS=$(EQUIV_THREADS) EQCHECK_BUDGET_S=$(EQUIV_BUDGET_S) \
	tools/eqcheck/run.sh $(1) $(2) $(3) $(RTL_FILES) > $(1).log 2>&1 \
	|| { grep -v 'search is at work' $(1).log | tail -20; exit 1; }
endef
include tools/remap.mk
