include flow/flow.mk
-include flow/back.mk

SIGNOFF_CONFIG = signoff/mbist.toml
SIGNOFF_CORES ?= 8

.PHONY: ci test-model test-cells xcheck bench early scan-shift signoff cases

# what every landing runs
ci: test-model test-cells xcheck bench check-netlists check-floorplan check-floorplan-bad early

test-model:
	cd model && python3 -m unittest -q test_model

cases:
	cd model && python3 gen_cases.py

test-cells: kit
	sh tests/check_cells.sh $(KIT_DIR)/approved_cells.txt

# the cell-list check on the synthesized netlist; the back end checks each netlist that it writes
check-netlists: synth
	python3 scripts/check_cells.py $(FLOW_BUILD)/1_2_yosys.v $(KIT_DIR)/approved_cells.txt

xcheck:
	sh scripts/xcheck.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench

early: repair
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/8_repair.odb -j $(SIGNOFF_CORES) --out build/signoff/early
