// Gridder subsystem top
module gridder_top
  import gridder_pkg::*;
(
  // clocks and resets
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,
  input  logic                   core_rst_n,
  input  logic                   ref_clk,

  // visibility input
  input  logic [127:0]           vis_tdata,
  input  logic                   vis_tvalid,
  input  logic                   vis_tlast,
  output logic                   vis_tready,

  // AHB-Lite slave
  input  logic                   ahb_hsel,
  input  logic [13:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  // drain output
  output logic [255:0]           drain_tdata,
  output logic                   drain_tvalid,
  output logic                   drain_tlast,
  input  logic                   drain_tready,

  // test
  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_BITS = 2 * ACC_BITS;

  // clocks
  logic        fabric_clock;
  logic        core_clock;
  logic        pll_clock;
  logic        pll_lock;
  logic [15:0] pll_config;

  // domain resets and crossing control
  logic fabric_reset_n;
  logic core_reset_n;
  logic fabric_hold;
  logic core_hold;
  logic core_lost;
  logic accept_next;
  logic fabric_reset_next;
  logic core_ready;
  logic subgrid_open;
  logic tlast_taken;
  logic packet_done;
  logic packet_closed;

  // table access
  logic         tbl_req;
  logic         tbl_write;
  logic [1:0]   tbl_sel;
  logic [7:0]   tbl_index;
  logic [127:0] tbl_wdata;
  logic         tbl_ack;
  logic [127:0] tbl_rdata;

  // core control
  logic ctl_stop;
  logic ctl_tiles_ready;
  logic ctl_drain_done;
  logic ctl_clear;
  logic drain_start;
  logic drain_abort;
  logic drain_finished;

  // front-end broadcast
  logic                          frontend_bcast_valid;
  logic                          frontend_bcast_first;
  logic                          frontend_bcast_last;
  logic                          frontend_bcast_slot;
  logic [4:0]                    frontend_bcast_row;
  logic                          frontend_bcast_row_ok;
  logic [7:0]                    frontend_bcast_origin;
  logic [BCAST_TAP_BITS-1:0]     frontend_bcast_taps;
  logic [BCAST_PRODUCT_BITS-1:0] frontend_bcast_products;

  // tile broadcast branches
  logic                          tile_bcast_valid    [TILES];
  logic                          tile_bcast_first    [TILES];
  logic                          tile_bcast_last     [TILES];
  logic                          tile_bcast_slot     [TILES];
  logic [4:0]                    tile_bcast_row      [TILES];
  logic                          tile_bcast_row_ok   [TILES];
  logic [7:0]                    tile_bcast_origin   [TILES];
  logic [BCAST_TAP_BITS-1:0]     tile_bcast_taps     [TILES];
  logic [BCAST_PRODUCT_BITS-1:0] tile_bcast_products [TILES];

  // tile status
  logic [TILES-1:0] tile_ready;
  logic [TILES-1:0] tile_last_done;

  // drain steps and lanes
  logic                       drain_step;
  logic [1:0]                 drain_term;
  logic [4:0]                 drain_row;
  logic [2:0]                 drain_group;
  logic [TILES-1:0]           drain_lane_valid;
  logic [TILES*LANE_BITS-1:0] drain_lanes;

  // drain FIFO
  logic                       fifo_write_enable;
  logic [5:0]                 fifo_write_address;
  logic [TILES*LANE_BITS-1:0] fifo_write_data;
  logic                       fifo_read_enable;
  logic [5:0]                 fifo_read_address;
  logic [TILES*LANE_BITS-1:0] fifo_read_data;
  logic [6:0]                 write_pointer_gray;
  logic [6:0]                 read_pointer_gray;

  logic unused_inputs;

  // clock muxes and PLL
  gridder_clock_mux u_fabric_clock_mux (
    .functional_clk (fabric_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (fabric_clock)
  );

  core_pll u_pll (
    .ref_clk (ref_clk),
    .cfg_clk (fabric_clock),
    .cfg     (pll_config),
    .lock    (pll_lock),
    .clk_out (pll_clock)
  );

  gridder_clock_mux u_core_clock_mux (
    .functional_clk (pll_clock),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clock)
  );

  // AHB slave, bridge and reset controller
  gridder_control u_control (
    .fabric_clk        (fabric_clock),
    .core_clk          (core_clock),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .fabric_rst_pin_n  (fabric_rst_n),
    .core_rst_pin_n    (core_rst_n),
    .pll_lock          (pll_lock),
    .pll_config        (pll_config),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .fabric_rst_n      (fabric_reset_n),
    .core_rst_n        (core_reset_n),
    .fabric_hold       (fabric_hold),
    .core_hold         (core_hold),
    .core_lost         (core_lost),
    .accept_next       (accept_next),
    .fabric_reset_next (fabric_reset_next),
    .core_ready        (core_ready),
    .subgrid_open      (subgrid_open),
    .tlast_taken       (tlast_taken),
    .packet_done       (packet_done),
    .packet_closed     (packet_closed),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_sel           (tbl_sel),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata)
  );

  // front end
  gridder_frontend u_frontend (
    .core_clk              (core_clock),
    .fabric_clk            (fabric_clock),
    .core_rst_n            (core_reset_n),
    .fabric_rst_n          (fabric_reset_n),
    .vis_tdata             (vis_tdata[RECORD_BITS-1:0]),
    .vis_tvalid            (vis_tvalid),
    .vis_tlast             (vis_tlast),
    .vis_tready            (vis_tready),
    .ctl_fabric_hold       (fabric_hold),
    .ctl_fabric_reset_next (fabric_reset_next),
    .ctl_accept            (accept_next),
    .ctl_core_lost         (core_lost),
    .ctl_subgrid_open      (subgrid_open),
    .ctl_tlast_taken       (tlast_taken),
    .ctl_core_hold         (core_hold),
    .ctl_stop              (ctl_stop),
    .ctl_tiles_ready       (ctl_tiles_ready),
    .ctl_drain_done        (ctl_drain_done),
    .tbl_req               (tbl_req),
    .tbl_write             (tbl_write),
    .tbl_sel               (tbl_sel),
    .tbl_index             (tbl_index),
    .tbl_wdata             (tbl_wdata),
    .tbl_ack               (tbl_ack),
    .tbl_rdata             (tbl_rdata),
    .bcast_valid           (frontend_bcast_valid),
    .bcast_first           (frontend_bcast_first),
    .bcast_last            (frontend_bcast_last),
    .bcast_slot            (frontend_bcast_slot),
    .bcast_row             (frontend_bcast_row),
    .bcast_row_ok          (frontend_bcast_row_ok),
    .bcast_origin          (frontend_bcast_origin),
    .bcast_taps            (frontend_bcast_taps),
    .bcast_products        (frontend_bcast_products),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:8]),
    .scan_out              (scan_out[15:8])
  );

  // broadcast stages, one per tile branch
  for (genvar k = 0; k < TILES; k++) begin : g_bcast
    gridder_bcast_stage u_bcast_stage (
      .core_clk     (core_clock),
      .core_rst_n   (core_reset_n),
      .scan_en      (scan_en),
      .in_valid     (frontend_bcast_valid),
      .in_first     (frontend_bcast_first),
      .in_last      (frontend_bcast_last),
      .in_slot      (frontend_bcast_slot),
      .in_row       (frontend_bcast_row),
      .in_row_ok    (frontend_bcast_row_ok),
      .in_origin    (frontend_bcast_origin),
      .in_taps      (frontend_bcast_taps),
      .in_products  (frontend_bcast_products),
      .out_valid    (tile_bcast_valid[k]),
      .out_first    (tile_bcast_first[k]),
      .out_last     (tile_bcast_last[k]),
      .out_slot     (tile_bcast_slot[k]),
      .out_row      (tile_bcast_row[k]),
      .out_row_ok   (tile_bcast_row_ok[k]),
      .out_origin   (tile_bcast_origin[k]),
      .out_taps     (tile_bcast_taps[k]),
      .out_products (tile_bcast_products[k])
    );
  end

  // tile 0
  gridder_tile u_tile0 (
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .tile_id          (2'd0),
    .bcast_valid      (tile_bcast_valid[0]),
    .bcast_first      (tile_bcast_first[0]),
    .bcast_last       (tile_bcast_last[0]),
    .bcast_slot       (tile_bcast_slot[0]),
    .bcast_row        (tile_bcast_row[0]),
    .bcast_row_ok     (tile_bcast_row_ok[0]),
    .bcast_origin     (tile_bcast_origin[0]),
    .bcast_taps       (tile_bcast_taps[0]),
    .bcast_products   (tile_bcast_products[0]),
    .drain_step       (drain_step),
    .drain_term       (drain_term),
    .drain_row        (drain_row),
    .drain_group      (drain_group),
    .drain_lane       (drain_lanes[0*LANE_BITS +: LANE_BITS]),
    .drain_lane_valid (drain_lane_valid[0]),
    .ctl_clear        (ctl_clear),
    .ctl_ready        (tile_ready[0]),
    .ctl_last_done    (tile_last_done[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  // tile 1
  gridder_tile u_tile1 (
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .tile_id          (2'd1),
    .bcast_valid      (tile_bcast_valid[1]),
    .bcast_first      (tile_bcast_first[1]),
    .bcast_last       (tile_bcast_last[1]),
    .bcast_slot       (tile_bcast_slot[1]),
    .bcast_row        (tile_bcast_row[1]),
    .bcast_row_ok     (tile_bcast_row_ok[1]),
    .bcast_origin     (tile_bcast_origin[1]),
    .bcast_taps       (tile_bcast_taps[1]),
    .bcast_products   (tile_bcast_products[1]),
    .drain_step       (drain_step),
    .drain_term       (drain_term),
    .drain_row        (drain_row),
    .drain_group      (drain_group),
    .drain_lane       (drain_lanes[1*LANE_BITS +: LANE_BITS]),
    .drain_lane_valid (drain_lane_valid[1]),
    .ctl_clear        (ctl_clear),
    .ctl_ready        (tile_ready[1]),
    .ctl_last_done    (tile_last_done[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  // tile 2
  gridder_tile u_tile2 (
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .tile_id          (2'd2),
    .bcast_valid      (tile_bcast_valid[2]),
    .bcast_first      (tile_bcast_first[2]),
    .bcast_last       (tile_bcast_last[2]),
    .bcast_slot       (tile_bcast_slot[2]),
    .bcast_row        (tile_bcast_row[2]),
    .bcast_row_ok     (tile_bcast_row_ok[2]),
    .bcast_origin     (tile_bcast_origin[2]),
    .bcast_taps       (tile_bcast_taps[2]),
    .bcast_products   (tile_bcast_products[2]),
    .drain_step       (drain_step),
    .drain_term       (drain_term),
    .drain_row        (drain_row),
    .drain_group      (drain_group),
    .drain_lane       (drain_lanes[2*LANE_BITS +: LANE_BITS]),
    .drain_lane_valid (drain_lane_valid[2]),
    .ctl_clear        (ctl_clear),
    .ctl_ready        (tile_ready[2]),
    .ctl_last_done    (tile_last_done[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32])
  );

  // tile 3
  gridder_tile u_tile3 (
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .tile_id          (2'd3),
    .bcast_valid      (tile_bcast_valid[3]),
    .bcast_first      (tile_bcast_first[3]),
    .bcast_last       (tile_bcast_last[3]),
    .bcast_slot       (tile_bcast_slot[3]),
    .bcast_row        (tile_bcast_row[3]),
    .bcast_row_ok     (tile_bcast_row_ok[3]),
    .bcast_origin     (tile_bcast_origin[3]),
    .bcast_taps       (tile_bcast_taps[3]),
    .bcast_products   (tile_bcast_products[3]),
    .drain_step       (drain_step),
    .drain_term       (drain_term),
    .drain_row        (drain_row),
    .drain_group      (drain_group),
    .drain_lane       (drain_lanes[3*LANE_BITS +: LANE_BITS]),
    .drain_lane_valid (drain_lane_valid[3]),
    .ctl_clear        (ctl_clear),
    .ctl_ready        (tile_ready[3]),
    .ctl_last_done    (tile_last_done[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40])
  );

  // core control
  gridder_core_ctrl u_core_ctrl (
    .core_clk        (core_clock),
    .core_rst_n      (core_reset_n),
    .core_hold       (core_hold),
    .tile_ready      (tile_ready),
    .tile_last_done  (tile_last_done),
    .ctl_clear       (ctl_clear),
    .drain_start     (drain_start),
    .drain_abort     (drain_abort),
    .drain_finished  (drain_finished),
    .ctl_stop        (ctl_stop),
    .ctl_tiles_ready (ctl_tiles_ready),
    .ctl_drain_done  (ctl_drain_done),
    .core_ready      (core_ready)
  );

  // drain controller, FIFO write side
  gridder_drain_ctrl u_drain_ctrl (
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n),
    .core_hold          (core_hold),
    .scan_en            (scan_en),
    .start              (drain_start),
    .abort              (drain_abort),
    .finished           (drain_finished),
    .step               (drain_step),
    .step_term          (drain_term),
    .step_row           (drain_row),
    .step_group         (drain_group),
    .lane_valid         (drain_lane_valid),
    .lane_data          (drain_lanes),
    .write_enable       (fifo_write_enable),
    .write_address      (fifo_write_address),
    .write_data         (fifo_write_data),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (read_pointer_gray)
  );

  // drain FIFO, one macro per lane
  gridder_drain_ram u_drain_ram0 (
    .write_clk     (core_clock),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[0*LANE_BITS +: LANE_BITS]),
    .read_clk      (fabric_clock),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[0*LANE_BITS +: LANE_BITS])
  );

  gridder_drain_ram u_drain_ram1 (
    .write_clk     (core_clock),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[1*LANE_BITS +: LANE_BITS]),
    .read_clk      (fabric_clock),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[1*LANE_BITS +: LANE_BITS])
  );

  gridder_drain_ram u_drain_ram2 (
    .write_clk     (core_clock),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[2*LANE_BITS +: LANE_BITS]),
    .read_clk      (fabric_clock),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[2*LANE_BITS +: LANE_BITS])
  );

  gridder_drain_ram u_drain_ram3 (
    .write_clk     (core_clock),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[3*LANE_BITS +: LANE_BITS]),
    .read_clk      (fabric_clock),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[3*LANE_BITS +: LANE_BITS])
  );

  // drain output, FIFO read side
  gridder_drain_output u_drain_output (
    .fabric_clk         (fabric_clock),
    .fabric_rst_n       (fabric_reset_n),
    .fabric_hold        (fabric_hold),
    .core_lost          (core_lost),
    .scan_en            (scan_en),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (read_pointer_gray),
    .read_enable        (fifo_read_enable),
    .read_address       (fifo_read_address),
    .read_data          (fifo_read_data),
    .drain_tdata        (drain_tdata),
    .drain_tvalid       (drain_tvalid),
    .drain_tlast        (drain_tlast),
    .drain_tready       (drain_tready),
    .packet_done        (packet_done),
    .packet_closed      (packet_closed)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;
  assign unused_inputs = ^{vis_tdata[127:RECORD_BITS], scan_in[TOP_SCAN_CHAINS-1:0]};

  // The checks start at the first reset, because the state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // broadcast latency share
  for (genvar k = 0; k < TILES; k++) begin : g_latency_check
    bcast_latency: assert property (@(posedge core_clock) disable iff (!core_reset_n || !reset_seen)
      (tile_bcast_first[k] && tile_bcast_valid[k]) == $past(frontend_bcast_first && frontend_bcast_valid, TOP_LATENCY));
  end

endmodule
