# Release 1.3: revision 2 of the register map, made as an ECO on release 1.1's
# routed database (flow/eco.mk). The locked limits, modes, corners and macros
# are release 1.1's; the design is the patched copy that make eco-src writes,
# and the layout the ECO's final database.
include = "signoff/mbist.limits.toml"
name = "mbist-eco"
design = "eco/design.json"

# a flat block of about 60,000 cells and eight macros on a 2.9 mm2 die: every
# tool gets three times its default time-out
patience = 3

[vars]
eco_final = "build/eco/final"
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

[[mode]]
name = "func"
sdc = ["constraints/mbist.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mbist.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# the cells are timed with the reduced views that the flow closes on, built by
# scripts/cell_list.py from the installed kit's Liberty (revision 0.1.4); the
# platform's copies that sign-off takes by default are revision 0.1.3, whose
# input pins have one capacitance where the kit's give a range, and read about
# 0.1 ns faster on the worst path of run r14
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# release 1.3's hand-off views, equal to the ones that make eco-handoff builds
# from the ECO's final database
[[rebuilt]]
committed = "views/*.lef"
built = "build/eco/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/eco/handoff/*.lib"

[[rebuilt]]
committed = "views/*.csv"
built = "build/eco/handoff/*.csv"

# the patched RTL's synthesis, so that equiv compares the layout with revision 2
[files]
synth = "build/eco/1_2_yosys.v"
odb = "$eco_final/final.odb"
gds = "$eco_final/mbist.gds"

# what the ECO may not change in release 1.1's final database: the clock tree
# keeps every cell, place and sink, since the change adds no register
[frozen]
start = "build/flow/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 is signed off and its layout frozen; revision 2 is a base-layer ECO on its routed database"

# the kit has sram views at -55 C only, so the fast corner at -40 C takes those
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lib = { slow = "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and scan_out is tied low in the RTL; with scan_en low every flop takes its functional input"

# the apb address is a byte address of 32-bit registers: bits 1:0 are ignored
# (Adapazari-MBIST interface, section APB)
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB byte address of 32-bit registers; the interface ignores bits 1:0"

# resets
[[crossing]]
scheme = "reset"
from = ["test_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["test_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that shift controls every flop, and both resets are held inactive while shifting"

# apb to test
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_ready", "u_apb.start_toggle", "u_apb.abort_toggle", "u_apb.window_toggle", "u_apb.read_ptr_gray"]
reason = "ready flag, start, abort and window toggles, and the Gray log read pointer, each through mbist_sync in the test domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.prog_first", "u_apb.prog_last", "u_apb.log_enable", "u_apb.desc_enable", "u_apb.desc_round_trip", "u_apb.desc_select", "u_apb.desc_last_address", "u_apb.desc_last_bit", "u_apb.window_addr", "u_apb.window_write", "u_apb.window_wdata"]
reason = "program, descriptors and window request are held while busy and sampled by the test domain only after the synchronized start or window toggle"

# test to apb
[[crossing]]
scheme = "synchroniser"
from = ["u_test_ctrl.test_ready", "u_test_ctrl.test_idle", "u_test_ctrl.done_toggle", "u_test_ctrl.window_ack_toggle", "u_log.write_ptr_gray"]
reason = "ready flag, idle, done and window acknowledge toggles, and the Gray log write pointer, each through mbist_sync in the apb domain"

[[crossing]]
scheme = "qualified"
from = ["u_test_ctrl.done_aborted", "u_test_ctrl.window_rdata"]
reason = "held in the test domain and read by the apb domain only after the synchronized done or window acknowledge toggle"

# the ECO's targets: no start cell moved, the change small against the block's
# 56,633 placed cells and about 60,000 nets, and timing and power no worse than
# release 1.0's bars
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 600

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.266

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0

# clock distribution goals of release 1.1, on the bench workload
[[goal]]
figure = "clock_power_mw"
max = 22

[[goal]]
figure = "power_mw"
max = 58
