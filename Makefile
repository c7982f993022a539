include flow/flow.mk
-include flow/back.mk
-include flow/handoff.mk
include flow/eco.mk

SIGNOFF_CONFIG = signoff/mbist.toml
SIGNOFF_CORES ?= 8

.PHONY: eco-bench proofs ci test-model test-cells xcheck bench early scan-shift port-skew port-skew-bad clock-report weak-drivers weak-drivers-bad signoff cases own-checks final-cells final-floorplan hold-census

# what every landing runs
ci: test-model test-cells xcheck bench eco-bench proofs check-netlists check-floorplan check-floorplan-bad early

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

# equivalence proofs of the two mutants that no port-visible test can kill
proofs:
	sh tests/proofs/run.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench

# the bench of revision 2 on the patched copy
eco-bench: eco-src
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_bench

# the whole sign-off of both releases: release 1.1's configuration on its
# routed, filled GDS and hand-off views, then the ECO of release 1.3 on that
# database and its configuration, each followed by its own checks; the target
# fails unless both give SIGNOFF PASS and every own check passes
# (SIGNOFF_ARGS=--record renews runs/signoff.csv for both)
SIGNOFF_ECO_CONFIG = signoff/mbist_eco.toml
signoff: gds handoff
	@status=0; mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/mbist \
	  | tee build/signoff/mbist.log; \
	tail -n 1 build/signoff/mbist.log | grep -q '^SIGNOFF PASS' || { echo "sign-off of release 1.1 did not pass"; status=1; }; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-handoff eco-src || exit 1; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/mbist_eco \
	  | tee build/signoff/mbist_eco.log; \
	tail -n 1 build/signoff/mbist_eco.log | grep -q '^SIGNOFF PASS' || { echo "sign-off of release 1.3 did not pass"; status=1; }; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# own checks on the final build, each run even when another fails
OWN_CHECKS = scan-shift port-skew port-skew-bad clock-report weak-drivers weak-drivers-bad final-cells final-floorplan xcheck handoff-check handoff-check-bad
own-checks: final
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

final-cells: final
	python3 scripts/check_cells.py $(FINAL)/final.v $(KIT_DIR)/approved_cells.txt

final-floorplan: final
	PLACED_DB=$(FINAL)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# own checks on the final database and netlist: a shift through every chain, and
# the port registers' clock arrivals against the 300 ps window with extracted parasitics
scan-shift: final
	sh scripts/scan_shift.sh $(FINAL)/final.v

port-skew: final
	PORT_SKEW_DB=$(FINAL)/final.odb PORT_SKEW_SPEF=$(FINAL)/mbist_%c.spef \
	  PORT_SKEW_REPORTS=build/checks/port_skew/final openroad -no_init -no_splash -exit scripts/port_skew.tcl

# each clock's insertion and spread over its register and macro clock pins, slow and fast
clock-report: final
	CLOCK_REPORT_DB=$(FINAL)/final.odb CLOCK_REPORT_SPEF=$(FINAL)/mbist_%c.spef \
	  CLOCK_REPORT_OUT=build/checks/clock_report openroad -no_init -no_splash -exit scripts/clock_report.tcl

# no cell of drive 1 or 2 on a net of over 0.2 pF, or of over 1.0 ns of slew, at the slow corner
weak-drivers: final
	WEAK_DB=$(FINAL)/final.odb WEAK_SPEF=$(FINAL)/mbist_slow.spef WEAK_OUT=build/checks/weak_drivers.rpt \
	  openroad -no_init -no_splash -exit -threads 4 scripts/weak_drivers.tcl

# the check must fail on a planted sg13g2_buf_1 under the load bound, on its slew, naming the cell
weak-drivers-bad: final
	@mkdir -p build/checks/weak_drivers_bad
	@WEAK_HOOK=tests/weak_drivers/slow_buffer.tcl WEAK_DB=$(FINAL)/final.odb WEAK_SPEF=$(FINAL)/mbist_slow.spef \
	  WEAK_OUT=build/checks/weak_drivers_bad/weak_drivers.rpt openroad -no_init -no_splash -exit -threads 4 \
	  scripts/weak_drivers.tcl >build/checks/weak_drivers_bad/slow_buffer.log 2>&1; \
	  test $$? -eq 1 || { echo "weak drivers did not fail on the planted sg13g2_buf_1"; exit 1; }
	@cell=$$(sed -n 's/^slow buffer \([^ ]*\) made sg13g2_buf_1 on .*/\1/p' build/checks/weak_drivers_bad/slow_buffer.log); \
	  test -n "$$cell" || { echo "weak drivers: the planted sg13g2_buf_1 was not placed"; exit 1; }; \
	  grep -q "^WEAK DRIVERS FAIL: $$cell/X  *sg13g2_buf_1  *[0-9.]* ns" build/checks/weak_drivers_bad/slow_buffer.log \
	    || { echo "weak drivers did not name $$cell on its slew"; exit 1; }; \
	  ! grep -q "pF at the slow corner (" build/checks/weak_drivers_bad/slow_buffer.log \
	    || { echo "weak drivers: the planted sg13g2_buf_1 is over the load bound, so the slew bound is not shown"; exit 1; }; \
	  echo "weak drivers failed on the planted sg13g2_buf_1 at $$cell, on its slew, as it must"

# the check must fail on a planted late clock leaf at a scan chain end, naming its register
port-skew-bad: final
	@mkdir -p build/checks/port_skew
	@PORT_SKEW_CORNER=slow PORT_SKEW_HOOK=tests/port_skew/late_leaf.tcl PORT_SKEW_DB=$(FINAL)/final.odb \
	  PORT_SKEW_SPEF=$(FINAL)/mbist_%c.spef PORT_SKEW_REPORTS=build/checks/port_skew/late_leaf \
	  openroad -no_init -no_splash -exit -threads 2 scripts/port_skew.tcl >build/checks/port_skew/late_leaf.log 2>&1; \
	  test $$? -eq 1 || { echo "port skew did not fail on the planted late leaf"; exit 1; }
	@register=$$(sed -n 's/^late leaf .* ahead of //p' build/checks/port_skew/late_leaf.log); \
	  test -n "$$register" || { echo "port skew: the planted late leaf was not placed"; exit 1; }; \
	  grep -qF "PORT SKEW FAIL: slow scan_out $$register/CLK arrives" build/checks/port_skew/late_leaf.log \
	    || { echo "port skew did not name $$register"; exit 1; }; \
	  echo "port skew failed on the planted late leaf at $$register, as it must"

early: repair
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/8_repair.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# where the hold buffers of the final database sit, one row per chain
hold-census: final
	HOLD_DB=$(FINAL)/final.odb HOLD_SPEF=$(FINAL)/mbist_%c.spef HOLD_OUT=build/checks/hold_census.tsv \
	  $(OPENROAD) scripts/hold_census.tcl
