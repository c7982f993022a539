# mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "mbist.sdc: SIGNOFF_MODE is $mode, expected func or shift"
}

# scan shift runs both clocks at 25 MHz
if {$mode eq "func"} {
    set test_period 8.695
    set apb_period 20.0
} else {
    set test_period 40.0
    set apb_period 40.0
}

# test clock
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 0.26 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# apb clock
create_clock -name apb_clk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan controls
if {$mode eq "func"} {
    # no shift in functional mode, so every flop takes its D input and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # the reset synchronizers, not the reset ports, drive the flops in functional mode
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # in shift every flop takes its scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # in shift the reset synchronizers are bypassed and the bus and fuse outputs are forced idle
    set_case_analysis 1 [get_ports scan_mode]
}

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival test_clk]
set apb_clock [at_mean_arrival apb_clk]

if {$mode eq "func"} {
    set bus_delay 4.35
    set fuse_delay 3.9
    set apb_delay 8.0
} else {
    set bus_delay [expr {$test_period / 2}]
    set fuse_delay [expr {$test_period / 2}]
    set apb_delay [expr {$apb_period / 2}]
}

# test buses
set bus_inputs [get_ports {bus*_rdata[*] bus*_rvalid}]
set bus_outputs [get_ports {bus*_sel[*] bus*_addr[*] bus*_wdata[*] bus*_me bus*_we bus*_re}]
set_input_delay {*}$test_clock -max $bus_delay $bus_inputs
set_input_delay {*}$test_clock -min 0.0 $bus_inputs
set_output_delay {*}$test_clock -max $bus_delay $bus_outputs
set_output_delay {*}$test_clock -min 0.0 $bus_outputs

# fuse link
set fuse_inputs [get_ports fuse_ready]
set fuse_outputs [get_ports {fuse_data[*] fuse_valid}]
set_input_delay {*}$test_clock -max $fuse_delay $fuse_inputs
set_input_delay {*}$test_clock -min 0.0 $fuse_inputs
set_output_delay {*}$test_clock -max $fuse_delay $fuse_outputs
set_output_delay {*}$test_clock -min 0.0 $fuse_outputs

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $apb_delay $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_delay $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan chains, chain 0 holds the apb_clk flops
set test_scan_delay [expr {$test_period / 2}]
set apb_scan_delay [expr {$apb_period / 2}]
set_input_delay {*}$apb_clock -max $apb_scan_delay [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_clock -max $apb_scan_delay [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[0]}]
set test_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$test_clock -max $test_scan_delay $test_scan_inputs
set_input_delay {*}$test_clock -min 0.0 $test_scan_inputs
set_output_delay {*}$test_clock -max $test_scan_delay $test_scan_outputs
set_output_delay {*}$test_clock -min 0.0 $test_scan_outputs

# scan_en and scan_mode reach both domains
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$test_clock -max $test_scan_delay $scan_controls
set_input_delay {*}$test_clock -min 0.0 $scan_controls
set_input_delay {*}$apb_clock -max $apb_scan_delay -add_delay $scan_controls
set_input_delay {*}$apb_clock -min 0.0 -add_delay $scan_controls

# resets
# a zero input delay only gives each reset a clock for check_setup, and the bound below replaces its timing.
# it has no reference pin, so the bound does not start at the mean clock latency.
set_input_delay -clock test_clk 0.0 [get_ports test_rst_n]
set_input_delay -clock apb_clk 0.0 [get_ports apb_presetn]
set resets [get_ports {test_rst_n apb_presetn}]
set crossing_bound 8.695
# each reset is asynchronous to both clocks and is released through a reset synchronizer in its own
# domain, so its paths get the crossing bound of one functional test_clk period, in both modes
set_max_delay -ignore_clock_latency $crossing_bound -from $resets
# an asynchronous assertion has no hold or removal relation to either clock
set_false_path -hold -from $resets

# clock domain crossings
# test_clk reaches apb_clk only through two-flop synchronizers (status, toggles, Gray log count) and the
# data that they qualify, and the bound keeps the skew between bits sampled together under one test_clk period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks test_clk] -to [get_clocks apb_clk]
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks apb_clk]
# apb_clk reaches test_clk only through two-flop synchronizers (toggles, ready flag, Gray read pointer) and
# the descriptors and window data that they qualify, which are held while sampled, with the same bound.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_clk] -to [get_clocks test_clk]
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks test_clk]
