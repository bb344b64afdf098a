// One 32-bit accumulate lane (real or imaginary part of one term)
//
// The loop is flop to flop: a 4-input one-hot forwarding mux and a 32-bit
// adder into the sum register, which is never gated.
module gridder_tile_lane
  import gridder_pkg::*;
#(
  parameter int TAP_BITS = PRODUCT_BITS + COEF_BITS - TAP_SHIFT
) (
  input  logic                clk,
  input  logic                clk_c5,
  input  logic                clk_c6,
  input  logic                clk_c8,
  input  logic                clk_c9,
  input  logic [TAP_BITS-1:0] tap_c4,
  input  logic [ACC_BITS-1:0] read_c5,
  input  logic [3:0]          select_c6,
  output logic [ACC_BITS-1:0] sum_c7
);

  logic [TAP_BITS-1:0] tap_c5;
  logic [TAP_BITS-1:0] tap_c6;
  logic [ACC_BITS-1:0] read_c6;
  logic [ACC_BITS-1:0] sum_c8;
  logic [ACC_BITS-1:0] sum_c9;
  logic [ACC_BITS-1:0] operand_c6;
  logic [ACC_BITS-1:0] addend_c6;

  // A_t waits for the bank read: loaded when the tap is valid
  always_ff @(posedge clk_c5) begin
    tap_c5 <= tap_c4;
  end

  always_ff @(posedge clk_c6) begin
    tap_c6 <= tap_c5;
    read_c6 <= read_c5;
  end

  // select_c6: bit 0 bank read, bit 1 sum (1 cycle), bit 2 sum delayed 1, bit 3 sum delayed 2
  assign operand_c6 = ({ACC_BITS{select_c6[0]}} & read_c6)
                    | ({ACC_BITS{select_c6[1]}} & sum_c7)
                    | ({ACC_BITS{select_c6[2]}} & sum_c8)
                    | ({ACC_BITS{select_c6[3]}} & sum_c9);
  assign addend_c6 = {{(ACC_BITS - TAP_BITS){tap_c6[TAP_BITS-1]}}, tap_c6};

  always_ff @(posedge clk) begin
    sum_c7 <= operand_c6 + addend_c6;
  end

  // history of the sums that may still be on their way into the bank
  always_ff @(posedge clk_c8) begin
    sum_c8 <= sum_c7;
  end

  always_ff @(posedge clk_c9) begin
    sum_c9 <= sum_c8;
  end

endmodule
