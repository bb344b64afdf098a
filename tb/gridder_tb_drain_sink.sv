// AXI4-Stream drain sink with TREADY patterns
module gridder_tb_drain_sink
  import gridder_tb_pkg::*;
(
  input  logic         clk,
  input  logic         fabric_rst_n,
  input  logic [255:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);

  bit ready_now;
  bit toggle;

  initial begin
    tready = 0;
    ready_now = 0;
    toggle = 0;

    forever begin
      @(posedge clk);

      gridder_tb_scoreboard::tracker::drain_edge(tvalid === 1'b1, ready_now, tdata, tlast === 1'b1, fabric_rst_n === 1'b0);

      toggle = !toggle;
      case (sink_mode)
        READY_ALWAYS: ready_now = 1;
        READY_RANDOM: ready_now = $urandom_range(99) < sink_ready_percent;
        READY_TOGGLE: ready_now = toggle;
        default:      ready_now = 0;
      endcase

      #(period_ns * 0.1);
      if (scramble) begin
        ready_now = 1'($urandom);
      end
      tready = ready_now;
    end
  end

endmodule
