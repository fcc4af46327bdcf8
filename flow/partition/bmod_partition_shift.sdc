# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_max_transition 150 [current_design]

# TEST CONTROLS
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode enables the scan outputs.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICALS
# The abstract's timing views are written without drivers, which would count into every arc.
if { ![info exists ::bmod_views] } {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
  foreach port [all_inputs] {
    if { [get_full_name $port] ne "clk" } {
      set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $port
    }
  }
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni {clk scan_en test_mode} } {
    lappend inputs $port
  }
}
# In shift the ports are driven and read by the same top registers on the same tree as in
# functional operation, so the functional hold budgets stand.
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 25 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min -10 [all_outputs]
