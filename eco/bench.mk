# Release 1.1's routed netlist against the patched testbench, which it must fail

ECO1_TREE ?= build/eco1/tree
ECO1_BENCH ?= $(ECO1_TREE)/tb/jpp_slice_tb.sv
RELEASE_NETLIST ?= build/$(REVISION)/layout/9_final.v
ECO1_BENCH_DIR ?= build/eco1/$(REVISION)/bench_release
ECO1_BENCH_LOG = $(ECO1_BENCH_DIR)/range_error.log
ECO1_BENCH_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_FILE))

# Only a failed check of RANGE_ERROR, of STATUS[8] beside it or of the ID
# counts. A run that passes, times out or stops on any other check fails the
# target, so a broken simulation can't pass for a missing register.
ECO1_BENCH_FAILURE := ^BENCH FAIL test=range_error cycle=[0-9]+: (RANGE_ERROR |STATUS bit 8 |ID |read of 000 )

eco1-bench-release: SHELL := /bin/bash
eco1-bench-release: cell-models $(ECO1_DIR)/tree.done
	@mkdir -p $(ECO1_BENCH_DIR)
	@rm -f $(ECO1_BENCH_DIR)/summary $(ECO1_BENCH_LOG) $(ECO1_BENCH_LOG).status
	@for file in $(RELEASE_NETLIST) $(ECO1_BENCH) $(SRAM_MODEL) $(CELL_MODELS); do \
	  test -s $$file || { echo "FAIL missing input $$file" | tee $(ECO1_BENCH_DIR)/summary; exit 1; }; done
	$(SIM_VERSION) > $(ECO1_BENCH_DIR)/version.txt
	$(call simulate,$(ECO1_BENCH_LOG),jpp_slice_tb,$(RELEASE_NETLIST) $(SRAM_MODEL) $(CELL_MODELS) $(ECO1_BENCH),\
	  +test=range_error +period_ns=$(ECO1_BENCH_PERIOD_NS))
	@status=$$(cat $(ECO1_BENCH_LOG).status); \
	failure=$$(grep -m1 -E '$(ECO1_BENCH_FAILURE)' $(ECO1_BENCH_LOG)); \
	other=$$(grep -m1 '^BENCH FAIL' $(ECO1_BENCH_LOG) || tail -n 1 $(ECO1_BENCH_LOG)); \
	if [ "$$status" = 124 ]; then summary="FAIL the run timed out"; \
	elif grep -qx 'BENCH PASS' $(ECO1_BENCH_LOG); then summary="FAIL $(RELEASE_NETLIST) passes the patched testbench"; \
	elif [ -z "$$failure" ] || [ "$$status" = 0 ]; then summary="FAIL exit $$status, not on a RANGE_ERROR or ID check: $$other"; \
	else summary="PASS $(RELEASE_NETLIST) fails the patched testbench: $$failure"; fi; \
	echo "$$summary" | tee $(ECO1_BENCH_DIR)/summary; \
	case "$$summary" in PASS*) ;; *) exit 1;; esac

.PHONY: eco1-bench-release
