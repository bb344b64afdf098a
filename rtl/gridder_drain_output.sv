// Fabric half of the drain FIFO and the 256-bit drain output
//
// A read of the four macros lands in the cycle after it, straight in the
// output register when that is free and in the staging register otherwise.
// At most two beats are kept in the output register, the staging register and
// the read in flight, so a read can go out in the same cycle that drain_tready
// takes a beat and still always has a place to land. After a loss of core
// service an open packet is finished with zero beats.
module gridder_drain_output
  import gridder_pkg::*;
(
  input  logic                fabric_clk,
  input  logic                fabric_rst_n,
  input  logic                fabric_hold,
  input  logic                core_lost,
  input  logic                scan_en,

  // FIFO read side
  input  logic [6:0]          write_pointer_gray,
  output logic [6:0]          read_pointer_gray,
  output logic                read_enable,
  output logic [5:0]          read_address,
  input  logic [TILES*64-1:0] read_data,

  // drain output
  output logic [TILES*64-1:0] drain_tdata,
  output logic                drain_tvalid,
  output logic                drain_tlast,
  input  logic                drain_tready,

  // reset controller
  output logic                packet_done,
  output logic                packet_closed
);

  localparam int POINTER_BITS = 7;
  localparam int BEAT_BITS = 10;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(DRAIN_BEATS - 1);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_sync;
  logic                    sync_rst_n;
  logic                    not_empty;

  logic                    fetch_valid;
  logic                    stage_valid;
  logic [TILES*64-1:0]     stage_data;
  logic                    stage_clk;
  logic                    output_clk;
  logic                    output_clock_enable;

  logic [BEAT_BITS-1:0]    beat;
  logic                    closing;
  logic                    packet_open;
  logic                    close_start;
  logic                    flush;
  logic                    take;
  logic                    output_free;
  logic                    normal_load;
  logic                    zero_load;
  logic                    full;

  // write pointer from the core side
  assign sync_rst_n = fabric_rst_n && !fabric_hold;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_sync
    gridder_sync u_sync (
      .clk      (fabric_clk),
      .rst_n    (sync_rst_n),
      .async_in (write_pointer_gray[i]),
      .sync_out (write_pointer_sync[i])
    );
  end

  assign not_empty = read_pointer_gray != write_pointer_sync;

  // packet state
  assign packet_open = (beat != '0) || drain_tvalid;
  assign close_start = core_lost && packet_open && !closing;
  assign take = drain_tvalid && drain_tready;
  assign output_free = !drain_tvalid || drain_tready;

  // A loss of core service drops the staged and fetched beats, so a packet
  // whose first beat is not yet presented is never opened.
  assign flush = fabric_hold || core_lost;

  // output register loads
  assign normal_load = output_free && !closing && !flush && (stage_valid || fetch_valid);
  assign zero_load = output_free && (closing || close_start) && (beat != '0);

  // FIFO read
  assign full = (drain_tvalid && stage_valid) || (drain_tvalid && fetch_valid) || (stage_valid && fetch_valid);
  assign read_enable = not_empty && !flush && !closing && (!full || drain_tready);
  assign read_address = read_pointer[5:0];
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge fabric_clk) begin
    if (!sync_rst_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (read_enable) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // read in flight and staging
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fetch_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      if (flush || closing) begin
        stage_valid <= 1'b0;
      end else if (stage_valid) begin
        stage_valid <= !normal_load || fetch_valid;
      end else begin
        stage_valid <= fetch_valid && !normal_load;
      end
    end
  end

  // Macro read data is valid only in the cycle after the read, so the
  // staging register takes it in exactly that cycle.
  gridder_clock_gate u_stage_gate (
    .clk         (fabric_clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= read_data;
  end

  // output register
  assign output_clock_enable = fetch_valid || stage_valid || closing || core_lost;

  gridder_clock_gate u_output_gate (
    .clk         (fabric_clk),
    .enable      (output_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (zero_load) begin
      drain_tdata <= '0;
    end else if (normal_load) begin
      drain_tdata <= stage_valid ? stage_data : read_data;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      drain_tvalid <= 1'b0;
      drain_tlast  <= 1'b0;
      beat         <= '0;
    end else if (normal_load || zero_load) begin
      drain_tvalid <= 1'b1;
      drain_tlast  <= beat == LAST_BEAT;
      beat         <= (beat == LAST_BEAT) ? '0 : beat + 1'b1;
    end else if (take) begin
      drain_tvalid <= 1'b0;
      drain_tlast  <= 1'b0;
    end
  end

  // early close
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      closing <= 1'b0;
    end else if (take && drain_tlast) begin
      closing <= 1'b0;
    end else if (close_start) begin
      closing <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      packet_done   <= 1'b0;
      packet_closed <= 1'b0;
    end else begin
      packet_done   <= take && drain_tlast && !closing && !close_start;
      packet_closed <= close_start;
    end
  end

  // checks
  // The checks start at the first reset, because the state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  read_lands: assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n || !reset_seen)
    !(fetch_valid && stage_valid && !normal_load && !flush && !closing));

  beat_held: assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n || !reset_seen)
    !(drain_tvalid && !drain_tready && (normal_load || zero_load)));

endmodule
