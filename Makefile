include flow/flow.mk
-include flow/back.mk

SIGNOFF_CONFIG = signoff/mbist.toml
SIGNOFF_CORES ?= 8

.PHONY: ci test-model test-cells xcheck bench early scan-shift port-skew signoff cases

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench

# the whole sign-off run on the routed, filled GDS
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/mbist

# own checks on the final database and netlist: a shift through every chain, and
# the port registers' clock arrivals against the 300 ps window with extracted parasitics
scan-shift: final
	sh scripts/scan_shift.sh $(FINAL)/final.v

port-skew: final
	PORT_SKEW_DB=$(FINAL)/final.odb PORT_SKEW_SPEF=$(FINAL)/mbist_%c.spef \
	  PORT_SKEW_REPORTS=build/checks/port_skew/final openroad -no_init -no_splash -exit scripts/port_skew.tcl

early: repair
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/8_repair.odb -j $(SIGNOFF_CORES) --out build/signoff/early
