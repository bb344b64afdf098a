// AXI4-Stream visibility source with random TVALID gaps
module gridder_tb_vis_source
  import gridder_tb_pkg::*;
(
  input  logic         clk,
  input  logic         fabric_rst_n,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);

  int gap;
  bit [127:0] shown_data;
  bit shown_last;

  initial begin
    tvalid = 0;
    tlast = 0;
    tdata = '0;
    gap = -1;
    vis_presenting = 0;

    forever begin
      @(posedge clk);

      // sample
      if (vis_presenting && tvalid !== 1'b1) vis_presenting = 0;
      if (vis_presenting && tready === 1'b1) begin
        gridder_tb_scoreboard::tracker::vis_edge(1, 1, shown_data, shown_last, fabric_rst_n === 1'b0);
        if (measure_accepts) begin
          accept_times.push_back($realtime);
        end
        last_accept_cycle = cycle;
        last_accept_tlast = shown_last;
        void'(vis_queue.pop_front());
        vis_presenting = 0;
        gap = -1;
      end else begin
        if (measure_accepts && vis_presenting) measure_stalls++;
        gridder_tb_scoreboard::tracker::vis_edge(vis_presenting, tready === 1'b1, shown_data, shown_last,
                                        fabric_rst_n === 1'b0);
      end

      // next beat, or keep the one shown until it is taken
      if (fabric_rst_n !== 1'b1 && !vis_outside_reset) begin
        vis_presenting = 0;
        gap = -1;
      end else if (!vis_presenting && vis_queue.size() > 0) begin
        if (gap < 0) begin
          if (vis_hold_valid) begin
            gap = vis_queue[0].gap;
          end else if ($urandom_range(99) < vis_gap_percent) begin
            gap = vis_queue[0].gap + $urandom_range(vis_gap_max, 1);
          end else begin
            gap = vis_queue[0].gap;
          end
        end
        if (gap > 0) begin
          gap--;
        end else begin
          vis_presenting = 1;
          shown_data = vis_queue[0].data;
          shown_last = vis_queue[0].last;
          gap = -1;
        end
      end

      #(period_ns * 0.1);
      if (scramble) begin
        tvalid = 1'($urandom);
        tlast = 1'($urandom);
        tdata = {$urandom, $urandom, $urandom, $urandom};
      end else if (vis_presenting && (fabric_rst_n === 1'b1 || vis_outside_reset)) begin
        tvalid = 1;
        tlast = shown_last;
        tdata = shown_data;
      end else begin
        tvalid = 0;
        tlast = 1'($urandom);
        tdata = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // TVALID falls as soon as the reset is asserted
  always @(negedge fabric_rst_n) begin
    if (!scramble && !vis_outside_reset) tvalid = 0;
  end

endmodule
