// Two-stage signed multiplier: partial products of the two halves of b, then their sum
module gridder_multiply #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 16
) (
  input  logic                            clk,
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  output logic signed [A_BITS+B_BITS-1:0] product
);

  localparam int LOW_BITS = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;

  logic signed [A_BITS+HIGH_BITS-1:0] high_q;
  logic signed [A_BITS+LOW_BITS:0]    low_q;

  // high half signed, low half unsigned
  always_ff @(posedge clk) begin
    high_q <= a * $signed(b[B_BITS-1:LOW_BITS]);
    low_q  <= a * $signed({1'b0, b[LOW_BITS-1:0]});
  end

  always_ff @(posedge clk) begin
    product <= $signed({high_q, {LOW_BITS{1'b0}}}) + (A_BITS+B_BITS)'(low_q);
  end

endmodule
