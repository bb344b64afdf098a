// Core-side control: tile readiness, done collection and subgrid abandon
//
// Each tile's ctl_last_done sets a sticky flag, and when all four are set the
// drain is started. A rise of core_hold without a core reset means the fabric
// side was reset alone, so we stop issue, stop the drain, let the issued
// visibilities leave the tiles while their done reports are dropped, and then
// clear the grid and release the front end.
module gridder_core_ctrl
  import gridder_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_hold,

  // tiles
  input  logic [TILES-1:0] tile_ready,
  input  logic [TILES-1:0] tile_last_done,
  output logic             ctl_clear,

  // drain controller
  output logic             drain_start,
  output logic             drain_abort,
  input  logic             drain_finished,

  // front end
  output logic             ctl_stop,
  output logic             ctl_tiles_ready,
  output logic             ctl_drain_done,

  // reset controller
  output logic             core_ready
);

  localparam int DISCARD_CYCLES = 48;

  // A tile drops ctl_ready a cycle or more after ctl_clear, and
  // ctl_tiles_ready adds one more, so we keep the abandon state a few cycles
  // past the clear. Otherwise ctl_stop and core_ready could fall while the
  // tiles still look ready.
  localparam int SETTLE_CYCLES = 8;
  localparam int ABANDON_CYCLES = DISCARD_CYCLES + SETTLE_CYCLES;

  logic [TILES-1:0] done_q;
  logic             all_done;
  logic             discard;

  logic             hold_q;
  logic             hold_rise;
  logic             abandoning;
  logic [5:0]       abandon_count;
  logic             abandon_clear;
  logic             abandon_end;
  logic             stop_next;

  // abandon sequence
  assign hold_rise = core_hold && !hold_q;
  assign abandon_clear = abandoning && (abandon_count == 6'(DISCARD_CYCLES - 1));
  assign abandon_end = abandoning && (abandon_count == 6'(ABANDON_CYCLES - 1)) && !core_hold;

  // hold_q resets to 1 so that a hold still high when the reset ends is no rise
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_q <= 1'b1;
    end else begin
      hold_q <= core_hold;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      abandoning    <= 1'b0;
      abandon_count <= '0;
    end else if (hold_rise) begin
      abandoning    <= 1'b1;
      abandon_count <= '0;
    end else if (abandoning) begin
      if (abandon_count != 6'(ABANDON_CYCLES - 1)) begin
        abandon_count <= abandon_count + 6'd1;
      end else if (!core_hold) begin
        abandoning <= 1'b0;
      end
    end
  end

  // done collection
  assign discard = core_hold || abandoning;
  assign all_done = &done_q;
  assign drain_start = all_done && !discard;
  assign drain_abort = discard;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || discard || all_done) begin
      done_q <= '0;
    end else begin
      done_q <= done_q | tile_last_done;
    end
  end

  // registered outputs
  assign stop_next = core_hold || (abandoning && !abandon_end);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctl_stop        <= 1'b1;
      ctl_tiles_ready <= 1'b0;
      ctl_drain_done  <= 1'b0;
      ctl_clear       <= 1'b0;
      core_ready      <= 1'b0;
    end else begin
      ctl_stop        <= stop_next;
      ctl_tiles_ready <= &tile_ready;
      ctl_drain_done  <= drain_finished || abandon_clear;
      ctl_clear       <= abandon_clear;
      core_ready      <= !stop_next && ctl_tiles_ready;
    end
  end

endmodule
