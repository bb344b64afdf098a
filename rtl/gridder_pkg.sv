// Lakeshore-GRD shared sizes
package gridder_pkg;

  // Taylor terms, 2 to 4
  localparam int TERMS = 3;

  // subgrid and kernel
  localparam int GRID = 32;
  localparam int TAPS = 8;
  localparam int TILES = 4;
  localparam int PHASES = 256;
  localparam int CHANNELS = 256;

  // number formats
  localparam int SAMPLE_BITS = 16;
  localparam int COEF_BITS = 16;
  localparam int TAYLOR_BITS = 17;
  localparam int PRODUCT_BITS = 18;
  localparam int ACC_BITS = 32;
  localparam int TAYLOR_SHIFT = 15;
  localparam int ROW_SHIFT = 14;
  localparam int TAP_SHIFT = 12;

  // visibility record fields in vis_tdata
  localparam int RECORD_BITS = 72;
  localparam int REAL_LSB = 0;
  localparam int IMAG_LSB = 16;
  localparam int CHANNEL_LSB = 32;
  localparam int U_PHASE_LSB = 40;
  localparam int U_ORIGIN_LSB = 48;
  localparam int V_PHASE_LSB = 56;
  localparam int V_ORIGIN_LSB = 64;

  // broadcast bus
  localparam int BCAST_PRODUCT_BITS = TERMS * 2 * PRODUCT_BITS;
  localparam int BCAST_TAP_BITS = 4 * COEF_BITS;

  // bank layout
  localparam int BANK_WORDS = 128;
  localparam int BANK_ADDR_BITS = 7;
  localparam int BANKS = 2 * TERMS;

  // drain
  localparam int DRAIN_BEATS = TERMS * GRID * 8;
  localparam int DRAIN_FIFO_WORDS = 64;
  localparam int TILE_DRAIN_LATENCY = 3;

  // pipeline shares of the kernel-read to grid-write latency
  localparam int FRONTEND_LATENCY = 6;
  localparam int TOP_LATENCY = 1;
  localparam int TILE_LATENCY = 7;

  // scan chains per level
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int FRONTEND_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + FRONTEND_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS;

  // table access selects on tbl_sel
  localparam logic [1:0] TABLE_KERNEL = 2'd0;
  localparam logic [1:0] TABLE_WEIGHT = 2'd1;
  localparam logic [1:0] TABLE_STATUS = 2'd2;

  // PLL configuration after a full reset: 100 MHz x 180 / 16 = 1.125 GHz
  localparam logic [15:0] PLL_CONFIG_RESET = 16'h00B4;

endpackage
