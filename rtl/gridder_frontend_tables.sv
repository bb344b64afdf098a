// Kernel and weight tables with the table-access port
//
// Visibility reads take the kernel table in K0 and K1 and the weight table in
// s1. A table request is registered on arrival and served in the first cycle
// its table is free, so it waits at most two cycles. The read data is
// registered and acknowledged two cycles after the access.
module gridder_frontend_tables
  import gridder_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // visibility reads
  input  logic         weight_read,
  input  logic [7:0]   channel,
  input  logic         kernel_read,
  input  logic [7:0]   kernel_phase,
  output logic [127:0] kernel_data,
  output logic [31:0]  weight_data,

  // counters
  input  logic [31:0]  dropped_count,
  input  logic [31:0]  visibility_count,

  // table access
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_sel,
  input  logic [7:0]   tbl_index,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_ack,
  output logic [127:0] tbl_rdata
);

  logic         idle;
  logic         capture;
  logic         pending_q;
  logic         data_q;
  logic         done_q;
  logic         write_q;
  logic [1:0]   sel_q;
  logic [7:0]   index_q;
  logic [127:0] wdata_q;
  logic         kernel_access;
  logic         weight_access;
  logic         status_access;
  logic         access;
  logic         request_clk;
  logic         rdata_clk;
  logic [31:0]  status_data;

  // request register
  assign idle = !pending_q && !data_q && !tbl_ack && !done_q;
  assign capture = tbl_req && idle;

  gridder_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= tbl_write;
    sel_q <= tbl_sel;
    index_q <= tbl_index;
    wdata_q <= tbl_wdata;
  end

  // arbitration, visibility reads first
  assign kernel_access = pending_q && sel_q == TABLE_KERNEL && !kernel_read;
  assign weight_access = pending_q && sel_q == TABLE_WEIGHT && !weight_read;
  assign status_access = pending_q && sel_q >= TABLE_STATUS;
  assign access = kernel_access || weight_access || status_access;

  // request, data and acknowledge cycles
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_q <= 1'b0;
      data_q <= 1'b0;
      tbl_ack <= 1'b0;
      done_q <= 1'b0;
    end else begin
      pending_q <= capture || (pending_q && !access);
      data_q <= access;
      tbl_ack <= data_q;
      done_q <= (tbl_ack || done_q) && tbl_req;
    end
  end

  // table macros
  gridder_kernel_ram u_kernel (
    .clk        (core_clk),
    .enable     (kernel_read || kernel_access),
    .write      (kernel_access && write_q),
    .address    (kernel_read ? kernel_phase : index_q),
    .write_data (wdata_q),
    .read_data  (kernel_data)
  );

  gridder_weight_ram u_weight (
    .clk        (core_clk),
    .enable     (weight_read || weight_access),
    .write      (weight_access && write_q),
    .address    (weight_read ? channel : index_q),
    .write_data (wdata_q[31:0]),
    .read_data  (weight_data)
  );

  // read data
  always_comb begin
    case (index_q)
      8'd0:    status_data = dropped_count;
      8'd1:    status_data = visibility_count;
      default: status_data = '0;
    endcase
  end

  gridder_clock_gate u_rdata_gate (
    .clk         (core_clk),
    .enable      (data_q && !write_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (sel_q == TABLE_KERNEL) begin
      tbl_rdata <= kernel_data;
    end else if (sel_q == TABLE_WEIGHT) begin
      tbl_rdata <= {96'b0, weight_data};
    end else begin
      tbl_rdata <= {96'b0, status_data};
    end
  end

endmodule
