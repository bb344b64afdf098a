// Front end
//
// Visibilities cross from the fabric clock through the input FIFO and are
// issued one every 16 core cycles. Each one reads its Taylor weights and its
// two kernel entries, forms the row products of every term and leaves on the
// broadcast bus over 16 cycles, starting six cycles after its u-phase read.
module gridder_frontend
  import gridder_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            fabric_clk,
  input  logic                            core_rst_n,
  input  logic                            fabric_rst_n,

  // visibility input, fabric clock
  input  logic [RECORD_BITS-1:0]          vis_tdata,
  input  logic                            vis_tvalid,
  input  logic                            vis_tlast,
  output logic                            vis_tready,

  // fabric-side control
  input  logic                            ctl_fabric_hold,
  input  logic                            ctl_fabric_reset_next,
  input  logic                            ctl_accept,
  input  logic                            ctl_core_lost,
  output logic                            ctl_subgrid_open,
  output logic                            ctl_tlast_taken,

  // core-side control
  input  logic                            ctl_core_hold,
  input  logic                            ctl_stop,
  input  logic                            ctl_tiles_ready,
  input  logic                            ctl_drain_done,

  // table access, core clock
  input  logic                            tbl_req,
  input  logic                            tbl_write,
  input  logic [1:0]                      tbl_sel,
  input  logic [7:0]                      tbl_index,
  input  logic [127:0]                    tbl_wdata,
  output logic                            tbl_ack,
  output logic [127:0]                    tbl_rdata,

  // broadcast, core clock
  output logic                            bcast_valid,
  output logic                            bcast_first,
  output logic                            bcast_last,
  output logic                            bcast_slot,
  output logic [4:0]                      bcast_row,
  output logic                            bcast_row_ok,
  output logic [7:0]                      bcast_origin,
  output logic [BCAST_TAP_BITS-1:0]       bcast_taps,
  output logic [BCAST_PRODUCT_BITS-1:0]   bcast_products,

  // scan
  input  logic                            scan_en,
  input  logic [FRONTEND_SCAN_CHAINS-1:0] scan_in,
  output logic [FRONTEND_SCAN_CHAINS-1:0] scan_out
);

  logic [3:0]                             write_pointer;
  logic [3:0]                             read_pointer;
  logic [7:0][RECORD_BITS:0]              entries;
  logic                                   fifo_empty;
  logic [RECORD_BITS:0]                   fifo_head;
  logic                                   pop;
  logic [3:0]                             stage;
  logic                                   issue_valid;
  logic [RECORD_BITS-1:0]                 record;
  logic                                   record_last;
  logic [SAMPLE_BITS-1:0]                 sample_real;
  logic [SAMPLE_BITS-1:0]                 sample_imag;
  logic [7:0]                             channel;
  logic [7:0]                             u_phase;
  logic [7:0]                             u_origin;
  logic [7:0]                             v_phase;
  logic [7:0]                             v_origin;
  logic                                   weight_read;
  logic                                   weight_load;
  logic                                   u_read;
  logic                                   v_read;
  logic [127:0]                           kernel_data;
  logic [31:0]                            weight_data;
  logic [31:0]                            dropped_count;
  logic [31:0]                            visibility_count;
  logic [TERMS-1:0][TAYLOR_BITS-1:0]      taylor_real;
  logic [TERMS-1:0][TAYLOR_BITS-1:0]      taylor_imag;
  logic [BCAST_PRODUCT_BITS-1:0]          bus_products;
  logic                                   scan_unused;

  // input FIFO
  gridder_frontend_fifo_write u_fifo_write (
    .fabric_clk            (fabric_clk),
    .fabric_rst_n          (fabric_rst_n),
    .scan_en               (scan_en),
    .vis_tdata             (vis_tdata),
    .vis_tvalid            (vis_tvalid),
    .vis_tlast             (vis_tlast),
    .vis_tready            (vis_tready),
    .ctl_fabric_hold       (ctl_fabric_hold),
    .ctl_fabric_reset_next (ctl_fabric_reset_next),
    .ctl_accept            (ctl_accept),
    .ctl_core_lost         (ctl_core_lost),
    .ctl_subgrid_open      (ctl_subgrid_open),
    .ctl_tlast_taken       (ctl_tlast_taken),
    .read_pointer          (read_pointer),
    .write_pointer         (write_pointer),
    .entries               (entries)
  );

  gridder_frontend_fifo_read u_fifo_read (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctl_core_hold (ctl_core_hold),
    .write_pointer (write_pointer),
    .entries       (entries),
    .read_pointer  (read_pointer),
    .pop           (pop),
    .empty         (fifo_empty),
    .head          (fifo_head)
  );

  // issue
  gridder_frontend_issue u_issue (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .ctl_core_hold   (ctl_core_hold),
    .ctl_stop        (ctl_stop),
    .ctl_tiles_ready (ctl_tiles_ready),
    .ctl_drain_done  (ctl_drain_done),
    .fifo_empty      (fifo_empty),
    .fifo_head       (fifo_head),
    .pop             (pop),
    .stage           (stage),
    .issue_valid     (issue_valid),
    .record          (record),
    .record_last     (record_last)
  );

  assign sample_real = record[REAL_LSB +: SAMPLE_BITS];
  assign sample_imag = record[IMAG_LSB +: SAMPLE_BITS];
  assign channel = record[CHANNEL_LSB +: 8];
  assign u_phase = record[U_PHASE_LSB +: 8];
  assign u_origin = record[U_ORIGIN_LSB +: 8];
  assign v_phase = record[V_PHASE_LSB +: 8];
  assign v_origin = record[V_ORIGIN_LSB +: 8];

  // table use by the issued visibility
  assign weight_read = issue_valid && stage == 4'd1;
  assign weight_load = issue_valid && stage == 4'd2;
  assign u_read = issue_valid && stage == 4'd4;
  assign v_read = issue_valid && stage == 4'd5;

  gridder_frontend_tables u_tables (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .weight_read      (weight_read),
    .channel          (channel),
    .kernel_read      (u_read || v_read),
    .kernel_phase     (stage[0] ? v_phase : u_phase),
    .kernel_data      (kernel_data),
    .weight_data      (weight_data),
    .dropped_count    (dropped_count),
    .visibility_count (visibility_count),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_sel          (tbl_sel),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata)
  );

  gridder_frontend_counters u_counters (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .stage            (stage),
    .issue_valid      (issue_valid),
    .u_origin         (u_origin),
    .v_origin         (v_origin),
    .dropped_count    (dropped_count),
    .visibility_count (visibility_count)
  );

  // Taylor samples and row products
  gridder_frontend_taylor u_taylor (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .weight_load (weight_load),
    .weight_data (weight_data),
    .sample_real (sample_real),
    .sample_imag (sample_imag),
    .taylor_real (taylor_real),
    .taylor_imag (taylor_imag)
  );

  gridder_frontend_rows u_rows (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .stage        (stage),
    .issue_valid  (issue_valid),
    .kernel_data  (kernel_data),
    .taylor_real  (taylor_real),
    .taylor_imag  (taylor_imag),
    .bus_products (bus_products)
  );

  // broadcast bus
  gridder_frontend_broadcast u_broadcast (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .stage          (stage),
    .issue_valid    (issue_valid),
    .u_origin       (u_origin),
    .v_origin       (v_origin),
    .record_last    (record_last),
    .kernel_data    (kernel_data),
    .bus_products   (bus_products),
    .bcast_valid    (bcast_valid),
    .bcast_first    (bcast_first),
    .bcast_last     (bcast_last),
    .bcast_slot     (bcast_slot),
    .bcast_row      (bcast_row),
    .bcast_row_ok   (bcast_row_ok),
    .bcast_origin   (bcast_origin),
    .bcast_taps     (bcast_taps),
    .bcast_products (bcast_products)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;
  assign scan_unused = ^scan_in;

  // The checks start at the first reset, because the state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // u-phase kernel read to the first bus cycle, both ways
  a_latency_first : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !(bcast_valid && bcast_first) || $past(u_read, FRONTEND_LATENCY)
  );

  // A reset inside the window restarts the slot counter, so the counter check
  // skips reads whose visibility was cut off by the reset.
  a_latency_read : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !($past(u_read, FRONTEND_LATENCY) && stage == $past(stage, FRONTEND_LATENCY) + 4'(FRONTEND_LATENCY))
      || (bcast_valid && bcast_first)
  );

endmodule
