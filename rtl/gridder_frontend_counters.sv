// Dropped-tap and visibility counters
//
// The footprint's in-range columns and rows are counted in s1, the dropped
// taps are formed in s2 and both counters are updated in s3. The first two
// steps run every cycle on the issue register, which is stable for the slot.
module gridder_frontend_counters
  import gridder_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [3:0]  stage,
  input  logic        issue_valid,
  input  logic [7:0]  u_origin,
  input  logic [7:0]  v_origin,

  output logic [31:0] dropped_count,
  output logic [31:0] visibility_count
);

  logic [3:0] columns_in;
  logic [3:0] rows_in;
  logic [3:0] columns_q;
  logic [3:0] rows_q;
  logic [6:0] dropped_q;
  logic       update;
  logic       count_clk;

  // footprint points inside the grid
  always_comb begin
    columns_in = '0;
    rows_in = '0;
    for (int i = 0; i < TAPS; i++) begin
      if ((9'({u_origin[7], u_origin}) + 9'(i)) < 9'(GRID)) begin
        columns_in = columns_in + 4'd1;
      end
      if ((9'({v_origin[7], v_origin}) + 9'(i)) < 9'(GRID)) begin
        rows_in = rows_in + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    columns_q <= columns_in;
    rows_q <= rows_in;
    dropped_q <= 7'd64 - {3'b000, columns_q} * {3'b000, rows_q};
  end

  // counters
  assign update = !core_rst_n || (issue_valid && stage == 4'd3);

  gridder_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!core_rst_n) begin
      dropped_count <= '0;
      visibility_count <= '0;
    end else begin
      dropped_count <= dropped_count + {25'b0, dropped_q};
      visibility_count <= visibility_count + 32'd1;
    end
  end

endmodule
