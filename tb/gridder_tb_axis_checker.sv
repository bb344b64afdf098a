// AXI4-Stream handshake and packet-length checks
module gridder_tb_axis_checker
  import gridder_tb_pkg::*;
#(
  parameter string NAME = "axis",
  parameter int WIDTH = 128,
  parameter int PACKET_BEATS = 0
) (
  input  logic             clk,
  input  logic             fabric_rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tvalid,
  input  logic             tlast,
  input  logic             tready
);

  bit held;
  bit [WIDTH-1:0] held_data;
  bit held_last;
  int beats;
  int reset_age;

  initial begin
    held = 0;
    beats = 0;
    reset_age = 0;

    forever begin
      @(posedge clk);

      if (fabric_rst_n !== 1'b1) begin
        reset_age = 0;
      end else if (reset_age < 8) begin
        reset_age++;
      end

      // a fabric reset may drop a beat and restart the packet
      if (!enable || reset_age < 6) begin
        held = 0;
        beats = 0;
      end else begin
        if ($isunknown({tvalid, tready})) begin
          fail($sformatf("%s TVALID or TREADY unknown: %b %b", NAME, tvalid, tready));
        end
        if (tvalid && $isunknown({tdata, tlast})) begin
          fail($sformatf("%s TDATA or TLAST unknown while TVALID is 1", NAME));
        end
        if (held) begin
          if (!tvalid) fail($sformatf("%s TVALID fell before the beat was taken", NAME));
          if (tdata !== held_data) fail($sformatf("%s TDATA changed while the beat was held", NAME));
          if (tlast !== held_last) fail($sformatf("%s TLAST changed while the beat was held", NAME));
        end
        if (tvalid && tready && PACKET_BEATS > 0) begin
          if (tlast !== (beats == PACKET_BEATS - 1)) begin
            fail($sformatf("%s TLAST is %b on beat %0d of a packet", NAME, tlast, beats));
          end
          beats = (beats == PACKET_BEATS - 1) ? 0 : beats + 1;
        end
        held = tvalid && !tready;
        held_data = tdata;
        held_last = tlast;
      end
    end
  end

endmodule
