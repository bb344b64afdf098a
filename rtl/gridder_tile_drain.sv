// Drain step: register (d0), bank read (d1), lane register and zero write (d2)
module gridder_tile_drain
  import gridder_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      drain_step,
  input  logic [1:0]                drain_term,
  input  logic [4:0]                drain_row,
  input  logic [2:0]                drain_group,

  // the step's bank and address, valid in d1 (read) and used for the write in d2
  output logic                      step_d1,
  output logic [2:0]                bank_d1,
  output logic [BANK_ADDR_BITS-1:0] address_d1,

  input  logic [BANKS-1:0][63:0]    read_data,

  output logic [63:0]               drain_lane,
  output logic                      drain_lane_valid
);

  logic [1:0] term_d1;
  logic [4:0] row_d1;
  logic [2:0] group_d1;
  logic       step_d2;
  logic [2:0] bank_d2;
  logic       clk_lane;
  logic [63:0] lane_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_d1 <= 1'b0;
    end else begin
      step_d1 <= drain_step;
    end
  end

  always_ff @(posedge clk) begin
    term_d1 <= drain_term;
    row_d1 <= drain_row;
    group_d1 <= drain_group;
  end

  // point G_t[r][4*m + k] is in bank 2*t + m[0] at address {r, m[2:1]}
  assign bank_d1 = {term_d1, group_d1[0]};
  assign address_d1 = {row_d1, group_d1[2:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_d2 <= 1'b0;
      drain_lane_valid <= 1'b0;
    end else begin
      step_d2 <= step_d1;
      drain_lane_valid <= step_d2;
    end
  end

  always_ff @(posedge clk) begin
    bank_d2 <= bank_d1;
  end

  always_comb begin
    lane_d2 = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_d2 == 3'(bank)) begin
        lane_d2 = read_data[bank];
      end
    end
  end

  gridder_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (step_d2),
    .test_enable (scan_en),
    .gated_clk   (clk_lane)
  );

  always_ff @(posedge clk_lane) begin
    drain_lane <= lane_d2;
  end

endmodule
