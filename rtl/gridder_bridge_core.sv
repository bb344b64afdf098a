// Table bridge, core half
//
// The synchronized request starts one table access on tbl_*, with the payload captured
// from the fabric half's held flops. After tbl_ack the read data is held and the
// acknowledge raised until the request falls. While core_hold is high the half is
// cleared, and after that it waits to see the request low before it takes a new one.
module gridder_bridge_core (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_hold,
  input  logic         scan_en,

  // from the fabric half
  input  logic         request_in,
  input  logic         request_write,
  input  logic [1:0]   request_sel,
  input  logic [7:0]   request_index,
  input  logic [127:0] request_wdata,
  output logic         acknowledge,
  output logic [127:0] acknowledge_rdata,

  // table access
  output logic         tbl_req,
  output logic         tbl_write,
  output logic [1:0]   tbl_sel,
  output logic [7:0]   tbl_index,
  output logic [127:0] tbl_wdata,
  input  logic         tbl_ack,
  input  logic [127:0] tbl_rdata
);

  logic         request;
  logic         clear;
  logic         start;
  logic         answer;
  logic         data_clk;
  logic         armed_q;
  logic         tbl_req_q;
  logic         acknowledge_q;
  logic         write_q;
  logic [1:0]   sel_q;
  logic [7:0]   index_q;
  logic [127:0] data_q;

  gridder_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (request_in),
    .sync_out (request)
  );

  assign clear  = !core_rst_n || core_hold;
  assign start  = armed_q && request && !tbl_req_q && !acknowledge_q;
  assign answer = tbl_req_q && tbl_ack;

  // handshake
  always_ff @(posedge core_clk) begin
    if (clear) begin
      armed_q       <= 1'b0;
      tbl_req_q     <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (!request) begin
        armed_q <= 1'b1;
      end
      if (start) begin
        tbl_req_q <= 1'b1;
      end else if (answer) begin
        tbl_req_q <= 1'b0;
      end
      if (answer) begin
        acknowledge_q <= 1'b1;
      end else if (!request) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // access fields
  always_ff @(posedge core_clk) begin
    if (start) begin
      write_q <= request_write;
      sel_q   <= request_sel;
      index_q <= request_index;
    end
  end

  // One register carries the write data during the access and the read data after it.
  gridder_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (start || answer),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= start ? request_wdata : tbl_rdata;
  end

  assign acknowledge       = acknowledge_q;
  assign acknowledge_rdata = data_q;

  assign tbl_req   = tbl_req_q;
  assign tbl_write = write_q;
  assign tbl_sel   = sel_q;
  assign tbl_index = index_q;
  assign tbl_wdata = data_q;

endmodule
