// Clear sequencer: zero every address of every bank after reset and after ctl_clear
module gridder_tile_clear
  import gridder_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  output logic                      ready,
  output logic                      clear_active,
  output logic [BANK_ADDR_BITS-1:0] clear_address
);

  // the address counts 0 to 127 while ready is 0; ready rises after 127
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      clear_address <= '0;
    end else if (clear) begin
      ready <= 1'b0;
      clear_address <= '0;
    end else if (!ready) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == BANK_ADDR_BITS'(BANK_WORDS - 1)) begin
        ready <= 1'b1;
      end
    end
  end

  assign clear_active = !ready;

endmodule
