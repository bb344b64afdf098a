# gridder_top, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clocks: the core clock starts at the PLL output, the fabric clock at its pin
create_clock -name core_clk -period 888.8 [get_pins u_pll/clk_out]
create_clock -name fabric_clk -period 1000 [get_ports fabric_clk]
# The reference clock reaches only the PLL.
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {fabric_clk ref_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk ref_clk}]

# functional clocks through both test muxes
set_case_analysis 0 [get_ports test_mode]

# scan enable held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set fabric_side [at_mean_arrival fabric_clk]

# visibility input, 40% of the fabric period
set vis_inputs [get_ports {vis_tdata[*] vis_tvalid vis_tlast}]
set_input_delay {*}$fabric_side -max 400 $vis_inputs
set_input_delay {*}$fabric_side -min 0 $vis_inputs
set_output_delay {*}$fabric_side -max 400 [get_ports vis_tready]
set_output_delay {*}$fabric_side -min 0 [get_ports vis_tready]

# AHB-Lite, 55%
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_side -max 550 $ahb_inputs
set_input_delay {*}$fabric_side -min 0 $ahb_inputs
set_output_delay {*}$fabric_side -max 550 $ahb_outputs
set_output_delay {*}$fabric_side -min 0 $ahb_outputs

# drain output, 45%
set drain_outputs [get_ports {drain_tdata[*] drain_tvalid drain_tlast}]
set_input_delay {*}$fabric_side -max 450 [get_ports drain_tready]
set_input_delay {*}$fabric_side -min 0 [get_ports drain_tready]
set_output_delay {*}$fabric_side -max 450 $drain_outputs
set_output_delay {*}$fabric_side -min 0 $drain_outputs

# resets and test ports, 40%: the resets are synchronized in each domain
set other_inputs [get_ports {fabric_rst_n core_rst_n test_mode scan_en}]
set_input_delay {*}$fabric_side -max 400 $other_inputs
set_input_delay {*}$fabric_side -min 0 $other_inputs

# scan data, 40% of the period of the clock that each chain's flops run on
# in this mode: the scan stage gives the top's fabric flops chains 5 to 7 and
# the front end's chains 6 and 7 (ports 14 and 15); every other chain, the
# tiles' among them, starts and ends on core-clock flops.
set fabric_chains {5 6 7 14 15}
set core_scan_in {}
set core_scan_out {}
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 48} {incr chain} {
  if {$chain in $fabric_chains} {
    lappend fabric_scan_in scan_in\[$chain\]
    lappend fabric_scan_out scan_out\[$chain\]
  } else {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
  }
}
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max 355 [get_ports $core_scan_in]
set_input_delay {*}$core_side -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_side -max 355 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_side -max 400 [get_ports $fabric_scan_in]
set_input_delay {*}$fabric_side -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric_side -max 400 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric_side -min 0 [get_ports $fabric_scan_out]
# With scan_en held at 0, scan_in reaches only SI pins that no flop selects
# and scan_out carries no data, so their setup is not timed here; shift mode
# times them against scan_clk at 4 ns. The ports keep their hold checks.
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to [get_ports scan_out[*]]

# clock crossings: Gray pointers, the bridge handshake with held data, reset-state, reset and lock
# synchronizers. A bound of one core period keeps pointer bits and held data within one sampling
# edge; hold has no meaning between asynchronous clocks.
set_max_delay 888 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The core reset pin's budget counts from the fabric clock's mean arrival
# (about 560 ps at slow), which the bound above keeps, so its path into the
# core domain's pin synchronizer gets two core periods instead.
set_max_delay 1776 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]

# on-chip variation, and more on the typical-only macro views and the PLL,
# whose figures are the same at every corner
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */core_pll}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */core_pll}]
