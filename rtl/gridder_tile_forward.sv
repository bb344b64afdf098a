// Forwarding compare: the tap in c5 against the taps in c6, c7 and c8
//
// All terms of a tap share one point, so one compare serves every lane. The
// one-hot select is registered once per lane to keep its fan-out at 32.
module gridder_tile_forward
  import gridder_pkg::*;
#(
  parameter int LANES = 2 * TERMS
) (
  input  logic                      clk,
  input  logic                      bank_c5,
  input  logic [BANK_ADDR_BITS-1:0] address_c5,
  input  logic                      valid_c6,
  input  logic                      bank_c6,
  input  logic [BANK_ADDR_BITS-1:0] address_c6,
  input  logic                      valid_c7,
  input  logic                      bank_c7,
  input  logic [BANK_ADDR_BITS-1:0] address_c7,
  input  logic                      valid_c8,
  input  logic                      bank_c8,
  input  logic [BANK_ADDR_BITS-1:0] address_c8,
  output logic [LANES-1:0][3:0]     select_c6
);

  logic [BANK_ADDR_BITS:0] point_c5;
  logic                    hit_c6;
  logic                    hit_c7;
  logic                    hit_c8;
  logic [3:0]              select_c5;

  assign point_c5 = {bank_c5, address_c5};
  assign hit_c6 = valid_c6 && ({bank_c6, address_c6} == point_c5);
  assign hit_c7 = valid_c7 && ({bank_c7, address_c7} == point_c5);
  assign hit_c8 = valid_c8 && ({bank_c8, address_c8} == point_c5);

  // nearest match wins
  assign select_c5[0] = !hit_c6 && !hit_c7 && !hit_c8;
  assign select_c5[1] = hit_c6;
  assign select_c5[2] = !hit_c6 && hit_c7;
  assign select_c5[3] = !hit_c6 && !hit_c7 && hit_c8;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    logic [3:0] select_q;

    // keep: copies with equal inputs are not to be merged by synthesis
    (* keep *) always_ff @(posedge clk) begin
      select_q <= select_c5;
    end

    assign select_c6[lane] = select_q;
  end

endmodule
