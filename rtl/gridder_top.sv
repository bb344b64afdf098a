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
endmodule
