// Input FIFO, write half on the fabric clock
//
// The eight entries are the input registers behind the visibility pins. Each
// entry has its own clock gate, so a beat is written straight from the pins
// with no data mux. The write pointer leaves as a Gray count and the read
// pointer comes back through one synchronizer per bit. After a loss of core
// service in the middle of a subgrid, the rest of that subgrid is taken and
// dropped, up to and including its TLAST beat.
module gridder_frontend_fifo_write
  import gridder_pkg::*;
(
  input  logic                          fabric_clk,
  input  logic                          fabric_rst_n,
  input  logic                          scan_en,

  input  logic [RECORD_BITS-1:0]        vis_tdata,
  input  logic                          vis_tvalid,
  input  logic                          vis_tlast,
  output logic                          vis_tready,

  input  logic                          ctl_fabric_hold,
  input  logic                          ctl_fabric_reset_next,
  input  logic                          ctl_accept,
  input  logic                          ctl_core_lost,
  output logic                          ctl_subgrid_open,
  output logic                          ctl_tlast_taken,

  input  logic [3:0]                    read_pointer,
  output logic [3:0]                    write_pointer,
  output logic [7:0][RECORD_BITS:0]     entries
);

  logic       write_clear;
  logic       take;
  logic       store;
  logic       open_next;
  logic       discard_q;
  logic       discard_next;
  logic       ready_next;
  logic [3:0] write_binary_q;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_sync;
  logic [3:0] read_binary_sync;
  logic [4:0] used_after_write;

  assign write_clear = !fabric_rst_n || ctl_fabric_hold;

  // read pointer synchronizer, cleared with the write half
  for (genvar b = 0; b < 4; b++) begin : g_read_sync
    gridder_sync u_sync (
      .clk      (fabric_clk),
      .rst_n    (!write_clear),
      .async_in (read_pointer[b]),
      .sync_out (read_gray_sync[b])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_read_binary
    assign read_binary_sync[b] = ^read_gray_sync[3:b];
  end

  // beat handshake
  assign take = vis_tvalid && vis_tready;
  assign store = take && !discard_q && !write_clear;

  // write pointer
  assign write_binary_next = write_binary_q + {3'b000, store};

  always_ff @(posedge fabric_clk) begin
    if (write_clear) begin
      write_binary_q <= '0;
      write_pointer <= '0;
    end else begin
      write_binary_q <= write_binary_next;
      write_pointer <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // entry storage
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic                 entry_clk;
    logic [RECORD_BITS:0] entry_q;

    gridder_clock_gate u_gate (
      .clk         (fabric_clk),
      .enable      (store && write_binary_q[2:0] == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {vis_tlast, vis_tdata};
    end

    assign entries[k] = entry_q;
  end

  // subgrid tracking and discard
  assign open_next = take ? !vis_tlast : ctl_subgrid_open;
  assign discard_next = (discard_q && !(take && vis_tlast)) || (ctl_core_lost && open_next);

  // Ready for the next cycle, counting this cycle's write. ctl_accept and
  // ctl_fabric_reset_next already give the next cycle's hold and reset, so
  // no beat is taken in the first cycle of either.
  assign used_after_write = {1'b0, write_binary_q - read_binary_sync} + {4'b0000, store};
  assign ready_next = !ctl_fabric_reset_next && (discard_next || (ctl_accept && used_after_write < 5'd8));

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      vis_tready <= 1'b0;
      discard_q <= 1'b0;
      ctl_subgrid_open <= 1'b0;
      ctl_tlast_taken <= 1'b0;
    end else begin
      vis_tready <= ready_next;
      discard_q <= discard_next;
      ctl_subgrid_open <= open_next;
      ctl_tlast_taken <= store && vis_tlast;
    end
  end

endmodule
