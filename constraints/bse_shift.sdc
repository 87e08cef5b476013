# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# MODE
# Shift mode holds the scan shift enable and the test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# FUNCTIONAL PORTS
# Every functional port takes 30% of the shift period.
set functional_in [get_ports {fe0_* fe1_* ch_valid ch_i[*] ch_q[*] ch_tune_ready}]
set_input_delay {*}$outside -max 3000 $functional_in
set_input_delay {*}$outside -min 0 $functional_in
set functional_out [get_ports {ch_tune_valid ch_tune_freq[*] ch_tune_decim[*]}]
set_output_delay {*}$outside -max 3000 $functional_out
set_output_delay {*}$outside -min 0 $functional_out
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 3000 $register_in
set_input_delay {*}$reg_outside -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_output_delay {*}$reg_outside -max 3000 $register_out
set_output_delay {*}$reg_outside -min 0 $register_out

# TEST PORTS
# Chains 0 to 15 shift on clk and chain 16 on reg_clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 3000 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_input_delay {*}$outside -max 3000 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 3000 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$reg_outside -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$reg_outside -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[16]}]

# RESETS AND CROSSINGS
# Both resets are asserted asynchronously and reach only the first two
# stages of their reset synchronizers, each of which then releases its
# domain on a clock edge. The bound keeps the assertion within a cycle.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The bus half raises its request level into a two-stage synchronizer on
# clk. Its request registers hold still from the rise of the request until
# the handshake ends, and the clk half samples them only after the
# synchronized request has arrived, two or more clk cycles later.
set bus_request [get_cells {u_bridge.u_bus.request$* u_bridge.u_bus.request_we* u_bridge.u_bus.request_addr* u_bridge.u_bus.request_wdata*}]
set core_capture [get_pins {u_bridge.u_core.u_sync.stage1*/D u_bridge.u_core.acc_we*/D u_bridge.u_core.acc_addr*/D u_bridge.u_core.acc_wdata*/D}]
set_max_delay 1000 -ignore_clock_latency -from $bus_request -to $core_capture
set_false_path -hold -from $bus_request -to $core_capture

# The acknowledge, idle and interrupt levels of the clk half enter a
# two-stage synchronizer on reg_clk. The read data stay in their hold
# register while the acknowledge is high, and the bus half takes them only
# once the synchronized acknowledge has arrived.
set bus_sync [get_pins {u_bridge.u_bus.u_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -to $bus_sync
set_false_path -hold -to $bus_sync
set core_data [get_cells {u_bridge.u_core.core_rdata*}]
set bus_data [get_pins {u_bridge.u_bus.reg_rdata*/D}]
set_max_delay 1000 -ignore_clock_latency -from $core_data -to $bus_data
set_false_path -hold -from $core_data -to $bus_data
