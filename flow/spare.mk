# Spare cell islands on the ECO 1 layouts: the base-layer databases of release 1.3

SPARE_DIR := build/spare
SPARE_LAYOUT := $(SPARE_DIR)/$(REVISION)/layout
SPARE_START := $(ECO1_LAYOUT)
SPARE_SIGNOFF := build/signoff/spare-$(REVISION)
SPARE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)

# island places and mixes, from the start layout
$(SPARE_LAYOUT)/islands.tcl: $(SPARE_START)/10_eco.def scripts/spare_islands.py scripts/layout_def.py
	@mkdir -p $(@D)
	python3 scripts/spare_islands.py --def $(SPARE_START)/10_eco.def $(addprefix --lef ,$(SPARE_LEFS)) \
	  --tcl $@.new --json $(@D)/islands.json
	mv $@.new $@

$(SPARE_LAYOUT)/10_eco.odb: $(SPARE_START)/10_eco.odb
	@mkdir -p $(@D)
	cp $< $@

SPARE_ENV = $(ECO1_ENV) LAYOUT_DIR=$(abspath $(SPARE_LAYOUT)) SPARE_PLAN=$(abspath $(SPARE_LAYOUT)/islands.tcl)

$(SPARE_LAYOUT)/stamps/spare.sha256: FORCE
	$(call refresh_stamp,$@,flow/spare.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSION))

$(SPARE_LAYOUT)/11_spare_place.odb $(SPARE_LAYOUT)/11_spare_place.def $(SPARE_LAYOUT)/spare_nets.txt &: $(SPARE_LAYOUT)/stamps/spare.sha256 $(SPARE_LAYOUT)/10_eco.odb $(SPARE_LAYOUT)/islands.tcl
	$(SPARE_ENV) $(LAYOUT_RUN) $(SPARE_LAYOUT)/11_spare_place.log flow/spare.tcl

# the tie nets, routed with every other net held, and spliced in. They stay
# on M2 and M3: on M4 the register island's ties ran beside two nets of the
# base revision's worst setup path and took 1.2 ps from it.
SPARE_TIE_TOP_LAYER := M3
$(SPARE_LAYOUT)/stamps/route_held.sha256: FORCE
	$(call refresh_stamp,$@,flow/route_held.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSION) && echo $(SPARE_TIE_TOP_LAYER))

$(SPARE_LAYOUT)/11_spare_ties.def: $(SPARE_LAYOUT)/stamps/route_held.sha256 $(SPARE_LAYOUT)/11_spare_place.def
	$(SPARE_ENV) HELD_DEF=$(abspath $(SPARE_LAYOUT)/11_spare_place.def) HELD_TOP_LAYER=$(SPARE_TIE_TOP_LAYER) \
	  HELD_ROUTE_NETS=$(abspath $(SPARE_LAYOUT)/spare_nets.txt) HELD_OUTPUT=$(abspath $@) \
	  $(LAYOUT_RUN) $(SPARE_LAYOUT)/11_spare_ties.log flow/route_held.tcl

$(SPARE_LAYOUT)/11_spare_route.def: $(SPARE_LAYOUT)/11_spare_ties.def scripts/def_splice.py
	python3 scripts/def_splice.py --layout $(SPARE_LAYOUT)/11_spare_place.def --routed $< \
	  --nets $(SPARE_LAYOUT)/spare_nets.txt --output $@.new
	mv $@.new $@

$(SPARE_LAYOUT)/stamps/import_def.sha256: FORCE
	$(call refresh_stamp,$@,flow/import_def.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSION))

$(SPARE_LAYOUT)/11_spare_route.odb: $(SPARE_LAYOUT)/11_spare_route.def $(SPARE_LAYOUT)/stamps/import_def.sha256
	$(SPARE_ENV) IMPORT_DEF=$(abspath $<) IMPORT_STAGE=11_spare_route \
	  $(LAYOUT_RUN) $(SPARE_LAYOUT)/11_spare_route.log flow/import_def.tcl

$(SPARE_LAYOUT)/11_spare.odb $(SPARE_LAYOUT)/11_spare.def $(SPARE_LAYOUT)/11_spare.v &: $(SPARE_LAYOUT)/11_spare_route.odb $(ECO1_LAYOUT)/stamps/finish.sha256
	FINISH_STAGES="11_spare_route 11_spare" $(SPARE_ENV) $(LAYOUT_RUN) $(SPARE_LAYOUT)/11_spare.log flow/finish.tcl

# wiring that differs from 10_eco: the tie nets alone, and no clock net
$(SPARE_LAYOUT)/wiring.txt: $(SPARE_LAYOUT)/11_spare.def scripts/wiring_diff.py
	python3 scripts/wiring_diff.py --start $(SPARE_START)/10_eco.def --result $< \
	  --expected $(SPARE_LAYOUT)/spare_nets.txt --output $@.new
	mv $@.new $@

$(SPARE_LAYOUT)/jpp_slice.gds: scripts/merge_gds.py $(SPARE_LAYOUT)/11_spare.def
	$(PYTHON_EXE) scripts/merge_gds.py --def $(SPARE_LAYOUT)/11_spare.def --platform $(PLATFORM_DIR) --output $@

spare-layout: $(SPARE_LAYOUT)/11_spare.def $(SPARE_LAYOUT)/wiring.txt $(SPARE_LAYOUT)/jpp_slice.gds
	$(call check_layout_sum,$(SPARE_LAYOUT)/11_spare.def)

.PHONY: spare-layout

# The frozen table of the spare level lists the fill that the islands took
# and the spare flops. It is written from the stage's record, and the
# committed copy must match it.
$(SPARE_LAYOUT)/frozen.toml: $(SPARE_LAYOUT)/11_spare_place.odb scripts/spare_frozen.py
	python3 scripts/spare_frozen.py --revision $(REVISION) --removed-fill $(SPARE_LAYOUT)/spare_removed_fill.txt \
	  --log $(SPARE_LAYOUT)/11_spare_place.log --output $@

spare-frozen-table: $(SPARE_LAYOUT)/frozen.toml
	@diff -q signoff/spare_$(REVISION).toml $< > /dev/null \
	  || { echo "spare: signoff/spare_$(REVISION).toml differs from the stage's record; copy $< over it"; exit 1; }

# reach, share, the register island, ties and loads of the spares
SPARE_CHECK_DEF ?= $(SPARE_LAYOUT)/11_spare.def
SPARE_CHECK_OUTPUT ?= $(SPARE_LAYOUT)/checks/spare_check.txt

spare-check:
	@mkdir -p $(dir $(SPARE_CHECK_OUTPUT))
	python3 scripts/spare_check.py --def $(SPARE_CHECK_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --output $(SPARE_CHECK_OUTPUT)

# The check on bad copies of the layout: each must fail with its own finding.
SPARE_NEGATIVE_DIR = $(SPARE_LAYOUT)/checks/negative

# $(call spare_failure,CASE,PATTERN)
define spare_failure
python3 scripts/break_spares.py --def $(SPARE_LAYOUT)/11_spare.def --case $(1) --output $(SPARE_NEGATIVE_DIR)/$(1).def
if python3 scripts/spare_check.py --def $(SPARE_NEGATIVE_DIR)/$(1).def $(addprefix --lef ,$(SPARE_LEFS)) \
	--output $(SPARE_NEGATIVE_DIR)/$(1).txt > /dev/null; then \
  echo "FAIL $(1): the check passed" | tee -a $(SPARE_NEGATIVE_DIR)/results.txt; \
elif grep -qE '^FAIL .*$(2)' $(SPARE_NEGATIVE_DIR)/$(1).txt; then \
  echo "PASS $(1): $$(grep -m1 -E '^FAIL .*$(2)' $(SPARE_NEGATIVE_DIR)/$(1).txt)" | tee -a $(SPARE_NEGATIVE_DIR)/results.txt; \
else echo "FAIL $(1): the check failed otherwise: $$(grep -m1 '^FAIL' $(SPARE_NEGATIVE_DIR)/$(1).txt)" \
  | tee -a $(SPARE_NEGATIVE_DIR)/results.txt; fi
endef

spare-check-negative: $(SPARE_LAYOUT)/11_spare.def
	@mkdir -p $(SPARE_NEGATIVE_DIR); rm -f $(SPARE_NEGATIVE_DIR)/results.txt
	@$(call spare_failure,untied,spare inputs are not tied)
	@$(call spare_failure,loaded,spare outputs drive a load)
	@$(call spare_failure,island_gone,standard cells lie beyond)
	@$(call spare_failure,register_island,register fix)
	@$(call spare_failure,too_few,share)
	@! grep -q '^FAIL' $(SPARE_NEGATIVE_DIR)/results.txt

.PHONY: spare-frozen-table spare-check spare-check-negative

# The recorded DEF sums of the base-layer databases: a rebuild that differs
# from its record fails.
LAYOUT_SUMS := runs/layout_sums.txt

# $(call check_layout_sum,DEF) fails when DEF has a record and differs from it.
define check_layout_sum
@record=$$(awk -v path=$(1) '$$2 == path {print $$1}' $(LAYOUT_SUMS)); \
if [ -n "$$record" ]; then \
  sum=$$(sha256sum < $(1) | cut -d' ' -f1); \
  if [ "$$sum" != "$$record" ]; then echo "layout-sums: $(1) is $$sum, recorded $$record"; exit 1; fi; \
  echo "layout-sums: $(1) matches its record"; \
else echo "layout-sums: $(1) has no record yet"; fi
endef

spare-layout-sum: $(SPARE_LAYOUT)/11_spare.def
	$(call check_layout_sum,$<)

# hand-off views of the spare layout
spare-handoff:
	$(MAKE) -j $(HANDOFF_JOBS) handoff HANDOFF_CPUS=$(HANDOFF_ALL_CPUS) HANDOFF_LAYOUT=$(SPARE_LAYOUT) \
	  HANDOFF_STAGE=11_spare HANDOFF_DIR=$(SPARE_DIR)/$(REVISION)/handoff

# own checks of the spare layout, with ECO 1's copy, and the spare check
SPARE_CHECK_VARS = CHECK_LAYOUT=$(SPARE_LAYOUT) CHECK_NETLIST=$(SPARE_LAYOUT)/11_spare.v CHECK_DB=$(SPARE_LAYOUT)/11_spare.odb \
	CHECK_CHAINS=$(ECO1_LAYOUT)/scan_chains.txt CHECK_SYNTH_NETLIST=$(ECO1_SYNTH) \
	CHECK_RTL="$(addprefix $(ECO1_TREE)/,$(RTL_FILES))" CHECK_BENCH=$(ECO1_TREE)/tb/jpp_slice_tb.sv \
	CHECKS_DIR=$(SPARE_DIR)/$(REVISION)/checks FROZEN_LAYOUT=$(SPARE_LAYOUT)/11_spare.def OWN_CHECKS_FROZEN=1 \
	UNROUTED_DB=$(ECO1_START)/7_clock.odb

spare-own-checks: eco1-synth
	@status=0; $(MAKE) own-checks $(SPARE_CHECK_VARS) || status=1; \
	$(MAKE) spare-check || status=1; exit $$status

spare-power-table: eco1-synth
	$(MAKE) power-table $(SPARE_CHECK_VARS)

spare-own-checks-negative: eco1-synth
	@status=0; $(MAKE) own-checks-negative $(SPARE_CHECK_VARS) || status=1; \
	$(MAKE) spare-check-negative || status=1; exit $$status

spare-signoff-revision:
	$(MAKE) eco1-synth
	$(MAKE) $(ECO1_DESIGN) spare-layout
	$(MAKE) spare-layout-sum spare-frozen-table spare-handoff
	@status=0; \
	signoff run signoff/jpp_slice_spare.toml -D revision=$(REVISION) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SPARE_SIGNOFF) || status=1; \
	$(MAKE) spare-own-checks || status=1; \
	exit $$status

.PHONY: spare-layout-sum spare-handoff spare-own-checks spare-power-table spare-own-checks-negative spare-signoff-revision

# the spare layout with its spares marked
$(SPARE_LAYOUT)/images/11_spare.png: scripts/mark_image.tcl $(SPARE_LAYOUT)/11_spare.def
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(@D)) LAYOUT_DEF=$(abspath $(SPARE_LAYOUT)/11_spare.def) \
	  LAYOUT_IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) MARK_PATTERN='spare_*' \
	  openroad -gui -no_splash -exit scripts/mark_image.tcl > $(@D)/11_spare.log 2>&1

spare-run-images: $(SPARE_LAYOUT)/images/11_spare.png
	for image in 11_spare 11_spare_zoom; do \
	  convert $(SPARE_LAYOUT)/images/$$image.png -resize 900x -colors 256 \
	    PNG8:runs/images/$(REVISION)_$$(echo $$image | sed 's/11_spare/spares/').png; \
	done

.PHONY: spare-run-images
