// Port view of the core_pll hard macro for synthesis
(* blackbox *)
module core_pll (
  input  logic        ref_clk,
  input  logic        cfg_clk,
  input  logic [15:0] cfg,
  output logic        lock,
  output logic        clk_out
);
endmodule
