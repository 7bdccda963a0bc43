# Layout stages of jpp_slice, included by the top Makefile

include tools/layout.mk

PYTHON_EXE ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_BUILD ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC_FLOW)
LAYOUT_COMMON := flow/setup.tcl flow/settings.tcl flow/pins.tcl $(LAYOUT_HOOKS) $(SDC_FILES)

LAYOUT_ACTIVITY_DIR := $(LAYOUT_BUILD)/activity
LAYOUT_ACTIVITY := $(LAYOUT_ACTIVITY_DIR)/workload.vcd

LAYOUT_ENV = FLOW_DIR=$(abspath flow) \
	LAYOUT_HOOKS="$(abspath $(LAYOUT_HOOKS))" \
	LAYOUT_DIR=$(abspath $(LAYOUT_BUILD)) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
	NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	LAYOUT_ACTIVITY=$(abspath $(LAYOUT_ACTIVITY)) \
	LAYOUT_ACTIVITY_LOG=$(abspath $(LAYOUT_ACTIVITY_DIR)/workload.log) \
	SPARE_PLAN=$(abspath $(LAYOUT_BUILD)/islands.tcl)

# Each stage has a stamp of its script, the shared files and the tool's version.
$(LAYOUT_BUILD)/stamps/%.sha256: FORCE
	$(call refresh_stamp,$@,flow/$*.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSION))

# stage database, script and what it reads
define layout_stage
$(LAYOUT_BUILD)/$(1).odb: $(LAYOUT_BUILD)/stamps/$(2).sha256 $(3)
	$$(LAYOUT_ENV) $$(LAYOUT_RUN) $(LAYOUT_BUILD)/$(1).log flow/$(2).tcl
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(LAYOUT_NETLIST)))
$(eval $(call layout_stage,2_scan_swap,scan_swap,$(LAYOUT_BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,3_grid,grid,$(LAYOUT_BUILD)/2_scan_swap.odb))
$(eval $(call layout_stage,4_place_global,place_global,$(LAYOUT_BUILD)/3_grid.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(LAYOUT_BUILD)/4_place_global.odb))
$(eval $(call layout_stage,5_spare,spare_place,$(LAYOUT_BUILD)/5_scan_stitch.odb $(LAYOUT_BUILD)/islands.tcl))
$(eval $(call layout_stage,6_place,placement,$(LAYOUT_BUILD)/5_spare.odb))
$(eval $(call layout_stage,7_clock,clock,$(LAYOUT_BUILD)/6_place.odb))
$(eval $(call layout_stage,8_route,route,$(LAYOUT_BUILD)/7_clock.odb))
$(eval $(call layout_stage,9_final,finish,$(LAYOUT_BUILD)/8_route.odb $(LAYOUT_ACTIVITY)))

# Spare islands: places and mixes from the first global placement
SPARE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)

$(LAYOUT_BUILD)/5_scan_stitch.def: $(LAYOUT_BUILD)/5_scan_stitch.odb

$(LAYOUT_BUILD)/islands.tcl: $(LAYOUT_BUILD)/5_scan_stitch.def scripts/spare_islands.py scripts/layout_def.py
	python3 scripts/spare_islands.py --def $(LAYOUT_BUILD)/5_scan_stitch.def $(addprefix --lef ,$(SPARE_LEFS)) --outside-macros --port-pins \
	  --tcl $@.new --json $(@D)/islands.json
	mv $@.new $@

$(LAYOUT_BUILD)/5_spare.def: $(LAYOUT_BUILD)/5_spare.odb

# Workload activity for the drop analysis, from the testbench's workload run on
# the routed netlist at the grade's period
WORKLOAD_PERIOD_NS := $(GRADE_PERIOD_NS)
WORKLOAD_FILES := $(LAYOUT_BUILD)/8_route.v $(LAYOUT_ACTIVITY_DIR)/cells.v \
	tb/models/fakeram7_64x256.sv scripts/activity_dump.sv tb/jpp_slice_tb.sv

$(LAYOUT_BUILD)/8_route.v: $(LAYOUT_BUILD)/8_route.odb

$(LAYOUT_ACTIVITY_DIR)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --output $@

$(LAYOUT_ACTIVITY): $(WORKLOAD_FILES)
	$(call simulate_workload,$(LAYOUT_ACTIVITY_DIR)/workload.log,$@,$(WORKLOAD_FILES))

$(LAYOUT_BUILD)/9_final.def $(LAYOUT_BUILD)/9_final.v: $(LAYOUT_BUILD)/9_final.odb

# ECO on the final database
#
# The ECO is timed with sign-off's extraction of the final layout
# (ECO_PARASITICS), so make never rebuilds the final stage for it, and the
# stamp fails unless sign-off's report beside the parasitics names the final
# DEF's sum. The stamp holds the sums of the database, the parasitics and the
# ECO's own script (ECO_SCRIPT).
ECO_PARASITICS ?= build/signoff/$(REVISION)/parasitics
ECO_INPUTS = $(LAYOUT_BUILD)/9_final.odb $(ECO_SCRIPT) $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef

$(LAYOUT_BUILD)/stamps/eco.sha256: FORCE
	@test -n "$(ECO_SCRIPT)" || { echo "layout-eco needs ECO_SCRIPT"; exit 1; }
	@sum=$$(sha256sum < $(LAYOUT_BUILD)/9_final.def | cut -d' ' -f1) && grep -q "\"$$sum\"" $(ECO_PARASITICS)/../report.json \
	  || { echo "layout-eco: $(ECO_PARASITICS) is not sign-off's extraction of $(LAYOUT_BUILD)/9_final.def"; exit 1; }
	$(call refresh_stamp,$@,flow/eco.tcl $(LAYOUT_COMMON) $(ECO_INPUTS),$(LAYOUT_VERSION))

$(LAYOUT_BUILD)/10_eco_route.odb: $(LAYOUT_BUILD)/stamps/eco.sha256
	ECO_SCRIPT=$(abspath $(ECO_SCRIPT)) ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) \
	  $(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_BUILD)/10_eco_route.log flow/eco.tcl

$(LAYOUT_BUILD)/10_eco.odb: $(LAYOUT_BUILD)/10_eco_route.odb $(LAYOUT_BUILD)/stamps/finish.sha256
	FINISH_STAGES="10_eco_route 10_eco" $(LAYOUT_ENV) $(LAYOUT_RUN) $(LAYOUT_BUILD)/10_eco.log flow/finish.tcl

$(LAYOUT_BUILD)/10_eco.def $(LAYOUT_BUILD)/10_eco.v: $(LAYOUT_BUILD)/10_eco.odb

# GDS merge and pictures
$(LAYOUT_BUILD)/jpp_slice.gds: scripts/merge_gds.py $(LAYOUT_BUILD)/9_final.def
	$(PYTHON_EXE) scripts/merge_gds.py --def $(LAYOUT_BUILD)/9_final.def \
	  --platform $(PLATFORM_DIR) --output $@

$(LAYOUT_BUILD)/images/%.png: scripts/layout_images.tcl $(LAYOUT_BUILD)/%.def
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(LAYOUT_BUILD)/images) LAYOUT_DEF=$(abspath $(LAYOUT_BUILD)/$*.def) \
	  LAYOUT_IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit scripts/layout_images.tcl > $(LAYOUT_BUILD)/images/$*.log 2>&1

# The floorplan picture needs the viewer itself (-gui) for its labels and highlights.
$(LAYOUT_BUILD)/images/floorplan.png: scripts/floorplan_image.tcl $(LAYOUT_BUILD)/9_final.def
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(@D)) LAYOUT_DEF=$(abspath $(LAYOUT_BUILD)/9_final.def) \
	  LAYOUT_IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -gui -no_splash -exit scripts/floorplan_image.tcl > $(@D)/floorplan.log 2>&1

# the routed layout with its spare islands marked, and a view of one corner
$(LAYOUT_BUILD)/images/spares.png: scripts/mark_image.tcl $(LAYOUT_BUILD)/9_final.def
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(@D)) LAYOUT_DEF=$(abspath $(LAYOUT_BUILD)/9_final.def) \
	  LAYOUT_IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) MARK_PATTERN='spare_*' \
	  openroad -gui -no_splash -exit scripts/mark_image.tcl > $(@D)/spares.log 2>&1

spare-images: $(LAYOUT_BUILD)/images/spares.png
	for image in spares spares_zoom; do \
	  test -s $(LAYOUT_BUILD)/images/$$image.png || { echo "spare-images: no $$image.png"; exit 1; }; \
	  convert $(LAYOUT_BUILD)/images/$$image.png -resize 900x -colors 256 PNG8:runs/images/$(REVISION)_$${image}_2_0.png; \
	done

.PHONY: spare-images

$(LAYOUT_BUILD)/6_place.def $(LAYOUT_BUILD)/6_place.v: $(LAYOUT_BUILD)/6_place.odb
$(LAYOUT_BUILD)/2_scan_swap.def: $(LAYOUT_BUILD)/2_scan_swap.odb

# floorplan check on the placed design
layout-check: $(LAYOUT_BUILD)/6_place.def $(LAYOUT_BUILD)/2_scan_swap.def
	$(PYTHON_EXE) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --start-def $(LAYOUT_BUILD)/2_scan_swap.def --def $(LAYOUT_BUILD)/6_place.def \
	  --lef-dir $(PLATFORM_DIR)/lef --chains $(LAYOUT_BUILD)/scan_chains_placed.txt \
	  --revision $(REVISION)

layout-floorplan: $(LAYOUT_BUILD)/1_floorplan.odb
layout-grid: $(LAYOUT_BUILD)/3_grid.odb
layout-global-place: $(LAYOUT_BUILD)/4_place_global.odb
layout-place: $(LAYOUT_BUILD)/6_place.odb
layout-clock: $(LAYOUT_BUILD)/7_clock.odb
layout-route: $(LAYOUT_BUILD)/8_route.odb
layout-final: $(LAYOUT_BUILD)/9_final.odb
layout-gds: $(LAYOUT_BUILD)/jpp_slice.gds
layout-images: $(LAYOUT_BUILD)/images/6_place.png $(LAYOUT_BUILD)/images/9_final.png \
	$(LAYOUT_BUILD)/images/floorplan.png
layout-eco: $(LAYOUT_BUILD)/10_eco.odb
layout-activity: $(LAYOUT_ACTIVITY)

.PHONY: layout-check layout-floorplan layout-grid layout-global-place layout-place \
	layout-clock layout-route layout-final layout-gds layout-images layout-eco layout-activity
