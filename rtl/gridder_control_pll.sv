// PLL configuration register and lock synchronizer, placed beside the PLL
module gridder_control_pll
  import gridder_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        scan_en,
  input  logic        full_rst_n,
  input  logic        config_write,
  input  logic [15:0] config_data,
  input  logic        pll_lock,
  output logic [15:0] pll_config,
  output logic        lock
);

  logic [15:0] config_q;
  logic        config_load;
  logic        config_clk;

  // The flops stand beside the PLL and the staged value beside the AHB
  // slave. A load-or-hold mux would send every bit across the die and back
  // within one cycle, so the register loads through a clock gate instead.
  // Only a reset of both domains together restores the default.
  assign config_load = !full_rst_n || config_write;

  gridder_clock_gate u_config_gate (
    .clk         (fabric_clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!full_rst_n) begin
      config_q <= PLL_CONFIG_RESET;
    end else begin
      config_q <= config_data;
    end
  end

  assign pll_config = config_q;

  // Lock must stay valid through a fabric reset, so the synchronizer has no reset.
  gridder_sync u_lock_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .async_in (pll_lock),
    .sync_out (lock)
  );

endmodule
