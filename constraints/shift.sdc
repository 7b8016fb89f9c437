# Quail-LSC scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester shifts both domains at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Shift holds test_mode and scan_en high: synchronizers are bypassed, clock gates are open and every
# scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets
# The tester holds both resets released while it shifts, since a reset in test mode reaches every
# register directly and would clear the chains.
set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]

# Drivers and loads
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports {ft_out_valid ft_out_data[*] hreadyout hresp hrdata[*] scan_out[*]}]
set_load 0.050 [get_ports {fault irq[*]}]

# Scan ports, chains 0 to 6 on clk_core and chain 7 on clk_fabric
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 16.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

# Feed-through and events on clk_core
set_input_delay {*}$core_outside -max 16.0 [get_ports {ft_in_valid ft_in_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {ft_in_valid ft_in_data[*]}]
set_output_delay {*}$core_outside -max 16.0 [get_ports {ft_out_valid ft_out_data[*] fault irq[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {ft_out_valid ft_out_data[*] fault irq[*]}]

# AHB-Lite slave on clk_fabric
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_outside -max 16.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 16.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Crossing between clk_core and clk_fabric
# Every chain stays in one domain, but the functional crossing paths remain in the netlist and keep
# the functional bound of one core period; hold across the asynchronous clocks is not checked.
set_max_delay 7.25 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 7.25 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
