// PLL configuration register and lock synchronizer, placed beside the PLL
module gridder_control_pll
  import gridder_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        full_rst_n,
  input  logic        config_write,
  input  logic [15:0] config_data,
  input  logic        pll_lock,
  output logic [15:0] pll_config,
  output logic        lock
);

  logic [15:0] config_q;

  // only a reset of both domains together restores the default
  always_ff @(posedge fabric_clk) begin
    if (!full_rst_n) begin
      config_q <= PLL_CONFIG_RESET;
    end else if (config_write) begin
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
