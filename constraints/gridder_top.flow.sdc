# gridder_top, additions that only the flow reads (times in ps)

# reference clock
# The tree builder takes the PLL's ref_clk pin for a register clock pin and
# builds a macro tree for it, so the flow drops the clock. The flow hangs
# the PLL's cfg_clk pin on the register tree by its own handling of macro
# clock pins.
delete_clock [get_clocks ref_clk]

# scan enable
# The flow frees scan_en of its case analysis, so that the shift paths
# behind it get hold repair. Its paths get 3 ns whatever clock they end on,
# since sign-off times them only in shift mode.
unset_case_analysis [get_ports scan_en]
set_max_delay 3000 -from [get_ports scan_en]

# crossings
# In shift mode scan_clk clocks both sides of every crossing, matched at the
# two muxes so that the flops of both clocks see it together. The flow
# therefore repairs the crossings' hold against the two trees' latencies,
# with 30 ps for the scan clock's delay chain, the delay step that the match
# leaves, and derating on the paths that the two trees do not share.
unset_path_exceptions -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_min_delay 30 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_min_delay 30 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
