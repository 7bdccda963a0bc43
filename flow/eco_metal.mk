# Steps of a metal-only ECO on a signed-off 2.0 layout, on its spare islands.
# Release 1.3's ECO 2 ran them in this order; its stage script, which put the
# mapped cells on spares, is specific to that fix and stays at release 1.3's
# commit. A new fix writes its own stage between eco-cone and eco-route-held.

ECO_DIR ?= build/eco/$(REVISION)
ECO_START ?= $(LAYOUT_BUILD)/9_final.v
# the spare kinds, which alone may build the cones
ECO_SPARE_KINDS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
	AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx6f_ASAP7_75t_R
ECO_REMAP_LIBS := $(filter %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_211120.lib.gz,$(EQUIV_LIB_FILES))

# The patch: the cones of a new synthesized netlist (ECO_NETLIST) that differ
# from the routed layout's netlist, with the unused spares left out
eco-patch:
	@test -s "$(ECO_NETLIST)" || { echo "eco-patch needs ECO_NETLIST, the synthesized netlist of the changed RTL"; exit 1; }
	@mkdir -p $(ECO_DIR)
	python3 scripts/eco_patch.py --old $(ECO_START) --new $(ECO_NETLIST) \
	  --liberty $(EQUIV_LIB_FILES) --hold scan_en=0 --ignore-port 'scan_out*' \
	  --keep-net 'req_first*' --keep-net 'req_last*' --unused 'spare_*' --complements --tap-held \
	  --prefix eco_ --output $(ECO_DIR)/patch.json > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }
	cat $(ECO_DIR)/patch.log

# the patch's new cells mapped onto the spare kinds
eco-cone:
	@test -s $(ECO_DIR)/patch.json || { echo "eco-cone: run make eco-patch first"; exit 1; }
	python3 scripts/eco_remap.py --patch $(ECO_DIR)/patch.json --liberty $(EQUIV_LIB_FILES) --cone $(ECO_DIR)/cone.v
	for lib in $(ECO_REMAP_LIBS); do zcat $$lib | sed -n 's/^\s*cell\s*(\s*"\?\([A-Za-z0-9_]*\).*/\1/p'; done \
	  | sort -u | grep -vxF $(addprefix -e ,$(ECO_SPARE_KINDS)) > $(ECO_DIR)/dont_use.txt
	$(call remap_cone,$(ECO_DIR)/cone.v,$(ECO_DIR)/dont_use.txt,$(ECO_DIR)/cone_mapped.v,$(ECO_DIR)/cone_mapped.log,$(ECO_REMAP_LIBS))
	python3 scripts/eco_remap.py --patch $(ECO_DIR)/patch.json --liberty $(EQUIV_LIB_FILES) \
	  --mapped $(ECO_DIR)/cone_mapped.v --allowed $(ECO_SPARE_KINDS) --output $(ECO_DIR)/patch_mapped.json

# The changed nets (HELD_NETS, one name a line) of a placed ECO layout
# (HELD_DEF), routed with every other wire held, spliced into it and read
# back as the stage database ECO_STAGE, which flow/finish.tcl then finishes.
# HELD_TOP_LAYER keeps them low where they must not couple into a path.
ECO_STAGE ?= 10_metal
eco-route-held:
	@test -s "$(HELD_DEF)" -a -s "$(HELD_NETS)" || { echo "eco-route-held needs HELD_DEF and HELD_NETS"; exit 1; }
	@mkdir -p $(ECO_DIR)
	$(LAYOUT_ENV) LAYOUT_DIR=$(abspath $(ECO_DIR)) HELD_DEF=$(abspath $(HELD_DEF)) HELD_ROUTE_NETS=$(abspath $(HELD_NETS)) \
	  HELD_OUTPUT=$(abspath $(ECO_DIR))/$(ECO_STAGE)_nets.def $(if $(HELD_TOP_LAYER),HELD_TOP_LAYER=$(HELD_TOP_LAYER)) \
	  $(LAYOUT_RUN) $(ECO_DIR)/$(ECO_STAGE)_nets.log flow/route_held.tcl
	python3 scripts/def_splice.py --layout $(HELD_DEF) --routed $(ECO_DIR)/$(ECO_STAGE)_nets.def \
	  --nets $(HELD_NETS) --output $(ECO_DIR)/$(ECO_STAGE)_route.def
	$(LAYOUT_ENV) LAYOUT_DIR=$(abspath $(ECO_DIR)) IMPORT_DEF=$(abspath $(ECO_DIR))/$(ECO_STAGE)_route.def \
	  IMPORT_STAGE=$(ECO_STAGE)_route $(LAYOUT_RUN) $(ECO_DIR)/$(ECO_STAGE)_route.log flow/import_def.tcl
	FINISH_STAGES="$(ECO_STAGE)_route $(ECO_STAGE)" $(LAYOUT_ENV) LAYOUT_DIR=$(abspath $(ECO_DIR)) \
	  $(LAYOUT_RUN) $(ECO_DIR)/$(ECO_STAGE).log flow/finish.tcl

# wiring that differs from the start layout: the changed nets alone
eco-wiring:
	python3 scripts/wiring_diff.py --start $(LAYOUT_BUILD)/9_final.def --result $(ECO_DIR)/$(ECO_STAGE).def \
	  --expected $(HELD_NETS) --output $(ECO_DIR)/wiring.txt

.PHONY: eco-patch eco-cone eco-route-held eco-wiring
