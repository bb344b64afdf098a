// Core-domain half of the crossing reset handshake
//
// core_down is the core domain's reset. It is set by the core reset pin, by a loss of
// lock or by the controller's reset request, and it falls only after the controller's
// hold has been seen high and then low again. Nothing here is reset by core_rst_n,
// which it makes: a reset pin held low drives every start state into core_down.
module gridder_core_reset (
  input  logic core_clk,
  input  logic test_mode,
  input  logic core_rst_pin_n,
  input  logic pll_lock,
  input  logic hold_request,
  input  logic reset_request,
  output logic core_rst_n,
  output logic core_hold,
  output logic core_acknowledge
);

  logic       pin_high;
  logic       lock;
  logic       hold;
  logic       reset_requested;
  logic       line_fault;
  logic       down_q;
  logic       hold_seen_q;
  logic       acknowledge_q;
  logic [1:0] acknowledge_history_q;

  // synchronizers, never reset
  gridder_sync u_pin_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_pin_n),
    .sync_out (pin_high)
  );

  gridder_sync u_lock_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (pll_lock),
    .sync_out (lock)
  );

  gridder_sync u_hold_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (hold_request),
    .sync_out (hold)
  );

  gridder_sync u_reset_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (reset_request),
    .sync_out (reset_requested)
  );

  assign line_fault = !pin_high || !lock;

  // core_down
  // The reset request only keeps core_down set and lets the hold be counted, because
  // the request and the hold fall together and may be synchronized a cycle apart.
  always_ff @(posedge core_clk) begin
    if (line_fault) begin
      down_q      <= 1'b1;
      hold_seen_q <= 1'b0;
    end else if (reset_requested) begin
      down_q      <= 1'b1;
      hold_seen_q <= hold_seen_q || hold;
    end else if (down_q) begin
      if (hold) begin
        hold_seen_q <= 1'b1;
      end else if (hold_seen_q) begin
        down_q      <= 1'b0;
        hold_seen_q <= 1'b0;
      end
    end else begin
      hold_seen_q <= 1'b0;
    end
  end

  // acknowledge
  // Each level is held for at least three core cycles, longer than two fabric cycles,
  // so that the fabric synchronizer sees every change. Without this a glitch seen only
  // by the core could drop and raise the acknowledge unseen while the controller waits
  // in RELEASE, and the two halves would wait on each other.
  // The reset pin sets the acknowledge and its history at once. The fabric side sees the
  // pin itself and holds, so no change is hidden from it, and the flops get a known value
  // from the first reset on.
  always_ff @(posedge core_clk) begin
    if (!pin_high) begin
      acknowledge_history_q <= 2'b11;
      acknowledge_q         <= 1'b1;
    end else begin
      acknowledge_history_q <= {acknowledge_history_q[0], acknowledge_q};
      if (acknowledge_history_q == {2{acknowledge_q}}) begin
        acknowledge_q <= down_q || hold;
      end
    end
  end

  assign core_rst_n       = test_mode ? core_rst_pin_n : !down_q;
  assign core_hold        = hold || down_q;
  assign core_acknowledge = acknowledge_q;

endmodule
