// Front end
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
endmodule
