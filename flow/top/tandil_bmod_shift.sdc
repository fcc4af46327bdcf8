# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition 150 [current_design]

# TEST CONTROLS
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode enables the scan outputs.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
foreach port [all_inputs] {
  if { [get_full_name $port] ni {clk hclk} } {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $port
  }
}
set_load 5 [all_outputs]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# PORT BUDGETS
# Both clocks run at 100 MHz from the tester, and every port has the same budget on its own clock.
set core [at_mean_arrival clk]
set core_in [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tvalid frame_strobe frame_start scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_out [get_ports {s_axis_tready dac_i[*] dac_q[*] dac_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out
set fabric [at_mean_arrival hclk]
set fabric_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[4]}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[4]}]
set_input_delay {*}$fabric -max 3000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 3000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# CORE RESET
# rst_n has no clock of its own. Launched on clk, it is a path to every endpoint that it
# reaches, and the bound below replaces the budget.
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n asserts asynchronously into two bmod_reset_sync, the core's on clk and the fabric
# side's on hclk, and is released through their two stages, so its path keeps the functional
# bound of 941.2 ps.
set_max_delay -ignore_clock_latency 941.2 -from [get_ports rst_n]
# The release is synchronized inside, so no hold check applies to rst_n.
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# The bridge holds its payload from one hclk cycle before the request until the core side is
# idle, and every control crosses through a two-stage synchronizer, so each crossing path
# keeps the functional bound of 941.2 ps.
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks hclk] -to [get_clocks clk]
# The payload is stable long before the synchronized request samples it, so no hold check applies.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The core half's acknowledge, idle flag and read data cross back the same way, with the same bound.
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk] -to [get_clocks hclk]
# The read data is held until the acknowledge is synchronized, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
