// Sticky error bits and the count of subgrids still owed to the output
module gridder_control_errors (
  input  logic       fabric_clk,
  input  logic       fabric_rst_n,
  input  logic [2:0] clear,
  input  logic       core_lost,
  input  logic       lock_lost,
  input  logic       subgrid_open,
  input  logic       tlast_taken,
  input  logic       packet_done,
  input  logic       packet_closed,
  output logic [2:0] error_next
);

  logic [3:0] outstanding_q;
  logic       visibilities_lost;
  logic [2:0] error_q;

  // A TLAST beat taken in the cycle of the loss is lost as well.
  assign visibilities_lost = core_lost && (subgrid_open || tlast_taken || outstanding_q != '0);

  // subgrids taken in but not yet sent, saturating
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || core_lost) begin
      outstanding_q <= '0;
    end else if (tlast_taken && !packet_done) begin
      if (outstanding_q != '1) begin
        outstanding_q <= outstanding_q + 4'd1;
      end
    end else if (packet_done && !tlast_taken) begin
      if (outstanding_q != '0) begin
        outstanding_q <= outstanding_q - 4'd1;
      end
    end
  end

  // bits 0 drain_closed, 1 vis_lost, 2 lock_lost; a new event wins over a clear
  assign error_next = (error_q & ~clear) | {lock_lost, visibilities_lost, packet_closed};

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= error_next;
    end
  end

endmodule
