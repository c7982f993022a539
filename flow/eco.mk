# Release 1.3: revision 2 of the register map, made as an ECO on release 1.1's
# routed database. The frozen design's sources are not edited: the patches in
# eco/ are applied to a copy under build/eco/src, whose RTL is synthesized and
# whose testbench the ECO's sign-off configuration runs.
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard eco/model.patch) eco/abort_rtl.patch $(wildcard eco/abort_tb.patch)

.PHONY: eco-src

# the patched copy, made again on every call (a copy and three patches)
eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model tests scripts design.json $(ECO_SRC)/
	@for p in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch -r - <$$p || { echo "eco-src: $$p does not apply"; exit 1; }; \
	done
	@echo "eco-src: $(ECO_PATCHES) applied in $(ECO_SRC)"

# the ECO's stages keep their keys, logs and databases in build/eco
ECO_STAGE = FLOW_BUILD=$(ECO_BUILD) sh flow/stage.sh
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(abspath $(ECO_BUILD))/orfs KIT_DIR=$(abspath $(KIT_DIR)) SDC_FILE=$(abspath $(SDC_FILE)) \
  VERILOG_FILES='$(abspath $(ECO_RTL))'
ECO_ORFS_RESULTS = $(ECO_BUILD)/orfs/results/ihp-sg13g2/mbist/base

.PHONY: eco-synth

# the patched RTL synthesized as release 1.1's was, with the same settings and
# cell list: sign-off's equivalence check compares the ECO's netlist with it
eco-synth: eco-src kit
	@$(ECO_STAGE) e1_synth - "$(ECO_ORFS) clean_synth synth && cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_BUILD)/1_2_yosys.v \
	  && cp $(ECO_ORFS_RESULTS)/1_synth.odb $(ECO_BUILD)/e1_synth.odb" \
	  $(FLOW_BUILD)/hashes/0_kit.txt flow/config.mk flow/flow.mk $(SDC_FILE) $(ECO_RTL)

.PHONY: eco-netlist

# the change spliced into release 1.1's final database, its new cells unplaced
eco-netlist: eco-synth final
	@sh flow/eco_start_check.sh $(FLOW_BUILD)/hashes/14_final.txt eco/release_1.1.txt
	@$(ECO_STAGE) e2_netlist e1_synth "sh flow/eco_rev2_change.sh $(ECO_BUILD)/rev2_change \
	  && ECO_START=$(FINAL)/final.odb ECO_CHANGE=$(ECO_BUILD)/rev2_change.json FLOW_BUILD=$(ECO_BUILD) \
	  $(OPENROAD) flow/eco_rev2_netlist.tcl \
	  && python3 scripts/check_cells.py $(ECO_BUILD)/e2_netlist.v $(KIT_DIR)/approved_cells.txt" \
	  scripts/check_cells.py eco/rev2_change.sv eco/rev2_change_ref.sv flow/eco_rev2_change.sh flow/eco_rev2_netlist.tcl flow/setup.tcl $(FINAL)/final.odb

.PHONY: eco-place

# the change's cells in free sites near their pins, and the electrical repair of
# the touched nets, with every cell of the start where it was
eco-place: eco-netlist
	@$(ECO_STAGE) e3_place e2_netlist "FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) flow/eco_rev2_place.tcl" \
	  flow/eco_rev2_place.tcl flow/eco_rev2_place_lib.tcl $(BACK)

.PHONY: eco-route

# repair and routing of the touched nets, fill, and the extraction that the
# next stage times on
eco-route: eco-place
	@mkdir -p $(ECO_BUILD)/spef
	@$(ECO_STAGE) e4_route e3_place "ECO_START_SPEF=$(FINAL)/mbist FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) flow/eco_rev2_route.tcl \
	  && $(call extract,$(ECO_BUILD)/e4_route.odb,$(ECO_BUILD)/spef/e4_route,slow,e4_route) \
	  && $(call extract,$(ECO_BUILD)/e4_route.odb,$(ECO_BUILD)/spef/e4_route,fast,e4_route)" \
	  flow/eco_rev2_route.tcl flow/eco_rev2_place_lib.tcl flow/extract.tcl $(BACK)

.PHONY: eco-timing

# setup and hold of the touched paths on extraction, with delay cells where hold misses
eco-timing: eco-route
	@$(ECO_STAGE) e5_timing e4_route "FLOW_BUILD=$(ECO_BUILD) sh flow/eco_rev2_timing.sh" \
	  flow/eco_rev2_timing.sh flow/eco_rev2_timing.tcl flow/eco_rev2_place_lib.tcl flow/extract.tcl $(BACK)

# the ECO's final database, netlist, abstract, parasitics and timing models,
# written by release 1.1's own final stage (flow/final.tcl, which reads the
# database of its stage 13b_pins) on the ECO's timed database
ECO_FINAL = $(ECO_BUILD)/final
ECO_GDS_CMD = klayout -b -r flow/gds.py -rd def_file=$(ECO_FINAL)/final.def \
  -rd 'lef_files=$(GDS_LEFS)' -rd 'gds_files=$(GDS_FILES)' -rd out_file=$(ECO_FINAL)/mbist.gds -rd top=mbist \
  && klayout -b -r flow/picture.py -rd gds_file=$(ECO_FINAL)/mbist.gds -rd out_file=$(ECO_BUILD)/layout.png \
  && PICTURE_DB=$(ECO_FINAL)/final.odb PICTURE_DATA=$(ECO_BUILD)/picture.txt $(OPENROAD) flow/picture_data.tcl \
  && klayout -b -r flow/picture_units.py -rd data_file=$(ECO_BUILD)/picture.txt -rd out_file=$(ECO_BUILD)/units.png -rd mode=units \
  && klayout -b -r flow/picture_units.py -rd data_file=$(ECO_BUILD)/picture.txt -rd out_file=$(ECO_BUILD)/tree.png -rd mode=tree

.PHONY: eco-final eco-gds

eco-final: eco-timing
	@$(ECO_STAGE) e6_final e5_timing "cp $(ECO_BUILD)/e5_timing.odb $(ECO_BUILD)/13b_pins.odb \
	  && FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) flow/final.tcl \
	  && EXTRACT_SDC=$(ECO_FINAL)/mbist.sdc FLOW_BUILD=$(ECO_BUILD) $(call extract,$(ECO_FINAL)/final.odb,$(ECO_FINAL)/mbist,slow,e6_final) \
	  && FLOW_BUILD=$(ECO_BUILD) $(call extract,$(ECO_FINAL)/final.odb,$(ECO_FINAL)/mbist,typ,e6_final) \
	  && FLOW_BUILD=$(ECO_BUILD) $(call extract,$(ECO_FINAL)/final.odb,$(ECO_FINAL)/mbist,fast,e6_final) \
	  && for corner in slow typ fast; do FLOW_BUILD=$(ECO_BUILD) MODEL_CORNER=\$$corner $(OPENROAD) flow/timing_model.tcl || exit 1; done" \
	  flow/final.tcl flow/extract.tcl flow/timing_model.tcl scripts/check_cells.py $(BACK)

eco-gds: eco-final
	@$(ECO_STAGE) e7_gds e6_final "$(ECO_GDS_CMD)" flow/gds.py flow/picture.py flow/picture_data.tcl flow/picture_units.py

# release 1.3's layout from release 1.1's (the first ECO round of release 1.1's
# own flow is the target eco, flow/back.mk)

# the hand-off views of release 1.3, built from the ECO's final database by
# release 1.1's hand-off rules
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_HANDOFF_ARGS = HANDOFF_FINAL=$(ECO_FINAL) HANDOFF=$(ECO_HANDOFF)

.PHONY: eco-handoff eco-views eco-own-checks

eco-handoff: eco-gds
	@$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF_ARGS)

eco-views: eco-handoff
	@$(MAKE) --no-print-directory views $(ECO_HANDOFF_ARGS) VIEWS_DIR=views

# the own checks on the ECO's final database, netlist and views, each run even
# when another fails
ECO_OWN_CHECKS = eco-start-check-bad eco-change-proof-bad eco-offer-rewire-bad eco-scan-shift eco-port-skew eco-port-skew-bad eco-clock-report \
  eco-weak-drivers eco-weak-drivers-bad eco-final-cells eco-final-floorplan eco-xcheck eco-xcheck-netlist \
  eco-handoff-check eco-handoff-check-bad
.PHONY: $(ECO_OWN_CHECKS)
eco-own-checks: eco-gds
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi; \
	echo "ECO own checks passed: $(ECO_OWN_CHECKS)"

# the start check must fail on a start whose DEF differs from the release's
eco-start-check-bad:
	@mkdir -p $(ECO_BUILD)/checks
	@sed 's/^14_final def \([0-9a-f]*\) final\/final.odb$$/14_final def 0000000000000000 final\/final.odb/' \
	  $(FLOW_BUILD)/hashes/14_final.txt >$(ECO_BUILD)/checks/moved_start.txt
	@! sh flow/eco_start_check.sh $(ECO_BUILD)/checks/moved_start.txt eco/release_1.1.txt \
	  >$(ECO_BUILD)/checks/moved_start.log 2>&1 || { echo "the start check passed a start that is not release 1.1's"; exit 1; }
	@grep -q '^ECO START FAIL: final/final.odb' $(ECO_BUILD)/checks/moved_start.log \
	  || { echo "the start check did not name the database"; exit 1; }
	@echo "the start check failed on a start that is not release 1.1's, as it must"

# the proof of the mapped change must fail against a reference that reads
# RUN_SUMMARY at offset 3 of the window in place of offset 2
eco-change-proof-bad: kit
	@mkdir -p $(ECO_BUILD)/checks
	@sed "s/request_addr == 4'd2/request_addr == 4'd3/" eco/rev2_change_ref.sv >$(ECO_BUILD)/checks/rev2_change_ref_bad.sv
	@! cmp -s eco/rev2_change_ref.sv $(ECO_BUILD)/checks/rev2_change_ref_bad.sv || { echo "the bad reference equals the reference"; exit 1; }
	@! ECO_CHANGE_REF=$(ECO_BUILD)/checks/rev2_change_ref_bad.sv sh flow/eco_rev2_change.sh $(ECO_BUILD)/checks/rev2_change_bad 	  >$(ECO_BUILD)/checks/rev2_change_bad.out 2>&1 || { echo "the change's proof passed against a wrong reference"; exit 1; }
	@grep -q "SAT proof finished - model found: FAIL" $(ECO_BUILD)/checks/rev2_change_bad.proof.log \
	  || { echo "the change's proof failed without a counterexample ($(ECO_BUILD)/checks/rev2_change_bad.proof.log)"; exit 1; }
	@echo "the change's proof failed against a wrong reference, with a counterexample, as it must"

# the netlist stage must refuse to move the log offer's clear pin when another
# input of the offer gate depends on a run flop
ECO_OFFER_BAD = $(ECO_BUILD)/checks/offer_bad
eco-offer-rewire-bad:
	@mkdir -p $(ECO_OFFER_BAD)
	@ECO_NETLIST_HOOK=tests/eco/offer_on_start.tcl ECO_START=$(FINAL)/final.odb ECO_CHANGE=$(ECO_BUILD)/rev2_change.json \
	  FLOW_BUILD=$(ECO_OFFER_BAD) $(OPENROAD) flow/eco_rev2_netlist.tcl >$(ECO_OFFER_BAD)/netlist.log 2>&1; \
	  test $$? -eq 1 || { echo "the netlist stage did not fail on a log offer gate that depends on run_start_q"; exit 1; }
	@pin=$$(sed -n 's/^planted \([^ ]*\) on run_start_q$$/\1/p' $(ECO_OFFER_BAD)/netlist.log); \
	  test -n "$$pin" || { echo "the planted connection was not made ($(ECO_OFFER_BAD)/netlist.log)"; exit 1; }; \
	  grep -qF "eco_rev2_netlist: FAIL, $$pin of u_bus0.u_analyzer.log_valid depends on" $(ECO_OFFER_BAD)/netlist.log \
	    || { echo "the netlist stage did not name $$pin"; exit 1; }; \
	  echo "the netlist stage failed on the planted run_start_q at $$pin, as it must"

eco-scan-shift:
	sh scripts/scan_shift.sh $(ECO_FINAL)/final.v

eco-port-skew:
	PORT_SKEW_DB=$(ECO_FINAL)/final.odb PORT_SKEW_SPEF=$(ECO_FINAL)/mbist_%c.spef \
	  PORT_SKEW_REPORTS=build/checks/port_skew/eco openroad -no_init -no_splash -exit scripts/port_skew.tcl

eco-port-skew-bad:
	@mkdir -p build/checks/port_skew
	@PORT_SKEW_CORNER=slow PORT_SKEW_HOOK=tests/port_skew/late_leaf.tcl PORT_SKEW_DB=$(ECO_FINAL)/final.odb \
	  PORT_SKEW_SPEF=$(ECO_FINAL)/mbist_%c.spef PORT_SKEW_REPORTS=build/checks/port_skew/eco_late_leaf \
	  openroad -no_init -no_splash -exit -threads 2 scripts/port_skew.tcl >build/checks/port_skew/eco_late_leaf.log 2>&1; \
	  test $$? -eq 1 || { echo "port skew did not fail on the planted late leaf"; exit 1; }
	@register=$$(sed -n 's/^late leaf .* ahead of //p' build/checks/port_skew/eco_late_leaf.log); \
	  test -n "$$register" || { echo "port skew: the planted late leaf was not placed"; exit 1; }; \
	  grep -qF "PORT SKEW FAIL: slow scan_out $$register/CLK arrives" build/checks/port_skew/eco_late_leaf.log \
	    || { echo "port skew did not name $$register"; exit 1; }; \
	  echo "port skew failed on the planted late leaf at $$register, as it must"

eco-clock-report:
	CLOCK_REPORT_DB=$(ECO_FINAL)/final.odb CLOCK_REPORT_SPEF=$(ECO_FINAL)/mbist_%c.spef \
	  CLOCK_REPORT_OUT=build/checks/clock_report_eco openroad -no_init -no_splash -exit scripts/clock_report.tcl

eco-weak-drivers:
	WEAK_DB=$(ECO_FINAL)/final.odb WEAK_SPEF=$(ECO_FINAL)/mbist_slow.spef WEAK_OUT=build/checks/weak_drivers_eco.rpt \
	  openroad -no_init -no_splash -exit -threads 4 scripts/weak_drivers.tcl

eco-weak-drivers-bad:
	@mkdir -p build/checks/weak_drivers_bad_eco
	@WEAK_HOOK=tests/weak_drivers/slow_buffer.tcl WEAK_DB=$(ECO_FINAL)/final.odb WEAK_SPEF=$(ECO_FINAL)/mbist_slow.spef \
	  WEAK_OUT=build/checks/weak_drivers_bad_eco/weak_drivers.rpt openroad -no_init -no_splash -exit -threads 4 \
	  scripts/weak_drivers.tcl >build/checks/weak_drivers_bad_eco/slow_buffer.log 2>&1; \
	  test $$? -eq 1 || { echo "weak drivers did not fail on the planted sg13g2_buf_1"; exit 1; }
	@cell=$$(sed -n 's/^slow buffer \([^ ]*\) made sg13g2_buf_1 on .*/\1/p' build/checks/weak_drivers_bad_eco/slow_buffer.log); \
	  test -n "$$cell" || { echo "weak drivers: the planted sg13g2_buf_1 was not placed"; exit 1; }; \
	  grep -q "^WEAK DRIVERS FAIL: $$cell/X  *sg13g2_buf_1  *[0-9.]* ns" build/checks/weak_drivers_bad_eco/slow_buffer.log \
	    || { echo "weak drivers did not name $$cell on its slew"; exit 1; }; \
	  echo "weak drivers failed on the planted sg13g2_buf_1 at $$cell, on its slew, as it must"

eco-final-cells:
	python3 scripts/check_cells.py $(ECO_FINAL)/final.v $(KIT_DIR)/approved_cells.txt

eco-final-floorplan:
	PLACED_DB=$(ECO_FINAL)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# the four-state reset check on the patched RTL, with the patched bench
eco-xcheck: eco-src
	sh $(ECO_SRC)/scripts/xcheck.sh

# and on the ECO's final netlist in place of the RTL's top
eco-xcheck-netlist: eco-src
	@mkdir -p $(ECO_SRC)/build/netlist && cp $(ECO_FINAL)/final.v $(ECO_SRC)/build/netlist/mbist.sv
	sh $(ECO_SRC)/scripts/xcheck.sh build/netlist/mbist.sv

eco-handoff-check:
	@$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF_ARGS)

eco-handoff-check-bad:
	@$(MAKE) --no-print-directory handoff-check-bad $(ECO_HANDOFF_ARGS)
