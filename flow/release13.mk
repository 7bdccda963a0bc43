# Release 1.3, the design on the wafer, rebuilt from its own commit in a folder
# of its own. Release 2.0 reads two things from it: the base floorplan (outline,
# pins, macros and grid), which the base level is held to, and the routed ECO 2
# netlists, which the RTL is proved equal to. The rebuild needs a clone
# with history; it fails with a plain message where the commit is absent.

RELEASE13_COMMIT := 6f3f139dda00b11492cbe5f93eee79e132fdbde2
RELEASE13_DIR := build/release_1_3
RELEASE13_TREE := $(RELEASE13_DIR)/tree
# sha256 of release 1.3's eight routed DEF files and its two ECO 2 netlists,
# paths from the root of its tree
RELEASE13_SUMS := runs/release_1_3_sums.txt
RELEASE13_LAYOUT_THREADS ?= 4
RELEASE13_FLOORPLAN := $(RELEASE13_TREE)/build/base/layout/3_grid.def

$(RELEASE13_DIR)/tree.done:
	@git cat-file -e $(RELEASE13_COMMIT)^{commit} 2> /dev/null || { \
	  echo "release 1.3: commit $(RELEASE13_COMMIT) is not in this clone's history."; \
	  echo "release 1.3: the base level and the proof need it; clone the repository with its whole history (no --depth)."; \
	  exit 1; }
	rm -rf $(RELEASE13_TREE) $@
	git clone -q --shared --no-checkout . $(RELEASE13_TREE)
	git -C $(RELEASE13_TREE) checkout -q --detach $(RELEASE13_COMMIT)
	test "$$(git -C $(RELEASE13_TREE) rev-parse HEAD)" = $(RELEASE13_COMMIT)
	touch $@

release13-tree: $(RELEASE13_DIR)/tree.done

# Release 1.3's base floorplan: its stages up to the grid, written out as DEF
$(RELEASE13_FLOORPLAN): $(RELEASE13_DIR)/tree.done flow/write_def.tcl
	$(MAKE) -C $(RELEASE13_TREE) REVISION=base LAYOUT_THREADS=$(RELEASE13_LAYOUT_THREADS) build/base/layout/3_grid.odb
	ODB_FILE=$(abspath $(RELEASE13_TREE)/build/base/layout/3_grid.odb) DEF_FILE=$(abspath $@).new \
	  $(LAYOUT_RUN) $(RELEASE13_DIR)/write_3_grid.log flow/write_def.tcl > /dev/null \
	  || { tail -20 $(RELEASE13_DIR)/write_3_grid.log; exit 1; }
	mv $@.new $@

release13-floorplan: $(RELEASE13_FLOORPLAN)

# One revision's four routed layouts. The ECO 1 stage reads sign-off's
# extraction of 9_final, so sign-off's parasitics check runs where the
# extraction there is not of the current DEF. Release 1.3's ECO levels share
# their patched trees between the revisions, so the revisions run one after
# the other, never side by side.
release13-revision: $(RELEASE13_DIR)/tree.done
	$(MAKE) -C $(RELEASE13_TREE) REVISION=$(REVISION) LAYOUT_THREADS=$(RELEASE13_LAYOUT_THREADS) synth layout-final
	cd $(RELEASE13_TREE) && sum=$$(sha256sum < build/$(REVISION)/layout/9_final.def | cut -d' ' -f1) \
	  && if grep -qs "\"$$sum\"" build/signoff/$(REVISION)/report.json; then echo "release 1.3: parasitics of $(REVISION) are current"; \
	  else signoff run signoff/jpp_slice.toml -D revision=$(REVISION) --only parasitics -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$(REVISION) > $(abspath $(RELEASE13_DIR))/parasitics_$(REVISION).log 2>&1 \
	    || { tail -20 $(abspath $(RELEASE13_DIR))/parasitics_$(REVISION).log; exit 1; }; fi
	$(MAKE) -C $(RELEASE13_TREE) REVISION=$(REVISION) LAYOUT_THREADS=$(RELEASE13_LAYOUT_THREADS) \
	  build/eco1/$(REVISION)/layout/10_eco.def build/spare/$(REVISION)/layout/11_spare.def \
	  build/eco2/$(REVISION)/layout/12_eco2.def

# all eight layouts, each DEF and both ECO 2 netlists against the recorded sums
release13-layouts: $(RELEASE13_DIR)/tree.done
	$(MAKE) REVISION=base release13-revision
	$(MAKE) REVISION=final release13-revision
	$(MAKE) release13-sums

release13-sums:
	@test -f $(RELEASE13_DIR)/tree.done || { echo "release 1.3: not built; run make release13-layouts"; exit 1; }
	@cd $(RELEASE13_TREE) && grep -v '^#' $(abspath $(RELEASE13_SUMS)) | sha256sum --strict -c - \
	  || { echo "release 1.3: the rebuild differs from the recorded sums in $(RELEASE13_SUMS)"; exit 1; }

.PHONY: release13-tree release13-floorplan release13-revision release13-layouts release13-sums

# The RTL of one revision proved equal to release 1.3's routed ECO 2
# netlist of that revision, the netlist that went to the wafer. Before the
# proof: the sums of that netlist and its DEF against the record, a copy of
# the netlist in which the spare flop that holds GATE_ENABLE[5] has the name
# of the synthesized netlist's register for that bit, and a copy of the RTL in
# which the layout generation (ID[15:13]) is release 1.3's, 0, the one
# difference that releases 2.0 and 2.1 make on purpose. The proof stops
# before its search when a register on either side is unpaired
# (PAIRING_REPORT), and passes only on the checker's exit 0: a difference
# and no answer fail alike.
RELEASE13_PROOF := $(EQUIV_DIR)/release13
RELEASE13_ECO2 := $(RELEASE13_TREE)/build/eco2/$(REVISION)/layout
RELEASE13_REGISTER_MAP := u_control_regs.macro_gate_enable=u_control_regs.gate_enable[5]
GENERATION_RTL := localparam logic [2:0] LAYOUT_GENERATION = 3'd2;
GENERATION_1_X := localparam logic [2:0] LAYOUT_GENERATION = 3'd0;

equiv-release13: $(SYNTH_NETLIST)
	@test -s $(RELEASE13_ECO2)/12_eco2.v || { echo "release 1.3: no ECO 2 netlist of $(REVISION); run make release13-layouts"; exit 1; }
	mkdir -p $(RELEASE13_PROOF)
	grep -E '  build/eco2/$(REVISION)/layout/12_eco2\.(def|v)$$' $(RELEASE13_SUMS) > $(RELEASE13_PROOF)/sums.txt
	@test $$(wc -l < $(RELEASE13_PROOF)/sums.txt) -eq 2 || { echo "release 1.3: $(RELEASE13_SUMS) lacks the ECO 2 DEF or netlist of $(REVISION)"; exit 1; }
	cd $(RELEASE13_TREE) && sha256sum --strict -c $(abspath $(RELEASE13_PROOF))/sums.txt
	python3 scripts/eco_flop_names.py --log $(RELEASE13_ECO2)/12_eco2_place.log --netlist $(RELEASE13_ECO2)/12_eco2.v \
	  --register-map '$(RELEASE13_REGISTER_MAP)' --names-from $(SYNTH_NETLIST) --output $(RELEASE13_PROOF)/12_eco2_named.v
	rm -rf $(RELEASE13_PROOF)/proof && mkdir -p $(RELEASE13_PROOF)/proof/src
	cp --parents $(RTL_FILES) $(RELEASE13_PROOF)/proof/src
	cp $(RELEASE13_PROOF)/12_eco2_named.v $(RELEASE13_PROOF)/proof/src/
	@test $$(grep -cxF "  $(GENERATION_RTL)" rtl/jpp_pkg.sv) -eq 1 || { echo "release 1.3 proof: rtl/jpp_pkg.sv holds no single line '$(GENERATION_RTL)'"; exit 1; }
	sed -i "s/^  $(subst [,\[,$(subst ],\],$(GENERATION_RTL)))$$/  $(GENERATION_1_X)/" $(RELEASE13_PROOF)/proof/src/rtl/jpp_pkg.sv
	@test "$$(diff rtl/jpp_pkg.sv $(RELEASE13_PROOF)/proof/src/rtl/jpp_pkg.sv | grep -c '^[<>]')" -eq 2 \
	  && grep -qxF "  $(GENERATION_1_X)" $(RELEASE13_PROOF)/proof/src/rtl/jpp_pkg.sv \
	  || { echo "release 1.3 proof: the copy of rtl/jpp_pkg.sv does not differ in the generation line alone"; exit 1; }
	PAIRING_REPORT=$(abspath $(RELEASE13_PROOF))/pairs.txt $(call prove,$(RELEASE13_PROOF)/proof,12_eco2_named.v,$(SYNTH_DIR)/stages)
	@echo "release 1.3 proof of $(REVISION): exit 0, the RTL with generation 0 equals release 1.3's 12_eco2 netlist"

# The pairing fails on the netlist as routed, where the spare flop keeps its
# spare name and GATE_ENABLE[5] of the RTL has no partner.
equiv-release13-pairs-negative: $(SYNTH_NETLIST)
	@test -s $(RELEASE13_PROOF)/proof/in/ref.v || { echo "release 1.3: run make equiv-release13 first"; exit 1; }
	@if python3 scripts/register_pairs.py --golden $(RELEASE13_PROOF)/proof/in/ref.v --candidate $(RELEASE13_ECO2)/12_eco2.v \
	  --report $(RELEASE13_PROOF)/pairs_negative.txt > $(RELEASE13_PROOF)/pairs_negative.log 2>&1; then \
	  echo "FAIL the pairing passed the unrenamed netlist"; exit 1; \
	elif grep -q "^UNPAIRED golden register u_control_regs.gate_enable\[5\]$$" $(RELEASE13_PROOF)/pairs_negative.txt \
	  && grep -q "^UNPAIRED candidate register spare_r0_flop_0$$" $(RELEASE13_PROOF)/pairs_negative.txt; then \
	  echo "PASS the pairing fails on the unrenamed netlist: $$(grep -c '^UNPAIRED' $(RELEASE13_PROOF)/pairs_negative.txt) unpaired"; \
	else echo "FAIL the pairing failed otherwise"; tail -5 $(RELEASE13_PROOF)/pairs_negative.log; exit 1; fi

.PHONY: equiv-release13 equiv-release13-pairs-negative
