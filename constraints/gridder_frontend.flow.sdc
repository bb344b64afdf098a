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
# The top's two clock pins are not matched in shift mode, and either can
# come first by up to about 90 ps at the fast corner, so the crossings
# are held longer than our own trees need in both directions. Fabric to
# core is the FIFO's entry bits, held 40 ps longer, and core to fabric is
# the few read pointer bits, held 100 ps longer. Hold repair binds at the
# fast corner, where these paths are shortest.
set_min_delay 40 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_min_delay 100 -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# visibility input in shift
# In shift mode the top's scan clock reaches our fabric_clk pin later than
# its own input port reference, which costs hold into vis_tvalid and
# vis_tdata at the fast corner. The top
# cannot buffer at our pins, where its port buffers fill the rows along
# the west edge, so the input paths are held 25 ps longer here.
set_input_delay {*}[at_mean_arrival fabric_clk] -min -25 [get_ports {vis_tdata[*] vis_tvalid vis_tlast}]
