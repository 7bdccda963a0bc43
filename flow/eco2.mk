# ECO 2 in metal on the recorded spare layouts

ECO2_LAYOUT := $(ECO2_DIR)/$(REVISION)/layout
ECO2_START := $(SPARE_LAYOUT)
ECO2_SYNTH := $(ECO2_TREE)/build/$(REVISION)/synth/jpp_slice.v
ECO2_SIGNOFF := build/signoff/eco2-$(REVISION)

# the spare kinds, which alone may build the cones
ECO2_SPARE_KINDS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
	AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx6f_ASAP7_75t_R
ECO2_REMAP_LIBS := $(filter %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_211120.lib.gz,$(EQUIV_LIB_FILES))

$(ECO2_SYNTH): eco2-synth

# The patch: cones of the copy's netlist that differ from the spare layout's
$(ECO2_LAYOUT)/patch.sha256: $(ECO2_SYNTH) FORCE
	$(call refresh_stamp,$@,$(ECO2_START)/11_spare.v $(ECO2_SYNTH) scripts/eco_patch.py scripts/netlist.py $(ECO1_LIBS),true)

$(ECO2_LAYOUT)/patch.json: $(ECO2_LAYOUT)/patch.sha256
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(ECO2_START)/11_spare.v --new $(ECO2_SYNTH) \
	  --liberty $(ECO1_LIBS) --hold scan_en=0 --ignore-port 'scan_out*' \
	  --keep-net 'req_first*' --keep-net 'req_last*' --unused 'spare_*' --complements --tap-held \
	  --prefix eco2_ --output $@.new > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	cat $(@D)/patch.log
	mv $@.new $@

# the new cells mapped onto the spare kinds
$(ECO2_LAYOUT)/cone.v: $(ECO2_LAYOUT)/patch.json scripts/eco_remap.py
	python3 scripts/eco_remap.py --patch $< --liberty $(ECO1_LIBS) --cone $@

$(ECO2_LAYOUT)/dont_use.txt: $(ECO2_REMAP_LIBS)
	@mkdir -p $(@D)
	for lib in $(ECO2_REMAP_LIBS); do zcat $$lib | sed -n 's/^\s*cell\s*(\s*"\?\([A-Za-z0-9_]*\).*/\1/p'; done \
	  | sort -u | grep -vxF $(addprefix -e ,$(ECO2_SPARE_KINDS)) > $@

$(ECO2_LAYOUT)/cone_mapped.v: $(ECO2_LAYOUT)/cone.v $(ECO2_LAYOUT)/dont_use.txt
	$(call remap_cone,$<,$(ECO2_LAYOUT)/dont_use.txt,$@,$(ECO2_LAYOUT)/cone_mapped.log,$(ECO2_REMAP_LIBS))

$(ECO2_LAYOUT)/patch_mapped.json: $(ECO2_LAYOUT)/cone_mapped.v scripts/eco_remap.py
	python3 scripts/eco_remap.py --patch $(ECO2_LAYOUT)/patch.json --liberty $(ECO1_LIBS) \
	  --mapped $< --allowed $(ECO2_SPARE_KINDS) --output $@

# The stage opens the recorded spare layout, which stands beside it as a copy.
$(ECO2_LAYOUT)/11_spare.odb: $(ECO2_START)/11_spare.odb
	@mkdir -p $(@D)
	cp $< $@

ECO2_ENV = $(ECO1_ENV) LAYOUT_DIR=$(abspath $(ECO2_LAYOUT)) ECO_PATCH=$(abspath $(ECO2_LAYOUT)/patch_mapped.tcl) \
	ECO_CHAINS_IN=$(abspath $(ECO1_LAYOUT)/scan_chains.txt) ECO_CHAINS_OUT=$(abspath $(ECO2_LAYOUT)/scan_chains.txt)

$(ECO2_LAYOUT)/stamps/eco2.sha256: FORCE
	$(call refresh_stamp,$@,flow/eco2.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSION))

$(ECO2_LAYOUT)/12_eco2_place.odb $(ECO2_LAYOUT)/12_eco2_place.def $(ECO2_LAYOUT)/eco2_nets.txt &: $(ECO2_LAYOUT)/stamps/eco2.sha256 $(ECO2_LAYOUT)/11_spare.odb \
	$(ECO2_LAYOUT)/patch_mapped.json
	$(ECO2_ENV) $(LAYOUT_RUN) $(ECO2_LAYOUT)/12_eco2_place.log flow/eco2.tcl

# the changed nets, routed with every other wire held, and spliced in
$(ECO2_LAYOUT)/stamps/route_held.sha256: FORCE
	$(call refresh_stamp,$@,flow/route_held.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSION))

$(ECO2_LAYOUT)/12_eco2_nets.def: $(ECO2_LAYOUT)/stamps/route_held.sha256 $(ECO2_LAYOUT)/12_eco2_place.def
	$(ECO2_ENV) HELD_DEF=$(abspath $(ECO2_LAYOUT)/12_eco2_place.def) \
	  HELD_ROUTE_NETS=$(abspath $(ECO2_LAYOUT)/eco2_nets.txt) HELD_OUTPUT=$(abspath $@) \
	  $(LAYOUT_RUN) $(ECO2_LAYOUT)/12_eco2_nets.log flow/route_held.tcl

$(ECO2_LAYOUT)/12_eco2_route.def: $(ECO2_LAYOUT)/12_eco2_nets.def scripts/def_splice.py
	python3 scripts/def_splice.py --layout $(ECO2_LAYOUT)/12_eco2_place.def --routed $< \
	  --nets $(ECO2_LAYOUT)/eco2_nets.txt --output $@.new
	mv $@.new $@

$(ECO2_LAYOUT)/stamps/import_def.sha256: FORCE
	$(call refresh_stamp,$@,flow/import_def.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSION))

$(ECO2_LAYOUT)/12_eco2_route.odb: $(ECO2_LAYOUT)/12_eco2_route.def $(ECO2_LAYOUT)/stamps/import_def.sha256
	$(ECO2_ENV) IMPORT_DEF=$(abspath $<) IMPORT_STAGE=12_eco2_route \
	  $(LAYOUT_RUN) $(ECO2_LAYOUT)/12_eco2_route.log flow/import_def.tcl

$(ECO2_LAYOUT)/stamps/finish.sha256: FORCE
	$(call refresh_stamp,$@,flow/finish.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSION))

$(ECO2_LAYOUT)/12_eco2.odb $(ECO2_LAYOUT)/12_eco2.def $(ECO2_LAYOUT)/12_eco2.v &: $(ECO2_LAYOUT)/12_eco2_route.odb $(ECO2_LAYOUT)/stamps/finish.sha256
	FINISH_STAGES="12_eco2_route 12_eco2" $(ECO2_ENV) $(LAYOUT_RUN) $(ECO2_LAYOUT)/12_eco2.log flow/finish.tcl

# wiring that differs from 11_spare: the changed nets alone, the new flop's
# leaf the only clock net among them
$(ECO2_LAYOUT)/wiring.txt: $(ECO2_LAYOUT)/12_eco2.def scripts/wiring_diff.py
	python3 scripts/wiring_diff.py --start $(ECO2_START)/11_spare.def --result $< \
	  --expected $(ECO2_LAYOUT)/eco2_nets.txt --clock $(ECO2_LAYOUT)/eco2_clock_nets.txt --output $@.new
	mv $@.new $@

$(ECO2_LAYOUT)/jpp_slice.gds: scripts/merge_gds.py $(ECO2_LAYOUT)/12_eco2.def
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO2_LAYOUT)/12_eco2.def --platform $(PLATFORM_DIR) --output $@

eco2-layout: $(ECO2_LAYOUT)/12_eco2.def $(ECO2_LAYOUT)/wiring.txt $(ECO2_LAYOUT)/jpp_slice.gds

.PHONY: eco2-layout

# The frozen table names the spare flop put to use. It is written from the
# stage's log, and the committed copy must match it.
$(ECO2_LAYOUT)/frozen.toml: $(ECO2_LAYOUT)/12_eco2_place.odb scripts/eco2_frozen.py
	python3 scripts/eco2_frozen.py --revision $(REVISION) --log $(ECO2_LAYOUT)/12_eco2_place.log --output $@

eco2-frozen-table: $(ECO2_LAYOUT)/frozen.toml
	@diff -u signoff/eco2_$(REVISION).toml $< \
	  || { echo "eco2: signoff/eco2_$(REVISION).toml differs from the stage's record; copy $< over it"; exit 1; }

.PHONY: eco2-frozen-table

# hand-off views of the ECO'd layout
eco2-handoff:
	$(MAKE) -j $(HANDOFF_JOBS) handoff HANDOFF_CPUS=$(HANDOFF_ALL_CPUS) HANDOFF_LAYOUT=$(ECO2_LAYOUT) \
	  HANDOFF_STAGE=12_eco2 HANDOFF_DIR=$(ECO2_DIR)/$(REVISION)/handoff

# own checks of the ECO'd layout, with the ECO 2 copy's RTL, netlist and testbench
ECO2_CHECK_VARS = CHECK_LAYOUT=$(ECO2_LAYOUT) CHECK_NETLIST=$(ECO2_LAYOUT)/12_eco2.v CHECK_DB=$(ECO2_LAYOUT)/12_eco2.odb \
	CHECK_CHAINS=$(ECO2_LAYOUT)/scan_chains.txt CHECK_SYNTH_NETLIST=$(ECO2_SYNTH) \
	CHECK_RTL="$(addprefix $(ECO2_TREE)/,$(RTL_FILES))" CHECK_BENCH=$(ECO2_TREE)/tb/jpp_slice_tb.sv \
	CHECKS_DIR=$(ECO2_DIR)/$(REVISION)/checks FROZEN_LAYOUT=$(ECO2_LAYOUT)/12_eco2.def OWN_CHECKS_FROZEN=1 \
	UNROUTED_DB=$(ECO1_START)/7_clock.odb

eco2-own-checks: eco2-synth
	$(MAKE) own-checks $(ECO2_CHECK_VARS)

eco2-power-table: eco2-synth
	$(MAKE) power-table $(ECO2_CHECK_VARS)

# the same with GATE_ENABLE[5] at 0, every macro clock running
eco2-power-table-free: eco2-synth
	$(MAKE) power-table $(ECO2_CHECK_VARS) POWER_TABLE_TEST=workload_free_clocks \
	  POWER_TABLE_DIR=$(ECO2_DIR)/$(REVISION)/checks/power_table_free

eco2-own-checks-negative: eco2-synth
	$(MAKE) own-checks-negative $(ECO2_CHECK_VARS)

# equivalence of the ECO'd netlist with the patched RTL, in the copy. The
# checker pairs registers by name or behaviour, and the spare flop that holds
# GATE_ENABLE[5] pairs by neither (its run on the netlist as written ended
# with no answer), so it reads a copy in which each used spare flop has the
# name of its register, as the ECO stage's log records. Only instance names
# differ from the layout's netlist.
ECO2_NAMED := $(ECO2_LAYOUT)/12_eco2_named.v

eco2-equiv: eco2-synth
	python3 scripts/eco_flop_names.py --log $(ECO2_LAYOUT)/12_eco2_place.log \
	  --netlist $(ECO2_LAYOUT)/12_eco2.v --output $(ECO2_NAMED)
	$(MAKE) -C $(ECO2_TREE) REVISION=$(REVISION) equiv-placed PLACED_NETLIST=$$(realpath $(ECO2_NAMED))

# The renaming fails on a log that records no flop, on a record line that it
# can't read, and on a netlist without the spare.
ECO2_NAMES_BAD := $(ECO2_LAYOUT)/names_negative

eco2-equiv-names-negative:
	@mkdir -p $(ECO2_NAMES_BAD)
	grep -v ' for flop ' $(ECO2_LAYOUT)/12_eco2_place.log > $(ECO2_NAMES_BAD)/no_flop.log
	sed 's/\( for flop [^,]*\),/\1/' $(ECO2_LAYOUT)/12_eco2_place.log > $(ECO2_NAMES_BAD)/unread.log
	python3 scripts/eco_flop_names.py --log $(ECO2_LAYOUT)/12_eco2_place.log \
	  --netlist $(ECO2_LAYOUT)/12_eco2.v --output $(ECO2_NAMES_BAD)/named.v
	@status=0; \
	for case in "no_flop.log 12_eco2.v" "unread.log 12_eco2.v" "12_eco2_place.log named.v"; do \
	  set -- $$case; log=$(ECO2_NAMES_BAD)/$$1; netlist=$(ECO2_NAMES_BAD)/$$2; \
	  [ -f $$log ] || log=$(ECO2_LAYOUT)/$$1; [ -f $$netlist ] || netlist=$(ECO2_LAYOUT)/$$2; \
	  if python3 scripts/eco_flop_names.py --log $$log --netlist $$netlist --output $(ECO2_NAMES_BAD)/out.v; then \
	    echo "FAIL the renaming passed $$1 with $$2"; status=1; \
	  else echo "PASS the renaming fails on $$1 with $$2"; fi; \
	done; exit $$status

eco2-signoff-revision:
	$(MAKE) eco2-synth
	$(MAKE) $(ECO2_DESIGN) eco2-layout
	$(MAKE) eco2-frozen-table eco2-handoff
	@status=0; \
	signoff run signoff/jpp_slice_eco2.toml -D revision=$(REVISION) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF) || status=1; \
	$(MAKE) eco2-own-checks || status=1; \
	exit $$status

.PHONY: eco2-handoff eco2-own-checks eco2-power-table eco2-power-table-free eco2-own-checks-negative eco2-equiv eco2-equiv-names-negative eco2-signoff-revision

# the ECO'd layout with the spares that it used marked
$(ECO2_LAYOUT)/images/12_eco2.png: scripts/mark_image.tcl $(ECO2_LAYOUT)/12_eco2.def $(ECO2_LAYOUT)/12_eco2_place.odb
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(@D)) LAYOUT_DEF=$(abspath $(ECO2_LAYOUT)/12_eco2.def) \
	  LAYOUT_IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) MARK_LOG=$(abspath $(ECO2_LAYOUT)/12_eco2_place.log) \
	  MARK_REGEXP='^eco2: used (\S+) ' openroad -gui -no_splash -exit scripts/mark_image.tcl > $(@D)/12_eco2.log 2>&1

eco2-run-images: $(ECO2_LAYOUT)/images/12_eco2.png
	for image in 12_eco2 12_eco2_zoom; do \
	  convert $(ECO2_LAYOUT)/images/$$image.png -resize 900x -colors 256 \
	    PNG8:runs/images/$(REVISION)_$$(echo $$image | sed 's/12_eco2/eco2/').png; \
	done

.PHONY: eco2-run-images

# slack of every endpoint, the macro gates' test enables among them, and the
# arrival at every sink of the new flop's leaf, before and after the ECO,
# each on sign-off's own parasitics
ECO2_SLACK_DIR := $(ECO2_DIR)/$(REVISION)/slack

eco2-slack-change:
	@mkdir -p $(ECO2_SLACK_DIR); rm -f $(ECO2_SLACK_DIR)/*.sinks
	@test -s $(ECO2_LAYOUT)/eco2_clock_nets.txt || { echo "eco2-slack-change: no leaf in $(ECO2_LAYOUT)"; exit 1; }
	$(ECO1_SLACK_ENV) LAYOUT_DIR=$(abspath $(SPARE_LAYOUT)) SLACK_STAGE=11_spare SLACK_SINKS=1 \
	  SLACK_LEAVES="$$(cat $(ECO2_LAYOUT)/eco2_clock_nets.txt)" \
	  SLACK_PARASITICS=$(abspath $(SPARE_SIGNOFF))/parasitics SLACK_OUTPUT=$(abspath $(ECO2_SLACK_DIR))/before.txt \
	  $(LAYOUT_RUN) $(ECO2_SLACK_DIR)/before.log scripts/endpoint_slacks.tcl
	$(ECO1_SLACK_ENV) LAYOUT_DIR=$(abspath $(ECO2_LAYOUT)) SLACK_STAGE=12_eco2 SLACK_SINKS=1 \
	  SLACK_LEAVES="$$(cat $(ECO2_LAYOUT)/eco2_clock_nets.txt)" \
	  SLACK_PARASITICS=$(abspath $(ECO2_SIGNOFF))/parasitics SLACK_OUTPUT=$(abspath $(ECO2_SLACK_DIR))/after.txt \
	  $(LAYOUT_RUN) $(ECO2_SLACK_DIR)/after.log scripts/endpoint_slacks.tcl
	paste $(ECO2_SLACK_DIR)/before.txt.sinks $(ECO2_SLACK_DIR)/after.txt.sinks | tee $(ECO2_SLACK_DIR)/sinks.txt
	paste $(ECO2_SLACK_DIR)/before.txt.leaves $(ECO2_SLACK_DIR)/after.txt.leaves | tee $(ECO2_SLACK_DIR)/leaves.txt
	grep -h 'u_macro_gate.u_icg/SE' $(ECO2_SLACK_DIR)/after.txt | sort -k2 -g | tee $(ECO2_SLACK_DIR)/macro_gates.txt

.PHONY: eco2-slack-change
