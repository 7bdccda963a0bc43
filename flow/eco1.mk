# ECO 1 (RANGE_ERROR): the patched copy, its synthesis, and the ECO on release 1.1's layouts

ECO1_DIR := build/eco1
ECO1_TREE := $(ECO1_DIR)/tree
ECO1_PATCH := eco/eco1.patch
ECO1_TREE_DIRS := rtl tb tests designs constraints model tools flow signoff scripts doc
ECO1_TREE_FILES = Makefile $(shell git ls-files $(ECO1_TREE_DIRS) 2>/dev/null || find $(ECO1_TREE_DIRS) -type f)
ECO1_SYNTH := $(ECO1_TREE)/build/$(REVISION)/synth/jpp_slice.v
ECO1_DESIGN := $(ECO1_DIR)/jpp_slice_eco1-$(REVISION).json
ECO1_LAYOUT := $(ECO1_DIR)/$(REVISION)/layout
ECO1_START := $(LAYOUT_BUILD)
ECO1_PARASITICS := build/signoff/$(REVISION)/parasitics
ECO1_SIGNOFF := build/signoff/eco1-$(REVISION)

# The copy is made again whenever the tree's files or the patch change.
$(ECO1_DIR)/tree.sha256: FORCE
	$(call refresh_stamp,$@,$(ECO1_TREE_FILES) $(ECO1_PATCH),patch --version | head -1)

$(ECO1_DIR)/tree.done: $(ECO1_DIR)/tree.sha256
	rm -rf $(ECO1_TREE) $@
	mkdir -p $(ECO1_TREE)
	cp --parents $(ECO1_TREE_FILES) $(ECO1_TREE)
	patch -d $(ECO1_TREE) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	touch $@

eco1-tree: $(ECO1_DIR)/tree.done

# synthesis of the copy, with the release's script and settings
eco1-synth: $(ECO1_DIR)/tree.done
	$(MAKE) -C $(ECO1_TREE) REVISION=$(REVISION) synth

$(ECO1_SYNTH): eco1-synth

# The copy's design file, with its paths from the project's root, for sign-off
$(ECO1_DESIGN): $(ECO1_DIR)/tree.done scripts/eco_design.py
	python3 scripts/eco_design.py --tree $(ECO1_TREE) \
	  $(ECO1_TREE)/designs/jpp_slice-$(REVISION).json --output $@

# The patch: cones of the new netlist that differ from the routed release
# netlist, and the start cells that they leave without a load
ECO1_LIBS := $(EQUIV_LIB_FILES)
ECO1_CLOCK_BUFFERS := $(foreach vt,R L SL,$(foreach drive,4 8 12,BUFx$(drive)_ASAP7_75t_$(vt)))

$(ECO1_LAYOUT)/patch.sha256: $(ECO1_SYNTH) FORCE
	$(call refresh_stamp,$@,$(ECO1_START)/9_final.v $(ECO1_SYNTH) scripts/eco_patch.py scripts/netlist.py $(ECO1_LIBS),true)

$(ECO1_LAYOUT)/patch.json: $(ECO1_LAYOUT)/patch.sha256
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(ECO1_START)/9_final.v --new $(ECO1_SYNTH) \
	  --liberty $(ECO1_LIBS) --hold scan_en=0 --ignore-port 'scan_out*' \
	  --keep-net 'req_first*' --keep-net 'req_last*' $(addprefix --clock-buffer ,$(ECO1_CLOCK_BUFFERS)) \
	  --output $@.new > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	cat $(@D)/patch.log
	mv $@.new $@

# The ECO opens the release's final database, which stands beside it as a copy.
$(ECO1_LAYOUT)/9_final.odb: $(ECO1_START)/9_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_LAYOUT)/stamps/eco.sha256: $(ECO1_LAYOUT)/patch.json FORCE
	@sum=$$(sha256sum < $(ECO1_START)/9_final.def | cut -d' ' -f1) && grep -q "\"$$sum\"" $(ECO1_PARASITICS)/../report.json \
	  || { echo "eco1: $(ECO1_PARASITICS) is not sign-off's extraction of $(ECO1_START)/9_final.def"; exit 1; }
	$(call refresh_stamp,$@,flow/eco.tcl flow/eco1.tcl $(LAYOUT_COMMON) $(ECO1_START)/9_final.odb \
	  $(ECO1_START)/scan_chains.txt $(ECO1_LAYOUT)/patch.json $(ECO1_PARASITICS)/SS.spef $(ECO1_PARASITICS)/FF.spef,$(LAYOUT_VERSION))

ECO1_ENV = $(LAYOUT_ENV) LAYOUT_DIR=$(abspath $(ECO1_LAYOUT)) \
	LAYOUT_ACTIVITY=$(abspath $(LAYOUT_ACTIVITY)) LAYOUT_ACTIVITY_LOG=$(abspath $(LAYOUT_ACTIVITY_DIR)/workload.log) \
	ECO_SCRIPT=$(abspath flow/eco1.tcl) ECO_PARASITICS=$(abspath $(ECO1_PARASITICS)) \
	ECO_PATCH=$(abspath $(ECO1_LAYOUT)/patch.tcl) ECO_REVISION=$(REVISION) \
	ECO_CHAINS_IN=$(abspath $(ECO1_START)/scan_chains.txt) ECO_CHAINS_OUT=$(abspath $(ECO1_LAYOUT)/scan_chains.txt) \
	ECO_KEEP_PLACEMENT=1 ECO_KEEP_NETS="req_first* req_last*" ECO_NET_LIMIT=1000

$(ECO1_LAYOUT)/10_eco_route.odb: $(ECO1_LAYOUT)/stamps/eco.sha256 $(ECO1_LAYOUT)/9_final.odb
	$(ECO1_ENV) $(LAYOUT_RUN) $(ECO1_LAYOUT)/10_eco_route.log flow/eco.tcl

$(ECO1_LAYOUT)/stamps/finish.sha256: FORCE
	$(call refresh_stamp,$@,flow/finish.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSION))

$(ECO1_LAYOUT)/10_eco.odb: $(ECO1_LAYOUT)/10_eco_route.odb $(ECO1_LAYOUT)/stamps/finish.sha256
	FINISH_STAGES="10_eco_route 10_eco" $(ECO1_ENV) $(LAYOUT_RUN) $(ECO1_LAYOUT)/10_eco.log flow/finish.tcl

$(ECO1_LAYOUT)/10_eco.def $(ECO1_LAYOUT)/10_eco.v: $(ECO1_LAYOUT)/10_eco.odb

$(ECO1_LAYOUT)/jpp_slice.gds: scripts/merge_gds.py $(ECO1_LAYOUT)/10_eco.def
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO1_LAYOUT)/10_eco.def --platform $(PLATFORM_DIR) --output $@

# the ECO'd layout with its new cells marked
$(ECO1_LAYOUT)/images/10_eco.png: scripts/eco_image.tcl $(ECO1_LAYOUT)/10_eco.def $(ECO1_LAYOUT)/10_eco_route.odb
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(@D)) LAYOUT_DEF=$(abspath $(ECO1_LAYOUT)/10_eco.def) \
	  LAYOUT_IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) ECO_LOG=$(abspath $(ECO1_LAYOUT)/10_eco_route.log) \
	  openroad -gui -no_splash -exit scripts/eco_image.tcl > $(@D)/10_eco.log 2>&1

# The frozen table of the ECO'd revision lists the removed cells and the new
# flops. It is written from the ECO's own record, and the committed copy must
# match it.
$(ECO1_LAYOUT)/frozen.toml: $(ECO1_LAYOUT)/10_eco.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --revision $(REVISION) --patch $(ECO1_LAYOUT)/patch.json \
	  --log $(ECO1_LAYOUT)/10_eco_route.log --output $@

eco1-frozen-table: $(ECO1_LAYOUT)/frozen.toml
	@diff -u signoff/eco1_$(REVISION).toml $< \
	  || { echo "eco1: signoff/eco1_$(REVISION).toml differs from the ECO's record; copy $< over it"; exit 1; }

# the pictures for runs/images, reduced as run-images does
eco1-run-images: $(ECO1_LAYOUT)/images/10_eco.png
	for image in 10_eco 10_eco_zoom; do \
	  convert $(ECO1_LAYOUT)/images/$$image.png -resize 900x -colors 256 \
	    PNG8:runs/images/$(REVISION)_$$(echo $$image | sed 's/10_eco/eco1/').png; \
	done

eco1-layout: $(ECO1_LAYOUT)/10_eco.def $(ECO1_LAYOUT)/jpp_slice.gds $(ECO1_LAYOUT)/images/10_eco.png

# equivalence of the ECO'd netlist with the patched RTL, in the copy
ECO1_EQUIV_NETLIST ?= $(ECO1_LAYOUT)/10_eco.v

eco1-equiv: eco1-synth
	$(MAKE) -C $(ECO1_TREE) REVISION=$(REVISION) equiv-placed PLACED_NETLIST=$(realpath $(ECO1_EQUIV_NETLIST))

# hand-off views of the ECO'd layout
eco1-handoff:
	$(MAKE) -j $(HANDOFF_JOBS) handoff HANDOFF_CPUS=$(HANDOFF_ALL_CPUS) HANDOFF_LAYOUT=$(ECO1_LAYOUT) \
	  HANDOFF_STAGE=10_eco HANDOFF_DIR=$(ECO1_DIR)/$(REVISION)/handoff

# own checks of the ECO'd layout, with the patched copy's RTL, netlist and testbench
ECO1_CHECK_VARS = CHECK_LAYOUT=$(ECO1_LAYOUT) CHECK_NETLIST=$(ECO1_LAYOUT)/10_eco.v CHECK_DB=$(ECO1_LAYOUT)/10_eco.odb \
	CHECK_CHAINS=$(ECO1_LAYOUT)/scan_chains.txt CHECK_SYNTH_NETLIST=$(ECO1_SYNTH) \
	CHECK_RTL="$(addprefix $(ECO1_TREE)/,$(RTL_FILES))" CHECK_BENCH=$(ECO1_TREE)/tb/jpp_slice_tb.sv \
	CHECKS_DIR=$(ECO1_DIR)/$(REVISION)/checks FROZEN_LAYOUT=$(ECO1_LAYOUT)/10_eco.def OWN_CHECKS_FROZEN=1 \
	UNROUTED_DB=$(ECO1_START)/7_clock.odb

eco1-own-checks: eco1-synth
	$(MAKE) own-checks $(ECO1_CHECK_VARS)

eco1-power-table: eco1-synth
	$(MAKE) power-table $(ECO1_CHECK_VARS)

eco1-own-checks-negative: eco1-synth
	$(MAKE) own-checks-negative $(ECO1_CHECK_VARS)

eco1-signoff-revision:
	$(MAKE) eco1-synth
	$(MAKE) $(ECO1_DESIGN) eco1-layout
	$(MAKE) eco1-frozen-table eco1-handoff
	@status=0; \
	signoff run signoff/jpp_slice_eco1.toml -D revision=$(REVISION) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF) || status=1; \
	$(MAKE) eco1-own-checks || status=1; \
	exit $$status

.PHONY: eco1-run-images eco1-power-table eco1-equiv eco1-handoff eco1-tree eco1-synth eco1-frozen-table eco1-layout eco1-own-checks eco1-own-checks-negative eco1-signoff-revision

# slack of every endpoint before and after the ECO, both on sign-off's own parasitics
ECO1_SLACK_DIR := $(ECO1_DIR)/$(REVISION)/slack
ECO1_SLACK_ENV = FLOW_DIR=$(abspath flow) LAYOUT_HOOKS="$(abspath $(LAYOUT_HOOKS))" PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) NETLIST=$(abspath $(LAYOUT_NETLIST))

ECO1_LEAVES = $(shell sed -n 's/^eco1: leaf \([^ ]*\) .*/\1/p' $(ECO1_LAYOUT)/10_eco_route.log)

eco1-slack-change:
	@mkdir -p $(ECO1_SLACK_DIR)
	@test -n "$(ECO1_LEAVES)" || { echo "eco1-slack-change: no leaf in $(ECO1_LAYOUT)/10_eco_route.log"; exit 1; }
	$(ECO1_SLACK_ENV) LAYOUT_DIR=$(abspath $(ECO1_START)) SLACK_STAGE=9_final SLACK_LEAVES="$(ECO1_LEAVES)" \
	  SLACK_PARASITICS=$(abspath $(ECO1_PARASITICS)) SLACK_OUTPUT=$(abspath $(ECO1_SLACK_DIR))/before.txt \
	  $(LAYOUT_RUN) $(ECO1_SLACK_DIR)/before.log scripts/endpoint_slacks.tcl
	$(ECO1_SLACK_ENV) LAYOUT_DIR=$(abspath $(ECO1_LAYOUT)) SLACK_STAGE=10_eco SLACK_LEAVES="$(ECO1_LEAVES)" \
	  SLACK_PARASITICS=$(abspath $(ECO1_SIGNOFF))/parasitics SLACK_OUTPUT=$(abspath $(ECO1_SLACK_DIR))/after.txt \
	  $(LAYOUT_RUN) $(ECO1_SLACK_DIR)/after.log scripts/endpoint_slacks.tcl
	python3 scripts/eco_slack_change.py --before $(ECO1_SLACK_DIR)/before.txt --after $(ECO1_SLACK_DIR)/after.txt \
	  --patch $(ECO1_LAYOUT)/patch.json | tee $(ECO1_SLACK_DIR)/change.txt
	paste $(ECO1_SLACK_DIR)/before.txt.leaves $(ECO1_SLACK_DIR)/after.txt.leaves | tee $(ECO1_SLACK_DIR)/leaves.txt

.PHONY: eco1-slack-change

# The ECO stage's own limits once more on a bad input: a kept net that the
# patch must touch, and a net limit that the patch must exceed. Each run must
# end with the stage's own error.
ECO1_NEGATIVE_DIR = $(ECO1_DIR)/$(REVISION)/negative_stage

# $(call eco1_stage_failure,CASE,VARIABLES,PATTERN)
define eco1_stage_failure
rm -rf $(ECO1_NEGATIVE_DIR)/$(1) && mkdir -p $(ECO1_NEGATIVE_DIR)/$(1)
cp $(ECO1_LAYOUT)/9_final.odb $(ECO1_LAYOUT)/patch.tcl $(ECO1_NEGATIVE_DIR)/$(1)/
if $(ECO1_ENV) LAYOUT_DIR=$(abspath $(ECO1_NEGATIVE_DIR)/$(1)) ECO_PATCH=$(abspath $(ECO1_NEGATIVE_DIR)/$(1))/patch.tcl \
	ECO_CHAINS_OUT=$(abspath $(ECO1_NEGATIVE_DIR)/$(1))/scan_chains.txt $(2) \
	$(LAYOUT_RUN) $(ECO1_NEGATIVE_DIR)/$(1)/10_eco_route.log flow/eco.tcl > /dev/null 2>&1; then \
  echo "FAIL $(1): the ECO stage passed" | tee -a $(ECO1_NEGATIVE_DIR)/results.txt; \
elif grep -qE '$(3)' $(ECO1_NEGATIVE_DIR)/$(1)/10_eco_route.log; then \
  echo "PASS $(1): $$(grep -m1 -oE '$(3).*' $(ECO1_NEGATIVE_DIR)/$(1)/10_eco_route.log | cut -c1-160)" | tee -a $(ECO1_NEGATIVE_DIR)/results.txt; \
else echo "FAIL $(1): the stage failed otherwise: $$(grep -m1 -E '^Error' $(ECO1_NEGATIVE_DIR)/$(1)/10_eco_route.log)" \
  | tee -a $(ECO1_NEGATIVE_DIR)/results.txt; fi
endef

eco1-stage-negative: $(ECO1_LAYOUT)/patch.json $(ECO1_LAYOUT)/9_final.odb
	@mkdir -p $(ECO1_NEGATIVE_DIR); rm -f $(ECO1_NEGATIVE_DIR)/results.txt
	@$(call eco1_stage_failure,kept_net,ECO_KEEP_NETS="req_first* req_last* eco1_tap_net_0",eco: nets to keep were touched)
	@$(call eco1_stage_failure,net_limit,ECO_NET_LIMIT=100,eco: [0-9]+ nets rerouted. more than 100$$)
	@! grep -q '^FAIL' $(ECO1_NEGATIVE_DIR)/results.txt

.PHONY: eco1-stage-negative
