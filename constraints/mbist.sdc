# Quail-LSC memory BIST mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 7.25 [get_ports clk_core]
create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.2175 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Memory BIST runs at core speed with test_mode and scan_en low: resets pass through their
# synchronizers, clock gates follow their enables and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Memory BIST
# The collar registers of the BIST enable stay high from start to done, so every macro takes its
# BIST pins from its collar.
set_case_analysis 1 [get_pins -hierarchical {*.bist_en$_DFF_P_/Q}]

# Drivers and loads
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {ft_out_valid ft_out_data[*]}]
set_load 0.020 [get_ports {hreadyout hresp hrdata[*] scan_out[*]}]
set_load 0.050 [get_ports {fault irq[*]}]

# Feed-through on clk_core
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 2.9 [get_ports {ft_in_valid ft_in_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {ft_in_valid ft_in_data[*]}]
set_output_delay {*}$core_outside -max 2.9 [get_ports {ft_out_valid ft_out_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {ft_out_valid ft_out_data[*]}]

# Events on clk_core
set_output_delay {*}$core_outside -max 4.0 [get_ports {fault irq[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {fault irq[*]}]

# AHB-Lite slave on clk_fabric
set fabric_outside [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_outside -max 4.5 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 4.5 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Scan ports, chains 0 to 6 on clk_core and chain 7 on clk_fabric
set_input_delay {*}$core_outside -max 2.9 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 2.9 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric_outside -max 2.9 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max 2.9 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both resets assert asynchronously and release through a two-flop synchronizer in their own domain,
# so only a bound of one core period applies from the pins, and hold is not checked.
set_max_delay 7.25 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Crossing between clk_core and clk_fabric
# The clocks are asynchronous and cross only through the request and acknowledge handshake, whose
# address and data stay stable while they are synchronized. One core period bounds every crossing
# path, so held data settle before the synchronized strobe is used, and hold is not checked.
set_max_delay 7.25 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 7.25 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
