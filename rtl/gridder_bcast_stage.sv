// Broadcast register stage on the branch to one tile
module gridder_bcast_stage
  import gridder_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // from the front end
  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic                          in_last,
  input  logic                          in_slot,
  input  logic [4:0]                    in_row,
  input  logic                          in_row_ok,
  input  logic [7:0]                    in_origin,
  input  logic [BCAST_TAP_BITS-1:0]     in_taps,
  input  logic [BCAST_PRODUCT_BITS-1:0] in_products,

  // to the tile
  output logic                          out_valid,
  output logic                          out_first,
  output logic                          out_last,
  output logic                          out_slot,
  output logic [4:0]                    out_row,
  output logic                          out_row_ok,
  output logic [7:0]                    out_origin,
  output logic [BCAST_TAP_BITS-1:0]     out_taps,
  output logic [BCAST_PRODUCT_BITS-1:0] out_products
);

  logic data_clk;

  // The fields are don't care between visibilities, so the data flops only
  // clock on a valid broadcast cycle.
  gridder_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // qualifiers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_last  <= in_last;
    end
  end

  // fields
  always_ff @(posedge data_clk) begin
    out_slot     <= in_slot;
    out_row      <= in_row;
    out_row_ok   <= in_row_ok;
    out_origin   <= in_origin;
    out_taps     <= in_taps;
    out_products <= in_products;
  end

endmodule
