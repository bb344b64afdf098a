// Table bridge, fabric half
//
// A waiting core-side transfer raises the request level together with a held copy of
// its payload, once the acknowledge of the previous request has fallen. The transfer
// completes when the synchronized acknowledge is seen, and the request is withdrawn
// when the core leaves service. The payload changes only at the next request, which
// can only come after the core half has seen this one low.
module gridder_bridge_fabric (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,

  // from the slave
  input  logic         service,
  input  logic         core_wait,
  input  logic         core_write,
  input  logic [1:0]   core_sel,
  input  logic [7:0]   core_index,
  input  logic [1:0]   core_word,
  input  logic [127:0] core_wdata,
  output logic         core_done,
  output logic [31:0]  core_rdata,

  // to the core half
  output logic         request,
  output logic         request_write,
  output logic [1:0]   request_sel,
  output logic [7:0]   request_index,
  output logic [127:0] request_wdata,
  input  logic         acknowledge_in,
  input  logic [127:0] acknowledge_rdata
);

  logic         acknowledge;
  logic         raise;
  logic         payload_clk;
  logic         request_q;
  logic         write_q;
  logic [1:0]   sel_q;
  logic [7:0]   index_q;
  logic [1:0]   word_q;
  logic [127:0] wdata_q;

  gridder_sync u_acknowledge_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .async_in (acknowledge_in),
    .sync_out (acknowledge)
  );

  assign raise = core_wait && service && !request_q && !acknowledge;

  // request level
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request_q <= 1'b0;
    end else if (raise) begin
      request_q <= 1'b1;
    end else if (acknowledge || !service) begin
      request_q <= 1'b0;
    end
  end

  // held payload
  gridder_clock_gate u_payload_gate (
    .clk         (fabric_clk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    write_q <= core_write;
    sel_q   <= core_sel;
    index_q <= core_index;
    word_q  <= core_word;
    wdata_q <= core_wdata;
  end

  // the core half holds its read data while the acknowledge is high
  assign core_done  = request_q && acknowledge;
  assign core_rdata = acknowledge_rdata[32*word_q +: 32];

  assign request       = request_q;
  assign request_write = write_q;
  assign request_sel   = sel_q;
  assign request_index = index_q;
  assign request_wdata = wdata_q;

endmodule
