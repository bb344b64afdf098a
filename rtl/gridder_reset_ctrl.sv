// Crossing reset controller, fabric clock
//
// We hold every crossing after a fabric reset or a core event and wait until the
// core domain acknowledges the hold. RELEASE then drops the core-side hold while the
// fabric side stays held, and RUN starts once the acknowledge has fallen. A core event
// seen during HOLD also requests a core reset, so the core is reset even if it missed
// the event itself.
module gridder_reset_ctrl (
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic core_rst_pin_n,
  input  logic lock,
  input  logic core_acknowledge,
  output logic core_pin_high,
  output logic hold_request,
  output logic reset_request,
  output logic service,
  output logic service_next,
  output logic core_lost,
  output logic lock_lost
);

  typedef enum logic [1:0] {
    HOLD,
    RELEASE,
    RUN
  } state_t;

  state_t state_q;
  state_t state_d;
  logic   acknowledge;
  logic   core_fault;
  logic   hold_next;
  logic   settled_q;
  logic   hold_q;
  logic   reset_request_q;
  logic   core_lost_q;
  logic   lock_lost_q;

  // synchronizers, running through the fabric reset
  gridder_sync u_core_pin_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_pin_n),
    .sync_out (core_pin_high)
  );

  gridder_sync u_acknowledge_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .async_in (core_acknowledge),
    .sync_out (acknowledge)
  );

  assign core_fault = !core_pin_high || !lock;

  // next state
  always_comb begin
    state_d = state_q;
    case (state_q)
      HOLD: begin
        if (settled_q && !core_fault && acknowledge) begin
          state_d = RELEASE;
        end
      end
      RELEASE: begin
        if (core_fault) begin
          state_d = HOLD;
        end else if (!acknowledge) begin
          state_d = RUN;
        end
      end
      RUN: begin
        if (core_fault || acknowledge) begin
          state_d = HOLD;
        end
      end
      default: begin
        state_d = HOLD;
      end
    endcase
  end

  assign hold_next = !fabric_rst_n || state_d == HOLD;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state_q     <= HOLD;
      hold_q      <= 1'b1;
      core_lost_q <= 1'b0;
      lock_lost_q <= 1'b0;
    end else begin
      state_q     <= state_d;
      hold_q      <= hold_next;
      core_lost_q <= state_q == RUN && (core_fault || acknowledge);
      lock_lost_q <= state_q == RUN && !lock;
    end
  end

  // HOLD lasts at least two cycles, so that the core synchronizers always catch the
  // hold and the reset request even when a stale acknowledge is still high. The reset
  // request keeps an event seen earlier in the same HOLD, also across a fabric reset.
  always_ff @(posedge fabric_clk) begin
    settled_q       <= state_q == HOLD;
    reset_request_q <= hold_next && ((state_q == HOLD && reset_request_q) || core_fault);
  end

  assign hold_request  = hold_q;
  assign reset_request = reset_request_q;
  assign service       = state_q == RUN;
  assign service_next  = fabric_rst_n && state_d == RUN;
  assign core_lost     = core_lost_q;
  assign lock_lost     = lock_lost_q;

endmodule
