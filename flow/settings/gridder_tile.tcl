# gridder_tile settings

# floorplan: size
set utilization 0.52
set utilization_tolerance 0.02
# Buffers from repair and timing-driven placement, and taps, come after the
# netlist is read, so the core is sized for the synthesized area (scan flops
# counted at full size) times this factor.
set area_growth 1.04
set aspect_ratio 1.0
set core_margin 2.16
# The die height snaps to 2.16 um, a multiple of the row height and of every
# track pitch up to M6, so that a mirrored copy at the top keeps to the top's
# rows and tracks. The width snaps to 0.432 um, eight sites.
set die_grid 2.16

# floorplan: pins
set pin_layers {horizontal M4 vertical M5}
set pin_sides {
  north {bcast_* drain_* ctl_* tile_id* scan_* core_clk core_rst_n}
}

# floorplan: banks
# Banks stand in facing pairs along the south edge, pin edges toward the
# channel between them, which holds the hold buffers of both pin columns.
set bank_pattern fakeregfile_*
set macro_channel 10.0
set bank_pair_gap 0.0
set macro_halo 1.08

# floorplan: taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power
set rail_layers {M1 M2}
# M5 straps stand at 3.24 um: at 5.4 um the rails between them dropped
# 0.503% at the banks' clock buffers, against 0.5%.
set strap_layers {
  M5 {width 0.12 spacing 0.072 pitch 3.24 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set supply_pin_layer M6
# A bank draws its supply through M4 rails, which the core M5 straps cross
# only once or twice. Each bank gets four pairs of its own instead, kept
# 1.3 um in from both edges to leave its pin column free.
set macro_strap_layers {
  M5 {width 0.12 spacing 0.072 pitch 1.8 offset 1.38}
}
set cut_pitches {}

# placement: scan chains, stitched after global placement
set scan_chains 8
set scan_max_length 500

# placement
set signal_layers {M1 M6}
set place_density 0.62
# The drain lanes and the control outputs run up to about 150 um at the top
# before its repair buffers them. With the kit's smallest buffer at the pin,
# a lane from the nearest tile reached its register at the top at 331 ps
# of slew at SS, over the 320 ps limit.
set strong_output_ports {drain_lane* ctl_ready ctl_last_done}
set strong_output_buffer BUFx6f
set slow_corner slow
set fast_corner fast

# clock tree
# Clock wires are estimated as M5, which carries the trunks; the platform's
# default clock RC is more than twice M5's resistance.
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_leaf_buffer BUFx8_ASAP7_75t_SL
set cts_cluster_size 20
set cts_cluster_diameter 40
# At 60 um the gated clocks' H-trees had no buffer inside the tile, and
# their root nets reached 115 ps across 55 um.
set cts_buffer_distance 30
# Clock-pin slew must stay under 60 ps at the typical corner. The tree is
# repaired to this limit at the slow corner, which is about 1.3 times slower.
set cts_max_slew 75
# The banks' clock pins leave the tree builder's macro tree, which clocks
# them well ahead of the flops, and are hung on the nearest register leaf.
set cts_detached_macros {fakeregfile_*}
set cts_setup_margin 10
# A tile timed flat at the top loses 4 to 6 ps of hold.
set cts_hold_margin 8

# routing
# M1 is left to pin access, so global routes start on M2.
set route_layers {M2 M6}
set clock_route_layers {M4 M6}
set route_adjustment 0.25
# Extraction took 7 ps of hold from the tile's global-route estimate, and
# flat timing at the top takes another 4 to 6 ps.
set route_hold_margin 18

# finish
# Only fillers go in after routing, because decap cells can break spacing
# to the wires already there. The placer needs fillers of every Vt, to
# match the implant on either side of a gap.
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set gds_files {asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds}
# The kit's register files have no layout, so their cells stay empty.
set gds_empty_cells {fakeregfile_*}
