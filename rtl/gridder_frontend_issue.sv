// Issue slot counter and issue register
//
// A free-running 16-cycle counter paces the front end. At stage 0 the FIFO
// head is popped into the issue register if issue is allowed, and every later
// stage of that visibility is found by decoding the same counter. After a
// TLAST record has been popped, issue waits for the drain-done pulse.
module gridder_frontend_issue
  import gridder_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   ctl_core_hold,
  input  logic                   ctl_stop,
  input  logic                   ctl_tiles_ready,
  input  logic                   ctl_drain_done,

  input  logic                   fifo_empty,
  input  logic [RECORD_BITS:0]   fifo_head,
  output logic                   pop,

  output logic [3:0]             stage,
  output logic                   issue_valid,
  output logic [RECORD_BITS-1:0] record,
  output logic                   record_last
);

  logic drain_wait_q;
  logic issue_clk;

  assign pop = core_rst_n && !ctl_core_hold && stage == 4'd0 && !fifo_empty && !ctl_stop
               && ctl_tiles_ready && !drain_wait_q;

  // slot counter
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage <= '0;
    end else begin
      stage <= stage + 4'd1;
    end
  end

  // issue flag, held for the whole slot
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
    end else if (stage == 4'd0) begin
      issue_valid <= pop;
    end
  end

  // wait for the drain after a TLAST record
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_wait_q <= 1'b0;
    end else if (pop && fifo_head[RECORD_BITS]) begin
      drain_wait_q <= 1'b1;
    end else if (ctl_drain_done) begin
      drain_wait_q <= 1'b0;
    end
  end

  // issue register
  gridder_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    record <= fifo_head[RECORD_BITS-1:0];
    record_last <= fifo_head[RECORD_BITS];
  end

endmodule
