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
HANDOFF_DB := $(HANDOFF_LAYOUT)/9_final.odb
HANDOFF_DEF := $(HANDOFF_LAYOUT)/9_final.def
HANDOFF_GDS := $(HANDOFF_LAYOUT)/jpp_slice.gds

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_RTL := rtl/jpp_slice.sv
HANDOFF_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_FILE))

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
HANDOFF_VIEWS := $(HANDOFF_DIR)/jpp_slice.gds $(HANDOFF_DIR)/jpp_slice.lef \
	$(HANDOFF_DIR)/jpp_slice.v $(HANDOFF_DIR)/jpp_slice_physical.v \
	$(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(addprefix $(HANDOFF_DIR)/sdc/,$(notdir $(HANDOFF_SDC_FILES)))
HANDOFF_CHECKS := $(foreach check,gds lef liberty sta,$(HANDOFF_WORK)/check_$(check).log)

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

# The sums of the views are written only once every check has passed.
$(HANDOFF_DIR)/handoff.sha256: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	rm -f $@
	grep -h '^PASS' $(HANDOFF_CHECKS)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) > $(@F).new && mv $(@F).new $(@F)

handoff: $(HANDOFF_DIR)/handoff.sha256

.PHONY: handoff
