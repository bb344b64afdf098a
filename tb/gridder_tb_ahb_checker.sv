// AHB-Lite slave response checks at the top ports
module gridder_tb_ahb_checker
  import gridder_tb_pkg::*;
(
  input  logic        clk,
  input  logic        fabric_rst_n,
  input  logic        enable,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp
);

  bit data_phase;
  bit error_first;
  int reset_age;

  initial begin
    data_phase = 0;
    error_first = 0;
    reset_age = 0;

    forever begin
      @(posedge clk);

      if (fabric_rst_n !== 1'b1) begin
        reset_age = 0;
        data_phase = 0;
        error_first = 0;
      end else if (reset_age < 8) begin
        reset_age++;
      end

      // skipped until reset has acted, and while a fabric reset settles
      if (enable && reset_age >= 6 && fabric_rst_n === 1'b1) begin
        if ($isunknown({hreadyout, hresp})) begin
          fail($sformatf("ahb_hreadyout or ahb_hresp unknown: %b %b", hreadyout, hresp));
        end
        if (error_first && !(hreadyout && hresp)) begin
          fail($sformatf("second cycle of ERROR is HREADYOUT %b HRESP %b, expected 1 1", hreadyout, hresp));
        end
        if (!error_first && hreadyout && hresp) begin
          fail("ERROR response without its first cycle");
        end
        if (!data_phase && !(hreadyout && !hresp)) begin
          fail($sformatf("no transfer in its data phase, yet HREADYOUT %b HRESP %b", hreadyout, hresp));
        end
        error_first = !hreadyout && hresp;
        if (hreadyout) begin
          data_phase = hsel && htrans[1];
        end
      end else begin
        error_first = !hreadyout && hresp;
        if (hready === 1'b1) data_phase = hsel === 1'b1 && htrans[1] === 1'b1 && fabric_rst_n === 1'b1;
      end
    end
  end

endmodule
