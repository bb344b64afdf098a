// Behavioural model of the core_pll hard macro. The output clock runs at
// cfg[11:0] / 16 times the reference, measured on the reference itself, from
// the second reference edge on. Lock is reported once cfg and the reference
// have been steady for 20 reference cycles, and it only ever changes 300 ps
// after a cfg_clk rise, where the Liberty view times it.
`timescale 1ns / 1ps

module core_pll (
  input  logic        ref_clk,
  input  logic        cfg_clk,
  input  logic [15:0] cfg,
  output logic        lock,
  output logic        clk_out
);

  import gridder_pll_stimulus::*;

  localparam int unsigned LOCK_CYCLES = 20;
  localparam real REF_TOLERANCE = 0.01;

  realtime ref_last;
  realtime ref_period;
  realtime edge_time;
  int unsigned ref_rises;
  int unsigned settled;
  int unsigned cfg_changes;
  int unsigned changes_seen;

  function automatic real multiplier();
    if ($isunknown(cfg[11:0]) || cfg[11:0] == 12'd0) begin
      return 1.0;
    end
    return real'(cfg[11:0]);
  endfunction

  function automatic bit reference_running();
    if (ref_rises < 2) begin
      return 1'b0;
    end
    return ($realtime - ref_last) <= 2.0 * ref_period;
  endfunction

  // A reference period more than 1% away from the previous one restarts the count.
  function automatic bit reference_moved();
    realtime interval;
    if (ref_rises < 2) begin
      return 1'b0;
    end
    interval = $realtime - ref_last;
    return interval > ref_period * (1.0 + REF_TOLERANCE) || interval < ref_period * (1.0 - REF_TOLERANCE);
  endfunction

  // configuration changes
  always @(cfg) begin
    cfg_changes = cfg_changes + 1;
  end

  // reference period and settling count
  always @(posedge ref_clk) begin
    if (ref_rises != 0) begin
      ref_period <= $realtime - ref_last;
    end
    ref_last <= $realtime;
    ref_rises <= ref_rises + 1;

    // The first edge starts the count in every simulator, whether or not the
    // initial value of cfg was seen as a change.
    if (ref_rises == 0 || reference_moved() || force_unlock || $isunknown(cfg) || cfg_changes != changes_seen) begin
      changes_seen <= cfg_changes;
      settled <= 0;
    end else if (settled < LOCK_CYCLES) begin
      settled <= settled + 1;
    end
  end

  // output clock
  // Edges are scheduled against an absolute time, so the rounding of each half
  // period to the simulator's precision does not accumulate. The delay is only
  // known at run time, which Verilator would otherwise reject as a possible #0.
  initial begin
    clk_out = 1'b0;
    wait (ref_rises >= 2);
    edge_time = $realtime;
    forever begin
      clk_out = ~clk_out;
      edge_time = edge_time + ref_period * 8.0 / multiplier();
      // verilator lint_off ZERODLY
      #(edge_time - $realtime);
      // verilator lint_on ZERODLY
    end
  end

  // lock status
  initial begin
    lock = 1'b0;
  end

  always @(posedge cfg_clk) begin
    lock <= #300ps settled >= LOCK_CYCLES && cfg_changes == changes_seen && !force_unlock && !$isunknown(cfg) && reference_running();
  end

endmodule
