# gridder_top, scan shift mode: both test muxes pass scan_clk (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan clock through both test muxes
set_case_analysis 1 [get_ports test_mode]

# scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# every port at 40% of the shift period
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# on-chip variation, and more on the typical-only macro views and the PLL,
# whose figures are the same at every corner
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */core_pll}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */core_pll}]
