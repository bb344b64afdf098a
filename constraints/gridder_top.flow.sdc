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
