# Release 1.2: revision 2 of the register map, made as an ECO on release 1.1's
# routed database. The frozen design's sources are not edited: the patches in
# eco/ are applied to a copy under build/eco/src, whose RTL is synthesized and
# whose testbench the ECO's sign-off configuration runs.
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard eco/model.patch)

.PHONY: eco-src

# the patched copy, made again on every call (a copy and three patches)
eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model tests design.json $(ECO_SRC)/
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
	@$(ECO_STAGE) e2_netlist e1_synth "sh flow/eco_rev2_change.sh $(ECO_BUILD)/rev2_change \
	  && ECO_START=$(FINAL)/final.odb ECO_CHANGE=$(ECO_BUILD)/rev2_change.json FLOW_BUILD=$(ECO_BUILD) \
	  $(OPENROAD) flow/eco_rev2_netlist.tcl \
	  && python3 scripts/check_cells.py $(ECO_BUILD)/e2_netlist.v $(KIT_DIR)/approved_cells.txt" \
	  scripts/check_cells.py eco/rev2_change.sv flow/eco_rev2_change.sh flow/eco_rev2_netlist.tcl flow/setup.tcl $(FINAL)/final.odb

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
