# gridder_frontend settings

# floorplan: size
set utilization 0.54
set utilization_tolerance 0.02
# Buffers from repair and timing-driven placement, and taps, come after the
# netlist is read, so the core is sized for the synthesized area (scan flops
# counted at full size) times this factor.
set area_growth 1.09
# The front end stands in the west column of the top, under the AHB slave.
set aspect_ratio 2.0
set core_margin 2.16
set die_grid 2.16

# floorplan: pins
set pin_layers {horizontal M4 vertical M5}
set pin_sides {
  west {vis_* fabric_clk}
  east {bcast_*}
  north {tbl_* ctl_* core_clk core_rst_n fabric_rst_n scan_*}
}

# floorplan: tables
# The kernel table stands in the south-east corner with its pins facing
# west, the weight table in the south-west corner with its pins facing east.
set kernel_pattern fakeram_256x128
set weight_pattern fakeram7_256x32
set macro_channel 10.0
set macro_halo 1.08

# floorplan: taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power
set rail_layers {M1 M2}
set strap_layers {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set supply_pin_layer M6
set cut_pitches {}

# placement: scan chains, stitched after global placement
set scan_chains 8
set scan_max_length 500

# placement
set signal_layers {M1 M6}
set place_density 0.64
set slow_corner slow
set fast_corner fast
