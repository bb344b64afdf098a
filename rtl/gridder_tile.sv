// Accumulator tile
module gridder_tile
  import gridder_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [1:0]                    tile_id,

  // broadcast
  input  logic                          bcast_valid,
  input  logic                          bcast_first,
  input  logic                          bcast_last,
  input  logic                          bcast_slot,
  input  logic [4:0]                    bcast_row,
  input  logic                          bcast_row_ok,
  input  logic [7:0]                    bcast_origin,
  input  logic [BCAST_TAP_BITS-1:0]     bcast_taps,
  input  logic [BCAST_PRODUCT_BITS-1:0] bcast_products,

  // drain
  input  logic                          drain_step,
  input  logic [1:0]                    drain_term,
  input  logic [4:0]                    drain_row,
  input  logic [2:0]                    drain_group,
  output logic [63:0]                   drain_lane,
  output logic                          drain_lane_valid,

  // control
  input  logic                          ctl_clear,
  output logic                          ctl_ready,
  output logic                          ctl_last_done,

  // scan
  input  logic                          scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out
);
endmodule
