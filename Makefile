# jpp_slice: synthesis, equivalence and layout. Tools are named in tools/.

REVISION ?= base
# the machine's OpenROAD flow scripts, for the kit's platform files
FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600

BUILD := build/$(REVISION)
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/jpp_slice.v
EQUIV_DIR := $(BUILD)/equiv
PLACED_NETLIST ?= $(BUILD)/layout/6_place.v

# sources, in the order of the design file
DESIGN_FILE := designs/jpp_slice-$(REVISION).json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
ifeq ($(RTL_FILES),)
$(error no RTL files in $(DESIGN_FILE))
endif

# speed grade of the constraints that synthesis, the layout and the own checks
# read (constraints/jpp_slice.func_timing.sdc holds each grade's figures), and
# its core period in ns for the simulations that give activity
GRADE ?= 1066.7
export JPP_GRADE := $(GRADE)
GRADE_PERIOD_NS := $(shell awk -v grade=$(GRADE) '$$1 == grade && NF == 6 {gsub(/[{}]/, ""); print $$2 / 1000}' \
	constraints/jpp_slice.func_timing.sdc)
ifeq ($(GRADE_PERIOD_NS),)
$(error no speed grade $(GRADE) in constraints/jpp_slice.func_timing.sdc)
endif
GRADE_LIMITS := signoff/jpp_slice$(if $(filter 1200,$(GRADE)),_g1200).limits.toml

SDC_FLOW := constraints/jpp_slice.flow.sdc
SDC_OWN := $(wildcard constraints/*.sdc)
SDC_FILES := $(SDC_OWN) /opt/signoff/sdc.tcl

# slow corner, RVT and LVT; the macro's view is in ns and pF, so it comes last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_FILES := $(foreach vt,RVT LVT,\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeram7_64x256.lib
export LIB_FILES

# the layout frees SLVT cells, so the equivalence check reads that flavour too
EQUIV_LIB_FILES := $(LIB_FILES) $(foreach kind,INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(kind))

all: synth

include tools/tools.mk
-include flow/flow.mk
include signoff/checks.mk
include flow/hold_classes.mk
include flow/power.mk
-include flow/handoff.mk
include flow/release13.mk
include flow/eco_metal.mk
include tools/remap.mk
include flow/trial.mk
-include tests/unit/unit.mk

# A stage reruns when the content of its inputs changes. Its stamp holds their sha256
# sums and is rewritten only when these differ, so a new date alone changes nothing.
# $(call refresh_stamp,STAMP,FILES,VERSION_COMMAND)
define refresh_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && $(3) && echo "speed grade $(GRADE)"; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# A stage reads copies of its files, and fails unless each copy matches its sum in the
# stamp, so that a file edited while the stage starts can't slip in unseen.
# $(call snapshot,DIR,STAMP,FILES)
define snapshot
rm -rf $(1) && mkdir -p $(1) && cp --parents $(3) $(1)
cd $(1) && sha256sum $(3) | while read -r sum path; do \
	grep -qxF "$$sum  $$path" $(abspath $(2)) || { echo "$$path changed during make, run it again"; exit 1; }; done
endef

# synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call refresh_stamp,$@,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPTS) $(LIB_FILES),$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call snapshot,$(SYNTH_DIR)/src,$<,$(RTL_FILES) $(SDC_OWN))
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/src/$(SDC_FLOW),$(addprefix $(SYNTH_DIR)/src/,$(RTL_FILES)))
	cat $(SYNTH_DIR)/cell_counts.rpt $(SYNTH_DIR)/timing_summary.rpt

synth: $(SYNTH_NETLIST)

# Draws of synthesis: the same sources and constraints with seeds 0 to
# SYNTH_DRAWS - 1, to judge a size or slack difference against the spread of
# synthesis. DRAW_SOURCES names another tree that holds the same RTL files.
SYNTH_DRAWS ?= 5
DRAW_SOURCES ?= .
DRAW_DIR ?= $(BUILD)/synth_draws
DRAW_SEED ?= 0

synth-draws:
	rm -rf $(DRAW_DIR) && mkdir -p $(DRAW_DIR)/src
	cd $(DRAW_SOURCES) && cp --parents $(RTL_FILES) $(abspath $(DRAW_DIR))/src
	cp --parents $(SDC_OWN) $(DRAW_DIR)/src
	for seed in $$(seq 0 $$(($(SYNTH_DRAWS) - 1))); do $(MAKE) --no-print-directory synth-draw DRAW_SEED=$$seed || exit 1; done
	@for seed in $$(seq 0 $$(($(SYNTH_DRAWS) - 1))); do \
	  echo "seed $$seed: $$(head -1 $(DRAW_DIR)/seed_$$seed/cell_counts.rpt | tr -s ' '), $$(head -1 $(DRAW_DIR)/seed_$$seed/timing_summary.rpt)"; \
	done | tee $(DRAW_DIR)/draws.txt

synth-draw: export SYNTH_SEED = $(DRAW_SEED)
synth-draw:
	mkdir -p $(DRAW_DIR)/seed_$(DRAW_SEED)
	$(call synthesize,$(DRAW_DIR)/seed_$(DRAW_SEED),$(DRAW_DIR)/src/$(SDC_FLOW),$(addprefix $(DRAW_DIR)/src/,$(RTL_FILES)))

.PHONY: synth-draws synth-draw

# constraints on the synthesized netlist, each mode alone at each grade
# Warning 1212 is the kit's Liberty, and 1521 the gates' test enables that the shift
# constraints hold low against the propagated scan_en.
SDC_GRADES := 1066.7 1200
SDC_CHECKS := $(foreach mode,func shift flow,$(foreach grade,$(SDC_GRADES),$(SYNTH_DIR)/sdc_check_$(mode)@$(grade).log))

$(SYNTH_DIR)/sdc.sha256: $(SYNTH_NETLIST) FORCE
	$(call refresh_stamp,$@,$(SYNTH_NETLIST) $(SDC_FILES) constraints/check.tcl,sta -version)

$(SYNTH_DIR)/sdc_check_%.log: $(SYNTH_DIR)/sdc.sha256
	JPP_GRADE=$(word 2,$(subst @, ,$*)) NETLIST=$(SYNTH_NETLIST) SDC=constraints/jpp_slice.$(word 1,$(subst @, ,$*)).sdc \
		sta -no_init -exit constraints/check.tcl \
		> $@.new 2>&1 || { grep -v '^Warning 1212' $@.new | tail -30; exit 1; }
	if grep -E '^(Error|Warning)' $@.new | grep -vE '^Warning (1212|1521):'; then exit 1; fi
	mv $@.new $@

sdc-check: $(SDC_CHECKS)

# equivalence with the RTL
$(EQUIV_DIR)/synth.sha256: $(SYNTH_NETLIST) FORCE
	$(call refresh_stamp,$@,$(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPTS) $(LIB_FILES),$(EQUIV_VERSION))

$(EQUIV_DIR)/synth.pass: $(EQUIV_DIR)/synth.sha256
	rm -f $@
	$(call snapshot,$(EQUIV_DIR)/synth/src,$<,$(SYNTH_NETLIST) $(RTL_FILES))
	$(call prove,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

$(EQUIV_DIR)/placed.sha256: $(PLACED_NETLIST) FORCE
	$(call refresh_stamp,$@,$(PLACED_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPTS) $(EQUIV_LIB_FILES),$(EQUIV_VERSION))

$(EQUIV_DIR)/placed.pass: $(EQUIV_DIR)/placed.sha256
	rm -f $@
	$(call snapshot,$(EQUIV_DIR)/placed/src,$<,$(PLACED_NETLIST) $(RTL_FILES))
	$(call prove,$(EQUIV_DIR)/placed,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

equiv-synth: $(EQUIV_DIR)/synth.pass
equiv-placed: $(EQUIV_DIR)/placed.pass

.PHONY: all synth sdc-check equiv-synth equiv-placed FORCE
FORCE:

# Pictures of the routed layout for runs/images, reduced to 900 pixels and a
# palette with ImageMagick, and the floorplan picture as drawn
RUN_IMAGES := final final_congestion final_density

run-images: layout-images
	for image in $(RUN_IMAGES); do \
	  convert $(LAYOUT_BUILD)/images/9_$$image.png -resize 900x -colors 256 PNG8:runs/images/$(REVISION)_$$image.png; \
	done
	cp $(LAYOUT_BUILD)/images/floorplan.png runs/images/$(REVISION)_floorplan.png

.PHONY: run-images

# landing checks: model, vectors, unit benches, the testbench under sign-off,
# the flow through placement, equivalence of the placed netlist, synthesis of the
# final revision, the constraints of each mode at both grades on both revisions'
# netlists, and the early sign-off of all four levels: base on its placement,
# final on its synthesized netlist
SIGNOFF_JOBS ?= 4
CI_DIR := build/ci
CI_FINAL_NETLIST := build/final/synth/jpp_slice.v
CI_EARLY := early-base early-base-g1200 early-final early-final-g1200

ci:
	python3 -m unittest discover -s model
	python3 model/gen_vectors.py --check
	$(MAKE) unit
	signoff run signoff/jpp_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function-base
	signoff run signoff/jpp_slice.toml -D revision=final --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function-final
	signoff run signoff/jpp_slice_g1200.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function-base-g1200
	signoff run signoff/jpp_slice_g1200.toml -D revision=final --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function-final-g1200
	$(MAKE) sdc-check layout-place layout-check equiv-placed
	$(MAKE) -j 6 --output-sync=target REVISION=final synth sdc-check
	$(MAKE) -j 3 --output-sync=target $(addprefix ci-,$(CI_EARLY))
	@echo "ci: 13 passed, 0 failed"

# each early sign-off in a folder of its own: the level's configuration from the
# grade, and base's placement or final's synthesized netlist; three at a time, the two
# placements first, since each takes about twice as long as a netlist
ci-early-base ci-early-base-g1200: CI_EARLY_INPUT = $(LAYOUT_BUILD)/6_place.def
ci-early-final ci-early-final-g1200: CI_EARLY_INPUT = $(CI_FINAL_NETLIST) -D revision=final
ci-early-base ci-early-final: CI_EARLY_LEVEL = signoff/jpp_slice.toml
ci-early-base-g1200 ci-early-final-g1200: CI_EARLY_LEVEL = signoff/jpp_slice_g1200.toml

$(addprefix ci-,$(CI_EARLY)):
	signoff run $(CI_EARLY_LEVEL) --early $(CI_EARLY_INPUT) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/$(@:ci-%=%)

.PHONY: $(addprefix ci-,$(CI_EARLY))
.PHONY: ci

# every result from the committed files to GDS and the hand-off views, then
# the sign-off command and the project's own checks, revision by revision.
# The base revision is held to release 1.3's base floorplan, which is built
# from the history, and the final revision to the base layout, so base comes
# first. The routed DEF files are then checked against their records.
# SIGNOFF_LEVELS selects fewer levels for a working run.
SIGNOFF_LEVELS ?= base final

signoff:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  case $$level in \
	    base|final) $(MAKE) REVISION=$$level signoff-revision || status=1;; \
	    *) echo "signoff: no level $$level"; status=1;; \
	  esac; \
	done; \
	$(MAKE) layout-sums SIGNOFF_LEVELS="$(SIGNOFF_LEVELS)" || status=1; \
	exit $$status

# The routed DEF of each level that has a record must match it.
LAYOUT_SUMS := runs/layout_sums.txt

layout-sums:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  def=build/$$level/layout/9_final.def; \
	  record=$$(awk -v path=$$def '$$2 == path {print $$1}' $(LAYOUT_SUMS)); \
	  if [ -z "$$record" ]; then echo "FAIL $$def has no record in $(LAYOUT_SUMS)"; status=1; \
	  elif [ ! -s $$def ]; then echo "FAIL $$def is missing"; status=1; \
	  elif [ "$$(sha256sum < $$def | cut -d' ' -f1)" != "$$record" ]; then echo "FAIL $$def differs from its record"; status=1; \
	  else echo "PASS $$def matches its record"; fi; \
	done; exit $$status

# SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=

# The hand-off's timing sessions are independent of each other, so they run
# side by side on every core.
HANDOFF_JOBS ?= 6
HANDOFF_ALL_CPUS := 0-$(shell expr $$(nproc) - 1)

signoff-revision:
	$(if $(filter base,$(REVISION)),$(MAKE) release13-floorplan)
	$(MAKE) synth layout-final layout-gds layout-images
	$(MAKE) -j $(HANDOFF_JOBS) handoff HANDOFF_CPUS=$(HANDOFF_ALL_CPUS)
	@status=0; \
	signoff run signoff/jpp_slice.toml -D revision=$(REVISION) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/$(REVISION) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

.PHONY: signoff signoff-revision layout-sums

