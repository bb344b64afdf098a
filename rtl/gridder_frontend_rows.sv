// Row products P_t[j] and the row-product file
//
// Cv is registered in s6 and then shifted by one tap per cycle, so row j
// meets the multipliers in s7+j and leaves them in s9+j. In that cycle it
// goes to the bus for slot 0 and is written into its row of the file, from
// which slot 1 takes it eight cycles later. Row j of the next visibility
// arrives eight cycles after that, so one copy of the file is enough.
module gridder_frontend_rows
  import gridder_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                scan_en,

  input  logic [3:0]                          stage,
  input  logic                                issue_valid,
  input  logic [TAPS*COEF_BITS-1:0]           kernel_data,
  input  logic [TERMS-1:0][TAYLOR_BITS-1:0]   taylor_real,
  input  logic [TERMS-1:0][TAYLOR_BITS-1:0]   taylor_imag,

  output logic [BCAST_PRODUCT_BITS-1:0]       bus_products
);

  localparam int TOP_BIT = ROW_SHIFT + PRODUCT_BITS - 1;

  logic [TAPS-1:0][COEF_BITS-1:0]        row_taps_q;
  logic                                  row_taps_clk;
  logic                                  row_taps_load;
  logic                                  row_taps_enable;
  logic [BCAST_PRODUCT_BITS-1:0]         row_products;
  logic [3:0]                            bus_cycle;
  logic                                  file_write;
  logic [TAPS-1:0][BCAST_PRODUCT_BITS-1:0] file_q;

  // row taps: load in s6, shift in s7 to s13
  assign row_taps_load = stage == 4'd6;
  assign row_taps_enable = issue_valid && stage >= 4'd6 && stage <= 4'd13;

  gridder_clock_gate u_row_taps_gate (
    .clk         (core_clk),
    .enable      (row_taps_enable),
    .test_enable (scan_en),
    .gated_clk   (row_taps_clk)
  );

  always_ff @(posedge row_taps_clk) begin
    if (row_taps_load) begin
      row_taps_q <= kernel_data;
    end else begin
      row_taps_q <= {COEF_BITS'(0), row_taps_q[TAPS-1:1]};
    end
  end

  // row multipliers, one pair per term
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic [1:0][COEF_BITS-1:0]        row_tap_q;
    logic [TAYLOR_BITS+COEF_BITS-1:0] real_product;
    logic [TAYLOR_BITS+COEF_BITS-1:0] imag_product;
    logic                             dropped_bits_unused;

    // Each multiplier gets its own copy of the current tap, which follows
    // row_taps_q[0], to keep the fan-out of one tap bit near 17 gates.
    (* keep *) always_ff @(posedge row_taps_clk) begin
      if (row_taps_load) begin
        row_tap_q <= {2{kernel_data[COEF_BITS-1:0]}};
      end else begin
        row_tap_q <= {2{row_taps_q[1]}};
      end
    end

    gridder_multiply #(
      .A_BITS (TAYLOR_BITS),
      .B_BITS (COEF_BITS)
    ) u_real (
      .clk     (core_clk),
      .a       (taylor_real[t]),
      .b       (row_tap_q[0]),
      .product (real_product)
    );

    gridder_multiply #(
      .A_BITS (TAYLOR_BITS),
      .B_BITS (COEF_BITS)
    ) u_imag (
      .clk     (core_clk),
      .a       (taylor_imag[t]),
      .b       (row_tap_q[1]),
      .product (imag_product)
    );

    assign row_products[2*PRODUCT_BITS*t +: PRODUCT_BITS] = real_product[TOP_BIT:ROW_SHIFT];
    assign row_products[2*PRODUCT_BITS*t+PRODUCT_BITS +: PRODUCT_BITS] = imag_product[TOP_BIT:ROW_SHIFT];

    // The top bit only repeats the sign because |P_t[j]| is at most 2^16.
    assign dropped_bits_unused = ^{real_product[TOP_BIT+1], real_product[ROW_SHIFT-1:0],
                                   imag_product[TOP_BIT+1], imag_product[ROW_SHIFT-1:0]};
  end

  // bus cycle loaded into the output register in this cycle
  assign bus_cycle = stage + 4'd7;

  // row-product file, row j written in s9+j
  assign file_write = issue_valid && !bus_cycle[3];

  for (genvar j = 0; j < TAPS; j++) begin : g_file_row
    logic                          row_clk;
    logic [BCAST_PRODUCT_BITS-1:0] row_q;

    gridder_clock_gate u_row_gate (
      .clk         (core_clk),
      .enable      (file_write && bus_cycle[2:0] == 3'(j)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= row_products;
    end

    assign file_q[j] = row_q;
  end

  // slot 0 straight from the multipliers, slot 1 from the file
  assign bus_products = bus_cycle[3] ? file_q[bus_cycle[2:0]] : row_products;

endmodule
