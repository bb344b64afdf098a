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
# The outline was fixed at RTL freeze (74.74 x 149.04 um). A later netlist
# came out a little larger, and its derived width one 0.432 um step wider
# (75.17 um, 11203 um2).
set die_area_max 11139
set core_margin 2.16
set die_grid 2.16

# floorplan: pins
set pin_layers {horizontal M4 vertical M5}
# The fabric clock enters at the west end of the north edge, over the input
# FIFO's write side and next to the top's fabric clock mux. Further east
# its root buffer was fed over 115 um of wire (88 ps of slew at slow).
set pin_sides {
  west {vis_*}
  east {bcast_*}
  {north {0.02 0.16}} {fabric_clk}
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

# clock tree
# Clock wires are estimated as M5, which carries the trunks; the platform's
# default clock RC is more than twice M5's resistance.
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_buffer_distance 60
# Clock-pin slew must stay under 60 ps at the typical corner. The column-tap
# gate's tree nets are long enough that their slew is wire-bound, nearly the
# same at every corner (65.1 ps typical, 71.5 ps slow when built to 75), so
# this level's tree is repaired to the typical limit at the slow corner.
set cts_max_slew 60
# The tables' clock pins leave the tree builder's macro tree, which clocks
# them well ahead of the flops, and are hung on the nearest register leaf.
set cts_detached_macros {fakeram_256x128 fakeram7_256x32}
set cts_setup_margin 10
# A partition timed flat at the top loses 4 to 6 ps of hold.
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
# The kit's RAMs have no layout, so their cells stay empty.
set gds_empty_cells {fakeram*}
