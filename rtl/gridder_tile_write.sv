// Bank write port registers: clear, then drain, then tap
//
// Enable, address and the zero flag of each bank are flops loaded one cycle
// ahead of the write, so the macro's write pins come from flops. The data
// is the lane's sum register, forced to zero by the bank's zero flag.
module gridder_tile_write
  import gridder_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    clear_active,
  input  logic [BANK_ADDR_BITS-1:0]               clear_address,

  input  logic                                    drain_d1,
  input  logic [2:0]                              drain_bank_d1,
  input  logic [BANK_ADDR_BITS-1:0]               drain_address_d1,

  input  logic                                    tap_valid_c6,
  input  logic                                    tap_bank_c6,
  input  logic [BANK_ADDR_BITS-1:0]               tap_address_c6,

  input  logic [2*TERMS-1:0][ACC_BITS-1:0]        sum_c7,

  output logic [BANKS-1:0]                        write_enable,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]    write_address,
  output logic [BANKS-1:0][63:0]                  write_data
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                      enable_next;
    logic [BANK_ADDR_BITS-1:0] address_next;
    logic                      zero_next;
    logic                      zero_q;

    always_comb begin
      if (clear_active) begin
        enable_next = 1'b1;
        address_next = clear_address;
        zero_next = 1'b1;
      end else if (drain_d1) begin
        enable_next = drain_bank_d1 == 3'(bank);
        address_next = drain_address_d1;
        zero_next = 1'b1;
      end else begin
        enable_next = tap_valid_c6 && (tap_bank_c6 == 1'(bank % 2));
        address_next = tap_address_c6;
        zero_next = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[bank] <= 1'b0;
      end else begin
        write_enable[bank] <= enable_next;
      end
    end

    // keep: one copy per bank, not merged by synthesis
    (* keep *) always_ff @(posedge clk) begin
      write_address[bank] <= address_next;
      zero_q <= zero_next;
    end

    // bank 2*t + b holds term t: {imag, real}
    assign write_data[bank] = zero_q ? 64'd0 : {sum_c7[2*(bank/2)+1], sum_c7[2*(bank/2)]};
  end

endmodule
