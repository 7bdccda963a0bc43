# Hand-off views of the routed block for chip integration, included by the top Makefile

include tools/handoff.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_BUILD ?= $(BUILD)/layout

HANDOFF_THREADS ?= 2
HANDOFF_CPUS ?= 0,1
HANDOFF_TIMEOUT ?= 1800

# The views are taken from HANDOFF_LAYOUT, the layout folder of the revision unless
# given. A folder other than LAYOUT_BUILD has no rule here, so make then takes its
# files as they are.
HANDOFF_LAYOUT ?= $(LAYOUT_BUILD)
HANDOFF_STAGE ?= 9_final
HANDOFF_DB := $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).odb
HANDOFF_DEF := $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).def
HANDOFF_GDS := $(HANDOFF_LAYOUT)/jpp_slice.gds

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_RTL := rtl/jpp_slice.sv
HANDOFF_PERIOD_NS := $(GRADE_PERIOD_NS)

# slow corner cells for the netlist, the macro's view last
HANDOFF_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
HANDOFF_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach kind,\
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(HANDOFF_LIB_DIR)/asap7sc7p5t_$(kind))) \
	$(HANDOFF_LIB_DIR)/fakeram7_64x256.lib

# sign-off constraints by mode, and the functional ones that the models are written from
HANDOFF_SDC_FILES := constraints/jpp_slice.func.sdc constraints/jpp_slice.func_timing.sdc \
	constraints/jpp_slice.shift.sdc
HANDOFF_MODEL_SDC := constraints/jpp_slice.func.sdc constraints/jpp_slice.func_timing.sdc

HANDOFF_ENV = FLOW_DIR=$(abspath flow) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	LAYOUT_DB=$(abspath $(HANDOFF_DB)) \
	HANDOFF_CELL_LIBS="$(HANDOFF_CELL_LIBS)"

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jpp_slice_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jpp_slice_$(corner).spef)
HANDOFF_SIGNOFF_SDC := $(addprefix $(HANDOFF_DIR)/sdc/,$(notdir $(HANDOFF_SDC_FILES)))

# standalone constraints, one file for each mode and corner
HANDOFF_MODES := func shift
HANDOFF_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_STANDALONE_DIR := $(HANDOFF_DIR)/sdc_standalone
HANDOFF_STANDALONE := $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_STANDALONE_DIR)/jpp_slice.$(pair).sdc)
HANDOFF_SDC_WORK := $(HANDOFF_WORK)/sdc
HANDOFF_SLACKS := $(foreach kind,signoff standalone,$(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_SDC_WORK)/$(kind)_$(pair).slacks))

HANDOFF_VIEWS := $(HANDOFF_DIR)/jpp_slice.gds $(HANDOFF_DIR)/jpp_slice.lef \
	$(HANDOFF_DIR)/jpp_slice.v $(HANDOFF_DIR)/jpp_slice_physical.v \
	$(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SIGNOFF_SDC) $(HANDOFF_STANDALONE)
HANDOFF_CHECKS := $(foreach check,gds lef liberty sta sdc,$(HANDOFF_WORK)/check_$(check).log)

$(HANDOFF_WORK)/inputs.sha256: FORCE
	$(call refresh_stamp,$@,flow/handoff.tcl flow/handoff_timing.tcl flow/settings.tcl,$(HANDOFF_VERSION))

# ports of the RTL, one bit a line
$(HANDOFF_WORK)/ports.txt: $(HANDOFF_RTL) flow/handoff_check.py
	@mkdir -p $(@D)
	python3 flow/handoff_check.py ports $(HANDOFF_RTL) $@

# The models are written from the functional constraints without their driving
# cells, because the model would count the clock port's driver into every arc.
$(HANDOFF_WORK)/model_sdc/jpp_slice.func.sdc: $(HANDOFF_MODEL_SDC) flow/handoff_check.py
	@mkdir -p $(@D)
	python3 flow/handoff_check.py model-sdc --out $(@D) $(HANDOFF_MODEL_SDC)
	if grep -n set_driving_cell $(@D)/*.sdc; then rm -f $@; exit 1; fi

# abstract and netlists
$(HANDOFF_DIR)/jpp_slice.lef $(HANDOFF_DIR)/jpp_slice.v $(HANDOFF_DIR)/jpp_slice_physical.v &: \
		$(HANDOFF_WORK)/inputs.sha256 $(HANDOFF_DB)
	$(HANDOFF_ENV) $(call handoff_run,$(HANDOFF_WORK)/layout.log,flow/handoff.tcl)

# Each corner is written in a session of its own, so that no model can take another
# corner's delays.
$(HANDOFF_DIR)/jpp_slice_%.lib $(HANDOFF_DIR)/jpp_slice_%.spef: $(HANDOFF_WORK)/inputs.sha256 $(HANDOFF_DB) \
		$(HANDOFF_WORK)/model_sdc/jpp_slice.func.sdc
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/model_sdc/jpp_slice.func.sdc) \
		$(call handoff_run,$(HANDOFF_WORK)/timing_$*.log,flow/handoff_timing.tcl)

$(HANDOFF_DIR)/jpp_slice.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The standalone constraints are written in openroad, as sign-off times the
# layout there. In the layout tool's session the budget script takes its other
# branch, which chose other reference registers and a mean arrival 16 ps
# earlier at SS on the base layout.
$(HANDOFF_WORK)/sdc_inputs.sha256: FORCE
	$(call refresh_stamp,$@,flow/handoff_sdc.tcl flow/handoff_libraries.tcl flow/settings.tcl /opt/signoff/sdc.tcl,openroad -version)

# $(call handoff_standalone,MODE,CORNER)
# Warning 1212 is the kit's Liberty, and 1521 the gates' test enables that the
# shift constraints hold low against the propagated scan_en.
define handoff_standalone
$(HANDOFF_STANDALONE_DIR)/jpp_slice.$(1)_$(2).sdc: $(HANDOFF_WORK)/sdc_inputs.sha256 $(HANDOFF_DEF) \
		$(HANDOFF_DIR)/jpp_slice_$(2).spef $(HANDOFF_SIGNOFF_SDC)
	@mkdir -p $$(@D) $(HANDOFF_SDC_WORK)
	$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/sdc/jpp_slice.$(1).sdc \
		LAYOUT_DEF=$(HANDOFF_DEF) HANDOFF_LAYOUT_NAME=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_DIR)/jpp_slice_$(2).spef \
		HANDOFF_SDC_OUT=$$@ timeout $(HANDOFF_TIMEOUT) taskset -c $(HANDOFF_CPUS) \
		openroad -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff_sdc.tcl \
		> $(HANDOFF_SDC_WORK)/generate_$(1)_$(2).log 2>&1 \
		|| { grep -v STA-1212 $(HANDOFF_SDC_WORK)/generate_$(1)_$(2).log | tail -20; rm -f $$@; exit 1; }
	if grep -E '^(\[ERROR|\[WARNING|Error)' $(HANDOFF_SDC_WORK)/generate_$(1)_$(2).log | grep -vE 'STA-(1212|1521)\]'; then \
		rm -f $$@; exit 1; fi
	grep '^handoff:' $(HANDOFF_SDC_WORK)/generate_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_standalone,$(mode),$(corner)))))

# checks
# A failed check takes its log and the sums of the views away, so that no earlier
# pass stands for the new views.
handoff_failed = rm -f $@ $(HANDOFF_DIR)/handoff.sha256; exit 1

$(HANDOFF_WORK)/check_gds.log: $(HANDOFF_DIR)/jpp_slice.gds $(HANDOFF_DEF) flow/handoff_check.py
	$(PYTHON_EXE) flow/handoff_check.py gds --def $(HANDOFF_DEF) $< > $@.new 2>&1 || { cat $@.new; $(handoff_failed); }
	mv $@.new $@

$(HANDOFF_WORK)/check_lef.log: $(HANDOFF_DIR)/jpp_slice.lef $(HANDOFF_WORK)/ports.txt $(HANDOFF_DEF) flow/handoff_check.py
	python3 flow/handoff_check.py lef --ports $(HANDOFF_WORK)/ports.txt --def $(HANDOFF_DEF) $< \
		> $@.new 2>&1 || { cat $@.new; $(handoff_failed); }
	mv $@.new $@

$(HANDOFF_WORK)/check_liberty.log: $(HANDOFF_LIBS) $(HANDOFF_WORK)/ports.txt flow/handoff_check.py
	python3 flow/handoff_check.py liberty --ports $(HANDOFF_WORK)/ports.txt --period-ns $(HANDOFF_PERIOD_NS) \
		$(HANDOFF_LIBS) > $@.new 2>&1 || { cat $@.new; $(handoff_failed); }
	mv $@.new $@

# The timer reads every model, then the netlist with each corner's parasitics.
# Warning 1212 is the kit's Liberty.
$(HANDOFF_WORK)/check_sta.log: $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_DIR)/jpp_slice.v \
		$(HANDOFF_WORK)/ports.txt flow/handoff_check.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PORTS=$(HANDOFF_WORK)/ports.txt HANDOFF_CELL_LIBS="$(HANDOFF_CELL_LIBS)" \
		timeout $(HANDOFF_TIMEOUT) taskset -c $(HANDOFF_CPUS) sta -no_init -exit flow/handoff_check.tcl \
		> $@.new 2>&1 || { grep -v '^Warning 1212' $@.new | tail -30; $(handoff_failed); }
	if grep -E '^(Error|Warning)' $@.new | grep -v '^Warning 1212:'; then $(handoff_failed); fi
	mv $@.new $@

# Each mode and corner is timed on the routed netlist and the hand-off's SPEF
# twice, each in a session of its own: once with the sign-off constraints and
# the budget script, and once with the standalone ones, in a session that must
# end without any of the budget script's procedures. The sessions run in
# openroad, because in sta the budget script counts the macros' clock pins
# into the mean, which moved the reference register and the port slack by up
# to 1 ps against sign-off.
$(HANDOFF_WORK)/sdc_check_inputs.sha256: FORCE
	$(call refresh_stamp,$@,flow/handoff_sdc_check.tcl flow/handoff_libraries.tcl flow/settings.tcl /opt/signoff/sdc.tcl,openroad -version)

# $(call handoff_slack_run,SLACKS,KIND,CORNER,SDC) writes SLACKS and its log beside it
handoff_slack_run = FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_CORNER=$(3) \
	HANDOFF_SDC_KIND=$(2) HANDOFF_SDC=$(4) HANDOFF_NETLIST=$(HANDOFF_DIR)/jpp_slice.v \
	HANDOFF_SPEF=$(HANDOFF_DIR)/jpp_slice_$(3).spef HANDOFF_SLACKS=$(1) \
	timeout $(HANDOFF_TIMEOUT) taskset -c $(HANDOFF_CPUS) openroad -threads $(HANDOFF_THREADS) -no_splash \
	-exit flow/handoff_sdc_check.tcl > $(1:.slacks=.log) 2>&1

# $(call handoff_slack_session,KIND,MODE,CORNER,SDC,PREREQUISITES)
define handoff_slack_session
$(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3).slacks: $(HANDOFF_WORK)/sdc_check_inputs.sha256 $(HANDOFF_DIR)/jpp_slice.v \
		$(HANDOFF_DIR)/jpp_slice_$(3).spef $(5)
	@mkdir -p $$(@D)
	$$(call handoff_slack_run,$$@,$(1),$(3),$(4)) \
		|| { grep -v STA-1212 $$(@:.slacks=.log) | tail -20; $$(handoff_failed); }
	if grep -E '^(\[ERROR|\[WARNING|Error)' $$(@:.slacks=.log) | grep -vE 'STA-(1212|1521)\]'; then $$(handoff_failed); fi
	grep '^handoff:' $$(@:.slacks=.log)
endef
handoff_signoff_sdc = $(HANDOFF_DIR)/sdc/jpp_slice.$(1).sdc
handoff_standalone_sdc = $(HANDOFF_STANDALONE_DIR)/jpp_slice.$(1)_$(2).sdc
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_slack_session,signoff,$(mode),$(corner),$(call handoff_signoff_sdc,$(mode)),$(HANDOFF_SIGNOFF_SDC)))\
	$(eval $(call handoff_slack_session,standalone,$(mode),$(corner),$(call handoff_standalone_sdc,$(mode),$(corner)),$(call handoff_standalone_sdc,$(mode),$(corner))))))

# $(call handoff_compare,SIGNOFF_DIR,STANDALONE_DIR,SDC_DIR,MODES,CORNERS)
handoff_compare = python3 flow/handoff_check.py sdc --signoff-dir $(1) --standalone-dir $(2) --sdc-dir $(3) \
	--modes $(4) --corners $(5)

$(HANDOFF_WORK)/check_sdc.log: $(HANDOFF_STANDALONE) $(HANDOFF_SLACKS) flow/handoff_check.py
	$(call handoff_compare,$(HANDOFF_SDC_WORK),$(HANDOFF_SDC_WORK),$(HANDOFF_STANDALONE_DIR),$(HANDOFF_MODES),$(HANDOFF_CORNERS)) \
		> $@.new 2>&1 || { cat $@.new; $(handoff_failed); }
	mv $@.new $@
	cat $@

# Negative run of the comparison on the functional mode at SS. Each fault must
# fail it: one output delay 5 ps later, one input budget line dropped, and the
# budget script sourced, which the standalone session must also refuse.
HANDOFF_NEGATIVE := $(HANDOFF_WORK)/negative
HANDOFF_NEGATIVE_SDC := $(HANDOFF_STANDALONE_DIR)/jpp_slice.func_ss.sdc

handoff-negative: $(HANDOFF_NEGATIVE_SDC) $(HANDOFF_SDC_WORK)/signoff_func_ss.slacks \
		$(HANDOFF_SDC_WORK)/standalone_func_ss.slacks
	rm -rf $(HANDOFF_NEGATIVE)
	@status=0; for fault in shift drop sourced; do \
	  dir=$(HANDOFF_NEGATIVE)/$$fault; mkdir -p $$dir; \
	  python3 flow/handoff_check.py break-sdc --fault $$fault --out $$dir/jpp_slice.func_ss.sdc \
	    $(HANDOFF_NEGATIVE_SDC) || exit 1; \
	  case $$fault in \
	    shift) evidence='func ss: req_ready setup slack';; \
	    drop) evidence='func ss: .* setup slack';; \
	    sourced) evidence='func ss: .*mentions /opt/signoff';; \
	  esac; \
	  if $(call handoff_slack_run,$$dir/standalone_func_ss.slacks,standalone,ss,$$dir/jpp_slice.func_ss.sdc); then \
	    session=ran; \
	  else \
	    session=refused; grep -E '^(\[ERROR|Error)' $$dir/standalone_func_ss.log; \
	    cp $(HANDOFF_SDC_WORK)/standalone_func_ss.slacks $$dir/; \
	  fi; \
	  if [ $$fault = sourced ] && [ $$session = ran ]; then \
	    echo "handoff-negative: $$fault: the standalone session took the budget script"; status=1; \
	  fi; \
	  if $(call handoff_compare,$(HANDOFF_SDC_WORK),$$dir,$$dir,func,ss) > $$dir/check_sdc.log 2>&1; then \
	    echo "handoff-negative: $$fault: the comparison passed"; status=1; \
	  elif grep -qE "^FAIL sdc: $$evidence" $$dir/check_sdc.log; then \
	    cat $$dir/check_sdc.log; \
	    echo "handoff-negative: $$fault: session $$session, comparison failed as it must"; \
	  else \
	    cat $$dir/check_sdc.log; echo "handoff-negative: $$fault: the comparison failed for another reason"; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "handoff-negative: every fault failed the comparison"; fi; exit $$status

.PHONY: handoff-negative

# The sums of the views are written only once every check has passed.
$(HANDOFF_DIR)/handoff.sha256: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	rm -f $@
	grep -h '^PASS' $(HANDOFF_CHECKS)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) > $(@F).new && mv $(@F).new $(@F)

handoff: $(HANDOFF_DIR)/handoff.sha256

.PHONY: handoff
