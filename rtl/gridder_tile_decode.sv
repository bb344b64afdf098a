// Tile input register (c0) and tap decode (c1)
//
// Signal suffixes give the cycle in which a value is valid: a flop loaded
// at the end of cycle cN is named _c(N+1).
module gridder_tile_decode
  import gridder_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    tile_id,
  input  logic                          ready,

  // broadcast bus at the tile's ports (c0)
  input  logic                          bcast_valid,
  input  logic                          bcast_first,
  input  logic                          bcast_last,
  input  logic                          bcast_slot,
  input  logic [4:0]                    bcast_row,
  input  logic                          bcast_row_ok,
  input  logic [7:0]                    bcast_origin,
  input  logic [BCAST_TAP_BITS-1:0]     bcast_taps,
  input  logic [BCAST_PRODUCT_BITS-1:0] bcast_products,

  // decoded tap (c2)
  output logic                          first_c2,
  output logic                          last_c2,
  output logic                          tap_valid_c2,
  output logic                          bank_c2,
  output logic [BANK_ADDR_BITS-1:0]     address_c2,
  output logic [2*TERMS-1:0][COEF_BITS-1:0] coef_c2,
  output logic [BCAST_PRODUCT_BITS-1:0] products_c2
);

  logic                          accept;
  logic                          clk_input;
  logic                          clk_decode;

  logic                          bus_valid_c1;
  logic                          first_c1;
  logic                          last_c1;
  logic                          slot_c1;
  logic [4:0]                    row_c1;
  logic                          row_ok_c1;
  logic [7:0]                    origin_c1;
  logic [BCAST_TAP_BITS-1:0]     taps_c1;
  logic [BCAST_PRODUCT_BITS-1:0] products_c1;

  logic [1:0]                    offset_c1;
  // column bits 1:0 always equal tile_id and are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]                    column_c1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          in_range_c1;
  logic [COEF_BITS-1:0]          coef_c1;

  // broadcast cycles are taken only while the grid is ready
  assign accept = bcast_valid && ready;

  // c0: input register; the wide fields load only for a taken cycle
  gridder_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_c1 <= 1'b0;
      first_c1 <= 1'b0;
      last_c1 <= 1'b0;
    end else begin
      bus_valid_c1 <= accept;
      first_c1 <= accept && bcast_first;
      last_c1 <= accept && bcast_last;
    end
  end

  always_ff @(posedge clk_input) begin
    slot_c1 <= bcast_slot;
    row_c1 <= bcast_row;
    row_ok_c1 <= bcast_row_ok;
    origin_c1 <= bcast_origin;
    taps_c1 <= bcast_taps;
    products_c1 <= bcast_products;
  end

  // c1: column u = u_origin + i_k + 4*slot with i_k = (k - u_origin) mod 4,
  // 9 bits two's complement (-128 to 134)
  assign offset_c1 = tile_id - origin_c1[1:0];
  assign column_c1 = {origin_c1[7], origin_c1} + {7'd0, offset_c1} + {6'd0, slot_c1, 2'b00};
  assign in_range_c1 = column_c1[8:5] == 4'd0;

  // tap Cu[4*slot + i_k] is in lane i_k of the bus
  assign coef_c1 = taps_c1[offset_c1*COEF_BITS +: COEF_BITS];

  gridder_clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (bus_valid_c1),
    .test_enable (scan_en),
    .gated_clk   (clk_decode)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_c2 <= 1'b0;
      last_c2 <= 1'b0;
      tap_valid_c2 <= 1'b0;
    end else begin
      first_c2 <= first_c1;
      last_c2 <= last_c1;
      tap_valid_c2 <= bus_valid_c1 && row_ok_c1 && in_range_c1;
    end
  end

  // point (row, u) is in bank 2*t + u[2] at address {row, u[4:3]}
  always_ff @(posedge clk_decode) begin
    bank_c2 <= column_c1[2];
    address_c2 <= {row_c1, column_c1[4:3]};
    products_c2 <= products_c1;
  end

  // one copy of the tap per multiplier, to keep its fan-out low
  for (genvar lane = 0; lane < 2 * TERMS; lane++) begin : g_coef
    // keep: copies with equal inputs are not to be merged by synthesis
    (* keep *) always_ff @(posedge clk_decode) begin
      coef_c2[lane] <= coef_c1;
    end
  end

endmodule
