# gridder_frontend, additions that only the flow reads (times in ps)

# scan enable
# The flow frees scan_en of its case analysis, so that the shift paths
# behind it get hold repair. Its paths get 3 ns whatever clock they end on,
# since sign-off times them only in shift mode, at a tenth of the core
# clock's speed. The bound overrides the crossings' one-period bound.
unset_case_analysis [get_ports scan_en]
set_max_delay 3000 -from [get_ports scan_en]

# crossings
# In shift mode both sides of the input FIFO run on scan_clk, so the flow
# repairs the crossings' hold against the two trees' latencies, which the
# functional mode leaves out.
unset_path_exceptions -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The top drives our core_clk pin later than our fabric_clk pin in shift
# mode, 36 ps at the fast corner and 80 ps at the slow one (flat timing,
# seventh pass), so the FIFO's fabric-to-core paths are held 40 ps longer
# than our own trees need. Hold repair binds at the fast corner, where
# these paths are shortest.
set_min_delay 40 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_min_delay 0 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
