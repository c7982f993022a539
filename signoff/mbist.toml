include = "signoff/mbist.limits.toml"
design = "design.json"

# a flat block of about 60,000 cells and eight macros on a 2.9 mm2 die: every
# tool gets three times its default time-out
patience = 3

[vars]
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

# release 1.1's hand-off views (views/1.1), equal to the ones that make handoff
# builds from its final database; release 1.2's are checked by signoff/mbist_eco.toml
[[rebuilt]]
committed = "views/1.1/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/1.1/*.csv"
built = "build/handoff/*.csv"

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/mbist.gds"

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

# clock distribution goals of release 1.1, on the bench workload
[[goal]]
figure = "clock_power_mw"
max = 22

[[goal]]
figure = "power_mw"
max = 58
