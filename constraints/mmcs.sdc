set clk_period [get_property [get_clocks clk] period]
set cfg_clk_period [get_property [get_clocks cfg_clk] period]

# clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is read at every corner with twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# port groups
set valve_inputs [get_ports {vi_event[*] vi_event_valid vi_step}]
set valve_outputs [get_ports {vi_vcap[*] vi_vcap_valid}]
set link_inputs [get_ports {ns_vterm[*] ns_vterm_arm[*] ns_vterm_valid}]
set link_outputs [get_ports {ns_arm_voltage[*] ns_arm_current[*] ns_arm_valid}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set config_scan_inputs [get_ports {scan_in[16]}]
set config_scan_outputs [get_ports {scan_out[16]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_test_inputs [get_ports {scan_en test_mode rst_n}]
set config_test_inputs [get_ports cfg_rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $valve_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $link_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $register_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $core_scan_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $config_scan_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $core_test_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $config_test_inputs
set_load 4 $valve_outputs
set_load 10 $link_outputs
set_load 10 $register_outputs
set_load 10 $core_scan_outputs
set_load 10 $config_scan_outputs

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set config_edge [at_mean_arrival cfg_clk]

# clk: valve interface
set_input_delay {*}$core_edge -max 450 $valve_inputs
set_input_delay {*}$core_edge -min 0 $valve_inputs
set_output_delay {*}$core_edge -max 400 $valve_outputs
set_output_delay {*}$core_edge -min 0 $valve_outputs

# clk: network link
set_input_delay {*}$core_edge -max 550 $link_inputs
set_input_delay {*}$core_edge -min 0 $link_inputs
set_output_delay {*}$core_edge -max 550 $link_outputs
set_output_delay {*}$core_edge -min 0 $link_outputs

# clk: scan chains 0 to 15, scan and test controls, core reset
# Scan and test ports get a quarter of their clock's period each way.
set_input_delay {*}$core_edge -max [expr {0.25 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.25 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$core_edge -max [expr {0.25 * $clk_period}] $core_test_inputs
set_input_delay {*}$core_edge -min 0 $core_test_inputs

# cfg_clk: register port
set_input_delay {*}$config_edge -max 4000 $register_inputs
set_input_delay {*}$config_edge -min 0 $register_inputs
set_output_delay {*}$config_edge -max 4000 $register_outputs
set_output_delay {*}$config_edge -min 0 $register_outputs

# cfg_clk: scan chain 16, configuration reset
set_input_delay {*}$config_edge -max [expr {0.25 * $cfg_clk_period}] $config_scan_inputs
set_input_delay {*}$config_edge -min 0 $config_scan_inputs
set_output_delay {*}$config_edge -max [expr {0.25 * $cfg_clk_period}] $config_scan_outputs
set_output_delay {*}$config_edge -min 0 $config_scan_outputs
set_input_delay {*}$config_edge -max [expr {0.25 * $cfg_clk_period}] $config_test_inputs
set_input_delay {*}$config_edge -min 0 $config_test_inputs

# crossings between clk and cfg_clk
# Synthesis flattens the register bank, the register port and the synchronizers into the top,
# so their flops are leaf cells whose names keep the hierarchy with dots.
# The clocks are asynchronous. Each crossing is bounded to one core period without clock
# latency, and its hold check is dropped.
set crossing_bound $clk_period

# The request level from the port enters the core through the two-flop synchronizer u_req_sync.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_pins u_regport.req_level*/CLK] -to [get_pins u_regbank.u_req_sync.stage1*/D]
set_false_path -hold -from [get_pins u_regport.req_level*/CLK] -to [get_pins u_regbank.u_req_sync.stage1*/D]

# The acknowledge level from the core enters the port through the two-flop synchronizer u_ack_sync.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_pins u_regbank.ack_level*/CLK] -to [get_pins u_regport.u_ack_sync.stage1*/D]
set_false_path -hold -from [get_pins u_regbank.ack_level*/CLK] -to [get_pins u_regport.u_ack_sync.stage1*/D]

# Write, address and write data are held in the port from before the request level rises
# until the acknowledge falls, so the core only samples them stable.
set held_request [get_pins {u_regport.held_write*/CLK u_regport.held_addr*/CLK u_regport.held_wdata*/CLK}]
set_max_delay -ignore_clock_latency $crossing_bound -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# The core's read holding register is loaded before the acknowledge level rises and is
# taken into reg_rdata only on the synchronized acknowledge.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_pins u_regbank.read_hold*/CLK] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_pins u_regbank.read_hold*/CLK] -to [get_clocks cfg_clk]

# asynchronous reset inputs
# rst_n and cfg_rst_n assert and release at any time. In its own domain each reset enters a
# two-flop synchronizer, and only the wire to the first stage is bounded. Every path into the
# other domain is bounded alike, to the synchronizer there and, with test_mode set, to the
# flops behind it. Each bound is one period of the clock that the port's input delay counts
# from. The input delay follows the tree's mean arrival, which the bound includes.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_pins u_core_reset.stage1*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_reset.stage1*/D]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency $cfg_clk_period -from [get_ports cfg_rst_n] -to [get_pins u_cfg_reset.stage1*/D]
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_pins u_cfg_reset.stage1*/D]
set_max_delay -ignore_clock_latency $cfg_clk_period -from [get_ports cfg_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_clocks clk]
