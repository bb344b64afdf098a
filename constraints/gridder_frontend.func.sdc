# gridder_frontend, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name fabric_clk -period 1000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]

# scan enable held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# visibility input
# The pins are at the top's west edge right beside us: the top's 400 ps
# budget, 20 ps of wire, and 60 ps for the derates on the top's clock
# paths, which flat timing sees and our own check does not. The top counts
# the delay from its port registers, late by 5% on about 600 ps, and its
# path to our fabric_clk pin shares little of theirs and is early by 5%.
# The top's ECO keeps the same 60 ps on paths into our other inputs.
set fabric_side [at_mean_arrival fabric_clk]
set vis_inputs [get_ports {vis_tdata[*] vis_tvalid vis_tlast}]
set_input_delay {*}$fabric_side -max 480 $vis_inputs
set_input_delay {*}$fabric_side -min 0 $vis_inputs
set_output_delay {*}$fabric_side -max 480 [get_ports vis_tready]
set_output_delay {*}$fabric_side -min 0 [get_ports vis_tready]

# fabric-side control: flops at both ends, 40% each
set fabric_inputs [get_ports {fabric_rst_n ctl_fabric_hold ctl_fabric_reset_next ctl_accept ctl_core_lost}]
set fabric_outputs [get_ports {ctl_subgrid_open ctl_tlast_taken}]
set_input_delay {*}$fabric_side -max 400 $fabric_inputs
set_input_delay {*}$fabric_side -min 0 $fabric_inputs
set_output_delay {*}$fabric_side -max 400 $fabric_outputs
set_output_delay {*}$fabric_side -min 0 $fabric_outputs

# core side: control, table access, broadcast and scan, 40% each
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n ctl_core_hold ctl_stop ctl_tiles_ready ctl_drain_done tbl_req tbl_write tbl_sel[*] tbl_index[*] tbl_wdata[*] scan_en scan_in[*]}]
set core_outputs [get_ports {tbl_ack tbl_rdata[*] bcast_* scan_out[*]}]
set_input_delay {*}$core_side -max 355 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 355 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# clock crossings: the input FIFO's Gray pointers and held entries. A bound of one core period keeps the
# pointer bits within one sampling edge of each other; hold is meaningless between asynchronous clocks.
set_max_delay 888 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# on-chip variation, and more on the typical-only table views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
