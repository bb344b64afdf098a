# gridder_top settings

# floorplan: outline
# The outline is a 3:2 rectangle round the west column (front end and AHB
# slave), the tile quad and the east strip (PLL, clocks, drain FIFOs).
set aspect_ratio 1.5
set core_margin 2.16
set die_grid 2.16
set channel 10.0
# Room for the top's own cells outside the partitions and macros, at this density
set top_cell_density 0.45
set area_growth 1.25

# floorplan: partitions
set frontend_pattern gridder_frontend
set tile_pattern gridder_tile
# The front end stands this far in from the core's west edge, so that the
# visibility ports' buffers find rows beside the pins. Flush with the edge,
# they were legalized up to 150 um away and vis_tdata missed setup by 149 ps.
# The west channel keeps the rest of its width, and the quad does not move.
set frontend_west_rows 2.16
# Tiles in name order go north-west, north-east, south-west, south-east. The
# north row is mirrored so that every tile faces the middle channel.
set tile_slots {
  {0 1 MX}
  {1 1 MX}
  {0 0 R0}
  {1 0 R0}
}

# floorplan: PLL and its keep-out
set pll_pattern core_pll
set pll_ring 4.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
# Corridors through the ring are left open on each PLL signal pin's layer,
# this far either side of the pin.
set pll_corridor 0.4
set min_row_width 5.0

# floorplan: drain FIFOs, in facing pairs in the south of the east strip
set fifo_pattern fakeregfile_64x64
set macro_channel 10.0
set macro_halo 1.08

# floorplan: clock and PLL control cells, fenced beside their pins
# The PLL configuration fence also takes the drivers of the PLL's data pins,
# since synthesis names the configuration flops after the top's nets.
set fabric_mux_pattern {u_fabric_clock_mux?*}
set core_mux_pattern {u_core_clock_mux?*}
set pll_config_pattern {u_control?u_pll?*}
set fence_size 8.0

# floorplan: drain lanes
# The lane registers are fenced in the drain channel under the column of
# the tile that drives them (flow/top_floorplan.tcl). The lanes then run down
# over the south tiles on M7 and east along the drain channel, and leave the
# middle channel, which carried about 500 horizontal wires in 10 um, to the
# broadcast and the clock trunks. The legalizer keeps every other cell out
# of a fence, so the fences take only the channel's upper part, above the
# fabric trunk that runs along its middle.
set floorplan_script flow/top_floorplan.tcl
set lane_register_pattern {u_drain_ctrl?write_data*}
set lane_fence_height 8.0

# floorplan: pins
# Named spans are worked out from the floorplan: above_frontend is the west
# edge over the front end, drain_span the south edge under the east strip,
# below the drain FIFOs and the output register (from the quad's middle, the
# pins bunched 60 to 100 um west of the register and drain_tready's fanout
# missed by 135 ps; from the middle of the east tile column, their buffers
# could not be placed beside the lane fence), below_pll the east edge under
# the PLL ring, pll the north edge over the PLL's ref_clk pin. The
# visibility pins face the front end's own.
set pin_layers {horizontal M4 vertical M5}
set pin_sides {
  {west facing_frontend} {vis_*}
  {west above_frontend} {ahb_* fabric_clk fabric_rst_n core_rst_n}
  {south drain_span} {drain_*}
  {north pll} {ref_clk}
  {east below_pll} {scan_* test_mode}
}

# floorplan: taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power
# M7 straps cross the partitions' M6 supply pins; M8 and M9 carry the mesh
# that the bumps feed. VDD is cut over the PLL and its ring, VSS is not.
# M8 and M9 are at the kit's 2 um width limit with the 1 um spacing of wide
# metal. The M9 pitch divides the 40 um bump pitch, so that every bump
# column falls on a strap of its rail.
set rail_layers {M1 M2}
set strap_layers {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 2.156 pitch 5.4 offset 2.0}
  M8 {width 2.0 spacing 1.0 pitch 6.0 offset 4.0}
  M9 {width 2.0 spacing 2.0 pitch 8.0 offset 4.0}
}
# power: partitions
# Each partition gets its own M7 straps, a VDD and VSS pair every 5.4 um,
# in place of the core's. Sign-off draws a partition's whole current at the
# middle of each of its M6 pins, so one pair straddles the middle.
set partition_straps {width 0.544 spacing 0.176 pitch 5.4}
# power: drain FIFOs
# A FIFO draws its supply through M4 rails that the core M5 straps cross
# once or twice. Each gets four pairs of its own, as the tile's banks do.
set macro_strap_layers {
  M5 {width 0.12 spacing 0.072 pitch 1.8 offset 1.38}
}
# The kit's via arrays break the V6 and V8 spacing rules at their default pitch.
set cut_pitches {
  {M6 M7} 0.078
  {M8 M9} 0.114
}
# M8 and M9 have no resistance in the platform; the extraction rules give these.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# power: bumps
# One bump per rail every 40 um in both directions, VSS offset by half a
# pitch, each a 16 um pad over the M9 straps of its rail. Sources for the
# drop analysis are points on those straps under the pad, every 4 um.
set bump_pitch 40.0
set bump_pad 16.0
set bump_source_step 4.0
# The top VSS row stands 41 um below the north edge, against 21 um for VDD,
# and the north tiles drew the worst VSS drop. VSS bumps are added on that
# edge, between the VDD bumps of the top row.
set north_edge_vss_bumps 1

# placement: scan chains, stitched after global placement
set scan_chains 8
set scan_max_length 500
# Lock-up latches where a chain changes clock branch (a clock gate's own
# tree or the register tree), since the skew between branches loses shift
# bits on such links.
set scan_lockup 1

# placement
set signal_layers {M1 M7}
# Repair buffers on the lanes and the FIFOs' write data can land over the
# tiles, far from any row: before each legalization they move just outside
# the nearest edge.
set move_off_blocks 1
set place_density 0.55
set slow_corner slow
set fast_corner fast

# clock tree
# Clock wires are estimated as M5 and routed on M4 to M7. Routed on M6 and
# M7 alone, the trunks found no room in the middle channel and detoured
# round the tiles.
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
# Leaves of 16 registers: at 20 a drain lane's leaf net reached 75.1 ps.
set cts_cluster_size 16
set cts_cluster_diameter 40
set cts_buffer_distance 60
# Clock-pin slew must stay under 60 ps at the typical corner. The tree is
# repaired to this limit at the slow corner, which is about 1.3 times slower.
set cts_max_slew 75
# Nets longer than a trunk step are cut after the tree.
set cts_clock_wire_length 100
# The drain FIFOs' and the PLL's clock pins leave the tree and are hung on
# the nearest register leaf, so that they are clocked at the depth of the
# registers that they talk to.
set cts_detached_macros {fakeregfile_64x64 core_pll}
set cts_setup_margin 10
# Hold is repaired here and again on global routes.
set cts_hold_margin 12

# clock tree: own trunks
# Each clock runs in trunk buffers every 80 um along the channels, from its
# mux through the named floorplan points (worked out by query in the
# script); a path that starts at a point starts from the trunk buffer
# nearest it. The core trunk goes down the east strip, west along the
# middle channel past both tile pin pairs, and up the west channel to the
# bridge above the front end. The fabric trunk goes from its mux over the
# front end's fabric pin and down the west channel, east along the middle
# channel and up the east strip to the PLL's configuration register, and
# from the west channel along the south strip to the drain FIFOs.
set clock_trunk_step 80.0
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_buffer BUFx8_ASAP7_75t_SL
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_delay_step 18.0
set clock_balance_tolerance 8.0
set clock_trunks {
  core_clk {
    {root {{root_x mid_y} {west_x mid_y} {west_x north_y} {frontend_mid_x north_y}}}
  }
  fabric_clk {
    {root {{root_x north_y} {west_x north_y} {west_x mid_y} {east_x mid_y} {east_x pll_y}}}
    {{west_x mid_y} {{west_x south_y} {fifo_x south_y} {fifo_x fifo_y}}}
  }
}
# scan_clk and test_mode reach the fabric mux along the fabric trunk's
# channels, from their pins on the east edge
set test_trunks {scan_clk test_mode}
set test_trunk_path {{east_x port_y} {east_x mid_y} {west_x mid_y} {west_x north_y} {target_x target_y}}

# routing
# M1 is left to pin access, so global routes start on M2.
set route_layers {M2 M7}
set clock_route_layers {M4 M7}
# The middle channel carries the broadcast and the drain lanes, about 500
# horizontal wires in 10 um; at 0.25 the global router sent some trunks
# round the tiles (580 ps of slew).
set route_adjustment 0.15
# Repair on global routes is the top's own (flow/top_route_repair.tcl):
# twice repair_design's own legalization could not place 14 long-wire
# buffers that it had put over the tiles (DPL-0036), so nets routed over a
# partition keep their wiring.
set route_repair_script flow/top_route_repair.tcl
set route_placement_reach {1000 200}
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
set gds_blocks {build/gridder_frontend/6_final.gds build/gridder_tile/6_final.gds}
# The kit's memories (the front end's tables among them) and the PLL views
# have no layout, so their cells stay empty.
set gds_empty_cells {fakeregfile_* fakeram* core_pll}
