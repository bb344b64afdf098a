// Drain controller and the core half of the drain FIFO
//
// After a start we issue steps 0 to DRAIN_BEATS-1 to the four tiles in term,
// row, column group order, at most one per cycle, and only while the FIFO
// entries in use plus the steps in flight stay under the FIFO depth. The tiles
// answer with one lane each, which is registered and written to the FIFO
// macros at the Gray-coded write pointer. The last lane written ends the drain.
module gridder_drain_ctrl
  import gridder_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       core_hold,
  input  logic                       scan_en,

  // core control
  input  logic                       start,
  input  logic                       abort,
  output logic                       finished,

  // steps to the tiles
  output logic                       step,
  output logic [1:0]                 step_term,
  output logic [4:0]                 step_row,
  output logic [2:0]                 step_group,

  // lanes from the tiles, tile k in bits 64*k+63:64*k
  input  logic [TILES-1:0]           lane_valid,
  input  logic [TILES*64-1:0]        lane_data,

  // FIFO write side
  output logic                       write_enable,
  output logic [5:0]                 write_address,
  output logic [TILES*64-1:0]        write_data,
  output logic [6:0]                 write_pointer_gray,
  input  logic [6:0]                 read_pointer_gray
);

  localparam int POINTER_BITS = 7;
  localparam int STEP_BITS = 10;
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(DRAIN_BEATS - 1);

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic                    halt;
  logic                    active;
  logic                    issuing;
  logic [STEP_BITS-1:0]    step_count;
  logic [STEP_BITS-1:0]    lane_count;
  logic                    credit;
  logic                    issue;
  logic                    write;

  logic [POINTER_BITS-1:0] issue_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] in_use;
  logic [POINTER_BITS-1:0] read_pointer_sync;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    sync_rst_n;

  logic                    lane_valid_q;
  logic                    lane_clk;

  assign halt = abort || core_hold;

  // read pointer from the fabric side
  assign sync_rst_n = core_rst_n && !core_hold;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_sync
    gridder_sync u_sync (
      .clk      (core_clk),
      .rst_n    (sync_rst_n),
      .async_in (read_pointer_gray[i]),
      .sync_out (read_pointer_sync[i])
    );
  end

  // The binary form is registered to keep the Gray decode out of the issue
  // path. Its extra cycle only makes the credit more cautious.
  always_ff @(posedge core_clk) begin
    if (!sync_rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= gray_to_binary(read_pointer_sync);
    end
  end

  // credit
  assign in_use = issue_pointer - read_pointer;
  assign credit = in_use < POINTER_BITS'(DRAIN_FIFO_WORDS);
  assign issue = issuing && !halt && credit;

  // drain sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || halt) begin
      active     <= 1'b0;
      issuing    <= 1'b0;
      step_count <= '0;
      lane_count <= '0;
    end else if (start && !active) begin
      active     <= 1'b1;
      issuing    <= 1'b1;
      step_count <= '0;
      lane_count <= '0;
    end else begin
      if (issue) begin
        step_count <= step_count + 1'b1;
        if (step_count == LAST_STEP) begin
          issuing <= 1'b0;
        end
      end
      if (write) begin
        lane_count <= lane_count + 1'b1;
        if (lane_count == LAST_STEP) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign finished = write && (lane_count == LAST_STEP);

  // step register stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step <= 1'b0;
    end else begin
      step <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    step_term  <= step_count[9:8];
    step_row   <= step_count[7:3];
    step_group <= step_count[2:0];
  end

  // lane register stage
  gridder_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (lane_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_valid[0];
    end
  end

  always_ff @(posedge lane_clk) begin
    write_data <= lane_data;
  end

  // FIFO write
  assign write = lane_valid_q && active && !halt;
  assign write_enable = write;
  assign write_address = write_pointer[5:0];
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_hold) begin
      issue_pointer      <= '0;
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else begin
      if (issue) begin
        issue_pointer <= issue_pointer + 1'b1;
      end
      if (write) begin
        write_pointer      <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // checks
  // The checks start at the first reset, because the state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  lanes_agree: assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    (lane_valid == '0) || (lane_valid == '1));

  fifo_not_overrun: assert property (@(posedge core_clk) disable iff (!core_rst_n || core_hold || !reset_seen)
    (write_pointer - read_pointer) <= POINTER_BITS'(DRAIN_FIFO_WORDS));

endmodule
