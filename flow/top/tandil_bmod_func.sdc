# CLOCKS
create_clock -name clk -period 941.2 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition 150 [current_design]

# TEST CONTROLS
# scan_en and test_mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode gates the scan outputs, so they are constant in functional operation.
set_case_analysis 0 [get_ports test_mode]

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

# SYMBOL STREAM
set core [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tvalid}]
set_input_delay {*}$core -max 425 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 425 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# FRAME STROBE
set_input_delay {*}$core -max 470 [get_ports {frame_strobe frame_start}]
set_input_delay {*}$core -min 0 [get_ports {frame_strobe frame_start}]

# DAC SAMPLES
set_output_delay {*}$core -max 330 [get_ports {dac_i[*] dac_q[*] dac_valid}]
set_output_delay {*}$core -min 0 [get_ports {dac_i[*] dac_q[*] dac_valid}]

# AHB-LITE
# ahb_hresetn is released synchronously to hclk and is timed with the bus.
set fabric [at_mean_arrival hclk]
set ahb_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 2000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 2000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# SCAN PORTS
# Quiet in functional operation, each chain's ports take its clock and that domain's budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 425 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 425 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[4]}]

# CORE RESET
# rst_n has no clock of its own. Launched on clk, it is a path to every endpoint that it
# reaches, and the bound below replaces the budget.
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n asserts asynchronously into two bmod_reset_sync, the core's on clk and the fabric
# side's on hclk, and is released through their two stages, so its path is bounded to one
# core clock period.
set_max_delay -ignore_clock_latency 941.2 -from [get_ports rst_n]
# The release is synchronized inside, so no hold check applies to rst_n.
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# The bridge holds its payload from one hclk cycle before the request until the core side is
# idle, and every control crosses through a two-stage synchronizer, so one core clock period
# bounds each crossing path.
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks hclk] -to [get_clocks clk]
# The payload is stable long before the synchronized request samples it, so no hold check applies.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The core half's acknowledge, idle flag and read data cross back the same way, with the same bound.
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk] -to [get_clocks hclk]
# The read data is held until the acknowledge is synchronized, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
