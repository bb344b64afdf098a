# gridder_tile, additions that only the flow reads (times in ps)

# scan enable
# The flow frees scan_en of its case analysis, so that the shift paths
# behind it get hold repair. Its paths get 3 ns whatever clock they end on,
# since sign-off times them only in shift mode, at a tenth of the core
# clock's speed.
unset_case_analysis [get_ports scan_en]
set_max_delay 3000 -from [get_ports scan_en]
