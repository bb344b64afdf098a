# gridder_frontend, scan shift mode: both clock ports carry scan_clk (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# scan clock on both clock ports, which the top drives from one net in this mode
create_clock -name scan_clk -period 10000 [get_ports {core_clk fabric_clk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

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

# on-chip variation, and more on the typical-only table views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
