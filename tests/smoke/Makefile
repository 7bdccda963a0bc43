# Smoke bench of the control units: make [REVISION=base|final]

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
REVISION ?= base
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/smoke/$(REVISION)

SOURCES := \
  $(RTL)/jpp_pkg.sv \
  $(RTL)/revision/$(REVISION)/jpp_revision_pkg.sv \
  $(ROOT)/tb/models/fakeram7_64x256.sv \
  $(ROOT)/tb/models/icg_model.sv \
  $(RTL)/jpp_store_macro.sv \
  $(RTL)/jpp_clock_gate.sv \
  $(RTL)/jpp_ctrl_clock.sv \
  $(RTL)/jpp_reset_stage.sv \
  $(RTL)/jpp_control_regs.sv \
  $(RTL)/jpp_status.sv \
  $(RTL)/jpp_request_sequencer.sv \
  $(RTL)/jpp_refill_writer.sv \
  $(RTL)/jpp_record_store.sv \
  $(RTL)/jpp_output_assembler.sv \
  $(ROOT)/tests/smoke/smoke_tb.sv

.PHONY: run
run: $(BUILD)/Vsmoke_tb
	$(BUILD)/Vsmoke_tb > $(BUILD)/smoke.log 2>&1; status=$$?; cat $(BUILD)/smoke.log; \
	  test $$status -eq 0 && grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/smoke.log

$(BUILD)/Vsmoke_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --top-module smoke_tb -Mdir $(BUILD) -o Vsmoke_tb $(SOURCES)
