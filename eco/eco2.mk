# ECO 2 (GATE_ENABLE[5], the macro clock gating): the patched copy, its synthesis and its testbench

ECO2_DIR := build/eco2
ECO2_TREE := $(ECO2_DIR)/tree
ECO2_PATCHES := eco/eco1.patch eco/eco2.patch
ECO2_DESIGN := $(ECO2_DIR)/jpp_slice_eco2-$(REVISION).json
ECO2_TREE_DESIGN = $(ECO2_TREE)/designs/jpp_slice-$(REVISION).json
ECO2_BENCH := $(ECO2_TREE)/tb/jpp_slice_tb.sv

# The macro clock probe binds into the macro model, which sign-off's runs may
# not do, so only these targets compile it in. The workload with bit 5 at 0
# runs here too, since sign-off takes twelve runs at most.
ECO2_PROBE := $(ECO2_TREE)/tb/macro_clock_probe.sv
ECO2_EXTRA_RUNS := +test=workload_free_clocks
ECO2_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_FILE))

# The copy is made again whenever the tree's files or either patch change.
# ECO 2 is written against the tree after ECO 1.
$(ECO2_DIR)/tree.sha256: FORCE
	$(call refresh_stamp,$@,$(ECO1_TREE_FILES) $(ECO2_PATCHES),patch --version | head -1)

$(ECO2_DIR)/tree.done: $(ECO2_DIR)/tree.sha256
	rm -rf $(ECO2_TREE) $@
	mkdir -p $(ECO2_TREE)
	cp --parents $(ECO1_TREE_FILES) $(ECO2_TREE)
	for patch_file in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_TREE) -p1 --batch --no-backup-if-mismatch < $$patch_file || exit 1; done
	touch $@

eco2-tree: $(ECO2_DIR)/tree.done

# synthesis of the copy, with the release's script and settings
eco2-synth: $(ECO2_DIR)/tree.done
	$(MAKE) -C $(ECO2_TREE) REVISION=$(REVISION) synth

# The copy's design file, with its paths from the project's root, for sign-off
$(ECO2_DESIGN): $(ECO2_DIR)/tree.done scripts/eco_design.py
	python3 scripts/eco_design.py --tree $(ECO2_TREE) $(ECO2_TREE_DESIGN) --output $@

# The simulator's runs take the kit's cell models from a folder of their own.
eco2-bench eco2-bench-release eco2-bench-fault: CHECKS_DIR = $(ECO2_DIR)/$(REVISION)/checks

# sources and runs of the copy's design file, one per line
ECO2_LIST = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print("\n".join(sys.argv[2] + "/" + path for path in design["files"]) if sys.argv[3] == "files" \
	else "\n".join(design["bench"]["plusargs"]))' $(ECO2_TREE_DESIGN) $(ECO2_TREE)

# Every run of the patched testbench on the patched RTL, then the clock gating
# bench with its mutants and the smoke bench, both in the copy
ECO2_BENCH_DIR = $(ECO2_DIR)/$(REVISION)/bench

eco2-bench: SHELL := /bin/bash
eco2-bench: cell-models $(ECO2_DIR)/tree.done
	@mkdir -p $(ECO2_BENCH_DIR)
	@rm -f $(ECO2_BENCH_DIR)/*.log $(ECO2_BENCH_DIR)/*.status $(ECO2_BENCH_DIR)/summary
	$(SIM_VERSION) > $(ECO2_BENCH_DIR)/version.txt
	$(ECO2_LIST) files > $(ECO2_BENCH_DIR)/sources.txt
	$(ECO2_LIST) plusargs > $(ECO2_BENCH_DIR)/runs.txt
	for run in $(ECO2_EXTRA_RUNS); do echo "$$run" >> $(ECO2_BENCH_DIR)/runs.txt; done
	@test -s $(ECO2_BENCH_DIR)/runs.txt || { echo "FAIL no runs in $(ECO2_TREE_DESIGN)" | tee $(ECO2_BENCH_DIR)/summary; exit 1; }
	@sources="$$(cat $(ECO2_BENCH_DIR)/sources.txt)"; \
	while read -r arguments <&3; do \
	  name=$$(echo "$$arguments" | sed -e 's/+test=//' -e 's/ +seed=/_seed/' -e 's/[^A-Za-z0-9_]/_/g'); \
	  log=$(ECO2_BENCH_DIR)/$$name.log; \
	  $(call simulate,$$log,jpp_slice_tb,$$sources $(SRAM_MODEL) $(CELL_MODELS) $(ECO2_BENCH) $(ECO2_PROBE),$$arguments +period_ns=$(ECO2_PERIOD_NS)); \
	  if [ "$$(cat $$log.status)" = 0 ] && grep -qx 'BENCH PASS' $$log; then \
	    echo "pass $$name" | tee -a $(ECO2_BENCH_DIR)/summary; \
	  else \
	    echo "fail $$name (exit $$(cat $$log.status)): $$(grep -m1 '^BENCH FAIL' $$log || tail -n 1 $$log)" | tee -a $(ECO2_BENCH_DIR)/summary; \
	  fi; \
	done 3< $(ECO2_BENCH_DIR)/runs.txt
	@if $(MAKE) --no-print-directory -C $(ECO2_TREE) unit-gating > $(ECO2_BENCH_DIR)/unit_gating.log 2>&1; \
	then echo "pass unit-gating: $$(tail -n 1 $(ECO2_BENCH_DIR)/unit_gating.log)"; \
	else echo "fail unit-gating: $$(tail -n 1 $(ECO2_BENCH_DIR)/unit_gating.log)"; fi | tee -a $(ECO2_BENCH_DIR)/summary
	@if $(MAKE) --no-print-directory -C $(ECO2_TREE)/tests/smoke REVISION=$(REVISION) > $(ECO2_BENCH_DIR)/smoke.log 2>&1; \
	then echo "pass smoke: $$(grep -m1 -E '^[0-9]+ passed' $(ECO2_BENCH_DIR)/smoke.log)"; \
	else echo "fail smoke: $$(grep -m1 -E '^(FAIL|[0-9]+ passed)' $(ECO2_BENCH_DIR)/smoke.log || tail -n 1 $(ECO2_BENCH_DIR)/smoke.log)"; \
	fi | tee -a $(ECO2_BENCH_DIR)/summary
	@passed=$$(grep -c '^pass ' $(ECO2_BENCH_DIR)/summary); failed=$$(grep -c '^fail ' $(ECO2_BENCH_DIR)/summary); \
	echo "eco2-bench: $$passed passed, $$failed failed" | tee -a $(ECO2_BENCH_DIR)/summary; \
	test "$$failed" -eq 0 -a "$$passed" -eq $$(( $$(wc -l < $(ECO2_BENCH_DIR)/runs.txt) + 2 ))

# Release 1.2's routed netlist (ECO 1) against the patched testbench, which it
# must fail. The run must reach its end, and each of these checks must fail
# on a line of its own; a check that passes fails the target.
ECO2_RELEASE_NETLIST ?= build/eco1/$(REVISION)/layout/10_eco.v
ECO2_RELEASE_DIR = $(ECO2_DIR)/$(REVISION)/bench_release
ECO2_RELEASE_LOG = $(ECO2_RELEASE_DIR)/gate_enable.log
ECO2_RELEASE_CHECKS := register id reset_core reset_ctrl reset_both gating
ECO2_FAILURE_register := GATE_ENABLE reads [0-9a-f]+ after (power-up|a write of)
ECO2_FAILURE_id := ID reads [0-9a-f]+, expected
ECO2_FAILURE_reset_core := GATE_ENABLE reads [0-9a-f]+ after rst_n alone
ECO2_FAILURE_reset_ctrl := GATE_ENABLE reads [0-9a-f]+ after ctrl_rst_n alone
ECO2_FAILURE_reset_both := GATE_ENABLE reads [0-9a-f]+ after rst_n and ctrl_rst_n
ECO2_FAILURE_gating := macro clock of row [0-9]+ third [0-9]+ gave 0 pulses .* GATE_ENABLE bit 5 at 0

eco2-bench-release: SHELL := /bin/bash
eco2-bench-release: cell-models $(ECO2_DIR)/tree.done
	@mkdir -p $(ECO2_RELEASE_DIR)
	@rm -f $(ECO2_RELEASE_DIR)/summary $(ECO2_RELEASE_LOG) $(ECO2_RELEASE_LOG).status
	@for file in $(ECO2_RELEASE_NETLIST) $(ECO2_BENCH) $(ECO2_PROBE) $(SRAM_MODEL) $(CELL_MODELS); do \
	  test -s $$file || { echo "FAIL missing input $$file" | tee $(ECO2_RELEASE_DIR)/summary; exit 1; }; done
	$(SIM_VERSION) > $(ECO2_RELEASE_DIR)/version.txt
	$(call simulate,$(ECO2_RELEASE_LOG),jpp_slice_tb,$(ECO2_RELEASE_NETLIST) $(SRAM_MODEL) $(CELL_MODELS) $(ECO2_BENCH) $(ECO2_PROBE),\
	  +test=gate_enable +period_ns=$(ECO2_PERIOD_NS))
	@status=$$(cat $(ECO2_RELEASE_LOG).status); missing=""; \
	$(foreach check,$(ECO2_RELEASE_CHECKS),\
	  line=$$(grep -m1 -E '^BENCH FAIL test=gate_enable cycle=[0-9]+: $(ECO2_FAILURE_$(check))' $(ECO2_RELEASE_LOG)); \
	  if [ -n "$$line" ]; then echo "$(check) fails: $$line" | cut -c1-240; else missing="$$missing $(check)"; fi;) \
	if [ "$$status" = 124 ]; then summary="FAIL the run timed out"; \
	elif grep -qx 'BENCH PASS' $(ECO2_RELEASE_LOG); then summary="FAIL $(ECO2_RELEASE_NETLIST) passes the patched testbench"; \
	elif [ "$$status" = 0 ]; then summary="FAIL exit 0 with failed checks"; \
	elif ! grep -q '^SUMMARY test=gate_enable ' $(ECO2_RELEASE_LOG); then \
	  summary="FAIL exit $$status before the end of the run: $$(grep '^BENCH FAIL' $(ECO2_RELEASE_LOG) | tail -n 1 || tail -n 1 $(ECO2_RELEASE_LOG))"; \
	elif [ -n "$$missing" ]; then summary="FAIL these checks did not fail:$$missing"; \
	else summary="PASS $(ECO2_RELEASE_NETLIST) fails the patched testbench on each of: $(ECO2_RELEASE_CHECKS)"; fi; \
	echo "$$summary" | tee $(ECO2_RELEASE_DIR)/summary; \
	case "$$summary" in PASS*) ;; *) exit 1;; esac

# A fault planted in a scratch copy of the patched store takes GATE_ENABLE[5]
# to the macro chip enables. The workload with the bit clear must fail on its
# records or their timing, and on nothing else, for the target to pass.
ECO2_FAULT_DIR = $(ECO2_DIR)/$(REVISION)/bench_fault
ECO2_FAULT_FAILURE := ^BENCH FAIL test=workload_free_clocks cycle=[0-9]+: (record mismatch|latency [0-9]+ cycles|record of entry [0-9]+ .*(did not arrive|missing)|pred_valid with no record|[0-9]+ records)

# $(call eco2_fault,CASE,SED_SCRIPT)
define eco2_fault
rm -rf $(ECO2_FAULT_DIR)/$(1) && mkdir -p $(ECO2_FAULT_DIR)/$(1)
sed '$(2)' $(ECO2_TREE)/rtl/jpp_record_store.sv > $(ECO2_FAULT_DIR)/$(1)/jpp_record_store.sv
if cmp -s $(ECO2_TREE)/rtl/jpp_record_store.sv $(ECO2_FAULT_DIR)/$(1)/jpp_record_store.sv; then \
  echo "FAIL $(1): the macro chip enable was not found" | tee -a $(ECO2_FAULT_DIR)/results.txt; exit 0; fi; \
sources=$$($(ECO2_LIST) files | sed 's|^$(ECO2_TREE)/rtl/jpp_record_store.sv$$|$(ECO2_FAULT_DIR)/$(1)/jpp_record_store.sv|'); \
log=$(ECO2_FAULT_DIR)/$(1)/workload_free_clocks.log; \
$(call simulate,$$log,jpp_slice_tb,$$sources $(SRAM_MODEL) $(CELL_MODELS) $(ECO2_BENCH) $(ECO2_PROBE),+test=workload_free_clocks +period_ns=$(ECO2_PERIOD_NS)); \
status=$$(cat $$log.status); failure=$$(grep -m1 -E '$(ECO2_FAULT_FAILURE)' $$log); \
other=$$(grep '^BENCH FAIL' $$log | grep -v -E '$(ECO2_FAULT_FAILURE)|: [0-9]+ (checks|macro clock edges) failed|: later failures are counted' | head -n 1); \
if [ "$$status" = 124 ]; then result="FAIL $(1): the run timed out"; \
elif grep -qx 'BENCH PASS' $$log || [ "$$status" = 0 ]; then result="FAIL $(1): the workload passes"; \
elif ! grep -q '^SUMMARY test=workload_free_clocks ' $$log; then result="FAIL $(1): exit $$status before the end of the run"; \
elif [ -z "$$failure" ] || [ -n "$$other" ]; then result="FAIL $(1): not on the records alone: $${other:-$$(tail -n 1 $$log)}"; \
else result="PASS $(1): $$failure"; fi; \
echo "$$result" | cut -c1-240 | tee -a $(ECO2_FAULT_DIR)/results.txt
endef

eco2-bench-fault: SHELL := /bin/bash
eco2-bench-fault: cell-models $(ECO2_DIR)/tree.done
	@mkdir -p $(ECO2_FAULT_DIR); rm -f $(ECO2_FAULT_DIR)/results.txt
	@$(call eco2_fault,chip_enable_on,s/\.chip_enable(chip_enable & ~scan_en)/.chip_enable((chip_enable | ~macro_gate_enable) \& ~scan_en)/)
	@$(call eco2_fault,chip_enable_gated,s/\.chip_enable(chip_enable & ~scan_en)/.chip_enable(chip_enable \& macro_gate_enable \& ~scan_en)/)
	@test $$(grep -c '^PASS' $(ECO2_FAULT_DIR)/results.txt) -eq 2

.PHONY: eco2-tree eco2-synth eco2-bench eco2-bench-release eco2-bench-fault
