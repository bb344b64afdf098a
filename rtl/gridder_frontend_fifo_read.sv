// Input FIFO, read half on the core clock
//
// The head entry is read straight from the fabric-side storage flops. An
// entry only becomes visible here after its write pointer has passed the
// synchronizer, by which time the entry has been stable for more than a core
// cycle, so the data path needs a max-delay constraint and no synchronizer.
module gridder_frontend_fifo_read
  import gridder_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      ctl_core_hold,

  input  logic [3:0]                write_pointer,
  input  logic [7:0][RECORD_BITS:0] entries,
  output logic [3:0]                read_pointer,

  input  logic                      pop,
  output logic                      empty,
  output logic [RECORD_BITS:0]      head
);

  logic       read_clear;
  logic [3:0] write_gray_sync;
  logic [3:0] read_binary_q;
  logic [3:0] read_binary_next;

  assign read_clear = !core_rst_n || ctl_core_hold;

  // write pointer synchronizer, cleared with the read half
  for (genvar b = 0; b < 4; b++) begin : g_write_sync
    gridder_sync u_sync (
      .clk      (core_clk),
      .rst_n    (!read_clear),
      .async_in (write_pointer[b]),
      .sync_out (write_gray_sync[b])
    );
  end

  assign empty = read_pointer == write_gray_sync;
  assign head = entries[read_binary_q[2:0]];

  // read pointer
  assign read_binary_next = read_binary_q + {3'b000, pop};

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_binary_q <= '0;
      read_pointer <= '0;
    end else begin
      read_binary_q <= read_binary_next;
      read_pointer <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
