// Reset synchronizer with a test-mode bypass
module gridder_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic rst_next_n
);

  logic [1:0] stage_q;

  // no reset of its own: the stages flush within two cycles of a running clock
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_in_n};
  end

  assign rst_out_n = test_mode ? rst_in_n : stage_q[1];

  // the reset as it will be in the next cycle
  assign rst_next_n = test_mode ? rst_in_n : stage_q[0];

endmodule
