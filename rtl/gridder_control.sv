// AHB-Lite slave, table bridge, reset controller and PLL control
module gridder_control
  import gridder_pkg::*;
(
  input  logic         fabric_clk,
  input  logic         core_clk,
  input  logic         test_mode,
  input  logic         scan_en,

  // reset pins and PLL
  input  logic         fabric_rst_pin_n,
  input  logic         core_rst_pin_n,
  input  logic         pll_lock,
  output logic [15:0]  pll_config,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // domain resets and crossing holds
  output logic         fabric_rst_n,
  output logic         core_rst_n,
  output logic         fabric_hold,
  output logic         core_hold,
  output logic         core_lost,
  output logic         accept_next,
  output logic         fabric_reset_next,

  // status
  input  logic         core_ready,
  input  logic         subgrid_open,
  input  logic         tlast_taken,
  input  logic         packet_done,
  input  logic         packet_closed,

  // table access, core clock
  output logic         tbl_req,
  output logic         tbl_write,
  output logic [1:0]   tbl_sel,
  output logic [7:0]   tbl_index,
  output logic [127:0] tbl_wdata,
  input  logic         tbl_ack,
  input  logic [127:0] tbl_rdata
);

  logic         core_pin_high;
  logic         lock;
  logic         full_rst_n;
  logic         hold_request;
  logic         reset_request;
  logic         service;
  logic         service_next;
  logic         accept;
  logic         fabric_rst_next_n;
  logic         lock_lost;
  logic         core_acknowledge;
  logic         core_ready_fabric;

  logic [2:0]   error_clear;
  logic [2:0]   error_next;
  logic         pll_write;
  logic         pll_commit;
  logic [15:0]  pll_staged;
  logic [15:0]  pll_value;

  logic         core_wait;
  logic         core_write;
  logic [1:0]   core_sel;
  logic [7:0]   core_index;
  logic [1:0]   core_word;
  logic [127:0] core_wdata;
  logic         core_done;
  logic [31:0]  core_rdata;

  logic         request;
  logic         request_write;
  logic [1:0]   request_sel;
  logic [7:0]   request_index;
  logic [127:0] request_wdata;
  logic         acknowledge;
  logic [127:0] acknowledge_rdata;

  // resets and crossing holds
  gridder_reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .test_mode  (test_mode),
    .rst_in_n   (fabric_rst_pin_n),
    .rst_out_n  (fabric_rst_n),
    .rst_next_n (fabric_rst_next_n)
  );

  gridder_reset_ctrl u_reset_ctrl (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .core_rst_pin_n   (core_rst_pin_n),
    .lock             (lock),
    .core_acknowledge (core_acknowledge),
    .core_pin_high    (core_pin_high),
    .hold_request     (hold_request),
    .reset_request    (reset_request),
    .service          (service),
    .service_next     (service_next),
    .core_lost        (core_lost),
    .lock_lost        (lock_lost)
  );

  gridder_core_reset u_core_reset (
    .core_clk         (core_clk),
    .test_mode        (test_mode),
    .core_rst_pin_n   (core_rst_pin_n),
    .pll_lock         (pll_lock),
    .hold_request     (hold_request),
    .reset_request    (reset_request),
    .core_rst_n       (core_rst_n),
    .core_hold        (core_hold),
    .core_acknowledge (core_acknowledge)
  );

  assign fabric_hold = !service;
  assign fabric_reset_next = !fabric_rst_next_n;

  // PLL
  assign full_rst_n = fabric_rst_n || core_pin_high;

  // The configuration register stands beside the PLL, across the die from
  // the AHB pins, so a write is staged here in its data phase and loaded a
  // cycle later. Only a reset of both domains drops a staged write, since it
  // also restores the default. Reads see the staged value.
  always_ff @(posedge fabric_clk) begin
    if (!full_rst_n) begin
      pll_commit <= 1'b0;
    end else begin
      pll_commit <= pll_write;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (pll_write) begin
      pll_staged <= ahb_hwdata[15:0];
    end
  end

  assign pll_value = pll_commit ? pll_staged : pll_config;

  gridder_control_pll u_pll (
    .fabric_clk   (fabric_clk),
    .scan_en      (scan_en),
    .full_rst_n   (full_rst_n),
    .config_write (pll_commit),
    .config_data  (pll_staged),
    .pll_lock     (pll_lock),
    .pll_config   (pll_config),
    .lock         (lock)
  );

  // status and errors
  gridder_sync u_ready_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (core_ready),
    .sync_out (core_ready_fabric)
  );

  // The input's ready flop loads from the next cycle's state, so that it
  // falls at the very edge at which the crossing is held or reset.
  assign accept = core_ready_fabric && service;
  assign accept_next = core_ready_fabric && service_next;

  gridder_control_errors u_errors (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .clear         (error_clear),
    .core_lost     (core_lost),
    .lock_lost     (lock_lost),
    .subgrid_open  (subgrid_open),
    .tlast_taken   (tlast_taken),
    .packet_done   (packet_done),
    .packet_closed (packet_closed),
    .error_next    (error_next)
  );

  // AHB-Lite slave
  gridder_ahb_slave u_slave (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .status        ({subgrid_open, accept, service, lock}),
    .error_next    (error_next),
    .pll_config    (pll_value),
    .error_clear   (error_clear),
    .pll_write     (pll_write),
    .service       (service),
    .core_wait     (core_wait),
    .core_write    (core_write),
    .core_sel      (core_sel),
    .core_index    (core_index),
    .core_word     (core_word),
    .core_wdata    (core_wdata),
    .core_done     (core_done),
    .core_rdata    (core_rdata)
  );

  // table bridge
  gridder_bridge_fabric u_bridge_fabric (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .scan_en           (scan_en),
    .service           (service),
    .core_wait         (core_wait),
    .core_write        (core_write),
    .core_sel          (core_sel),
    .core_index        (core_index),
    .core_word         (core_word),
    .core_wdata        (core_wdata),
    .core_done         (core_done),
    .core_rdata        (core_rdata),
    .request           (request),
    .request_write     (request_write),
    .request_sel       (request_sel),
    .request_index     (request_index),
    .request_wdata     (request_wdata),
    .acknowledge_in    (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  gridder_bridge_core u_bridge_core (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_hold         (core_hold),
    .scan_en           (scan_en),
    .request_in        (request),
    .request_write     (request_write),
    .request_sel       (request_sel),
    .request_index     (request_index),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_sel           (tbl_sel),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata)
  );

endmodule
