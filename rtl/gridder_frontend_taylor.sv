// Taylor samples V_t of the issued visibility
//
// The weight entry is registered in s2. V_1 and V_2 leave their multipliers at
// the end of s4, T_3 = w1*w2 at the same time, and V_3 = V*T_3 two cycles
// later. The operands stay stable for the slot, so the product registers hold
// the samples through the row products.
module gridder_frontend_taylor
  import gridder_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  scan_en,

  input  logic                                  weight_load,
  input  logic [31:0]                           weight_data,
  input  logic [SAMPLE_BITS-1:0]                sample_real,
  input  logic [SAMPLE_BITS-1:0]                sample_imag,

  output logic [TERMS-1:0][TAYLOR_BITS-1:0]     taylor_real,
  output logic [TERMS-1:0][TAYLOR_BITS-1:0]     taylor_imag
);

  localparam int TOP_BIT = TAYLOR_SHIFT + TAYLOR_BITS - 1;
  localparam int WEIGHT_BITS = TERMS > 2 ? 2 * COEF_BITS : COEF_BITS;

  logic [WEIGHT_BITS-1:0] weight_q;
  logic                   weight_clk;

  // weight register
  gridder_clock_gate u_weight_gate (
    .clk         (core_clk),
    .enable      (weight_load),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_q <= weight_data[WEIGHT_BITS-1:0];
  end

  // w2 is not needed with two terms
  if (WEIGHT_BITS < 32) begin : g_weight_unused
    logic upper_unused;

    assign upper_unused = ^weight_data[31:WEIGHT_BITS];
  end

  // term 0, T_0 = 1.0
  assign taylor_real[0] = {sample_real[SAMPLE_BITS-1], sample_real};
  assign taylor_imag[0] = {sample_imag[SAMPLE_BITS-1], sample_imag};

  // terms 1 and 2, T_t = w1 or w2
  for (genvar t = 1; t < TERMS && t < 3; t++) begin : g_weight_term
    logic [SAMPLE_BITS+COEF_BITS-1:0] real_product;
    logic [SAMPLE_BITS+COEF_BITS-1:0] imag_product;
    logic                             dropped_bits_unused;

    gridder_multiply #(
      .A_BITS (SAMPLE_BITS),
      .B_BITS (COEF_BITS)
    ) u_real (
      .clk     (core_clk),
      .a       (sample_real),
      .b       (weight_q[COEF_BITS*t-1 -: COEF_BITS]),
      .product (real_product)
    );

    gridder_multiply #(
      .A_BITS (SAMPLE_BITS),
      .B_BITS (COEF_BITS)
    ) u_imag (
      .clk     (core_clk),
      .a       (sample_imag),
      .b       (weight_q[COEF_BITS*t-1 -: COEF_BITS]),
      .product (imag_product)
    );

    assign taylor_real[t] = real_product[TOP_BIT:TAYLOR_SHIFT];
    assign taylor_imag[t] = imag_product[TOP_BIT:TAYLOR_SHIFT];
    assign dropped_bits_unused = ^{real_product[TAYLOR_SHIFT-1:0], imag_product[TAYLOR_SHIFT-1:0]};
  end

  // term 3, T_3 = (w1*w2) >>> 15
  if (TERMS > 3) begin : g_cross_term
    logic [2*COEF_BITS-1:0]               cross_product;
    logic [TAYLOR_BITS-1:0]               cross_weight;
    logic [TAYLOR_BITS+SAMPLE_BITS-1:0]   real_product;
    logic [TAYLOR_BITS+SAMPLE_BITS-1:0]   imag_product;
    logic                                 dropped_bits_unused;

    gridder_multiply #(
      .A_BITS (COEF_BITS),
      .B_BITS (COEF_BITS)
    ) u_cross (
      .clk     (core_clk),
      .a       (weight_q[COEF_BITS-1:0]),
      .b       (weight_q[2*COEF_BITS-1:COEF_BITS]),
      .product (cross_product)
    );

    assign cross_weight = cross_product[TOP_BIT:TAYLOR_SHIFT];

    gridder_multiply #(
      .A_BITS (TAYLOR_BITS),
      .B_BITS (SAMPLE_BITS)
    ) u_real (
      .clk     (core_clk),
      .a       (cross_weight),
      .b       (sample_real),
      .product (real_product)
    );

    gridder_multiply #(
      .A_BITS (TAYLOR_BITS),
      .B_BITS (SAMPLE_BITS)
    ) u_imag (
      .clk     (core_clk),
      .a       (cross_weight),
      .b       (sample_imag),
      .product (imag_product)
    );

    assign taylor_real[3] = real_product[TOP_BIT:TAYLOR_SHIFT];
    assign taylor_imag[3] = imag_product[TOP_BIT:TAYLOR_SHIFT];

    // The top bits only repeat the sign because |T_3| and |V_3| stay at or below 2^15.
    assign dropped_bits_unused = ^{cross_product[TAYLOR_SHIFT-1:0],
                                   real_product[TOP_BIT+1], real_product[TAYLOR_SHIFT-1:0],
                                   imag_product[TOP_BIT+1], imag_product[TAYLOR_SHIFT-1:0]};
  end

endmodule
