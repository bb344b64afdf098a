// AHB-Lite slave and register file
//
// Every transfer is decoded in its address phase straight into the response flops, so
// fabric-side registers answer with no wait state and read data comes from hrdata's own
// flop. A core-side transfer waits in its data phase until the bridge completes it, and
// ends with ERROR if the core leaves service first.
module gridder_ahb_slave
  import gridder_pkg::*;
(
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,

  // AHB-Lite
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

  // fabric-side registers
  input  logic [3:0]   status,
  input  logic [2:0]   error_next,
  input  logic [15:0]  pll_config,
  output logic [2:0]   error_clear,
  output logic         pll_write,

  // core-side access
  input  logic         service,
  output logic         core_wait,
  output logic         core_write,
  output logic [1:0]   core_sel,
  output logic [7:0]   core_index,
  output logic [1:0]   core_word,
  output logic [127:0] core_wdata,
  input  logic         core_done,
  input  logic [31:0]  core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4752_4400 + TERMS;

  logic        transfer;
  logic        unused_htrans;
  logic        word_access;
  logic        register_space;
  logic        kernel_space;
  logic        weight_space;
  logic [2:0]  offset;
  logic [1:0]  word;
  logic [15:0] pll_next;

  logic        mapped;
  logic        core_access;
  logic        fault;
  logic [31:0] read_value;
  logic        error_hit;
  logic        pll_hit;
  logic [2:0]  staging_hit;
  logic [1:0]  access_sel;
  logic [7:0]  access_index;
  logic [1:0]  access_word;

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        core_wait_q;
  logic        error_write_q;
  logic        pll_write_q;
  logic [2:0]  staging_write_q;
  logic        write_q;
  logic [1:0]  sel_q;
  logic [7:0]  index_q;
  logic [1:0]  word_q;
  logic [95:0] staging;

  // address phase, NONSEQ and SEQ alike
  assign transfer       = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign unused_htrans  = ahb_htrans[0];
  assign word_access    = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign register_space = ahb_haddr[13:5] == '0;
  assign kernel_space   = ahb_haddr[13:12] == 2'b01;
  assign weight_space   = ahb_haddr[13:10] == 4'b1000;
  assign offset         = ahb_haddr[4:2];
  assign word           = ahb_haddr[3:2];

  // a read in this address phase sees the write of the data phase beside it
  assign pll_next = pll_write_q ? ahb_hwdata[15:0] : pll_config;

  // decode
  always_comb begin
    mapped       = 1'b0;
    core_access  = 1'b0;
    read_value   = '0;
    error_hit    = 1'b0;
    pll_hit      = 1'b0;
    staging_hit  = '0;
    access_sel   = TABLE_KERNEL;
    access_index = ahb_haddr[11:4];
    access_word  = word;
    if (register_space) begin
      case (offset)
        3'd0: begin
          mapped     = 1'b1;
          read_value = ID_VALUE;
        end
        3'd1: begin
          mapped     = 1'b1;
          read_value = {28'd0, status};
        end
        3'd2: begin
          mapped     = 1'b1;
          read_value = {29'd0, error_next};
          error_hit  = 1'b1;
        end
        3'd3: begin
          mapped     = 1'b1;
          read_value = {16'd0, pll_next};
          pll_hit    = 1'b1;
        end
        3'd4, 3'd5: begin
          mapped       = 1'b1;
          core_access  = !ahb_hwrite;
          access_sel   = TABLE_STATUS;
          access_index = {7'd0, offset[0]};
          access_word  = 2'd0;
        end
        default: begin
        end
      endcase
    end else if (kernel_space) begin
      mapped      = 1'b1;
      core_access = !ahb_hwrite || word == 2'd3;
      for (int w = 0; w < 3; w++) begin
        staging_hit[w] = ahb_hwrite && word == 2'(w);
      end
    end else if (weight_space) begin
      mapped       = 1'b1;
      core_access  = 1'b1;
      access_sel   = TABLE_WEIGHT;
      access_index = ahb_haddr[9:2];
      access_word  = 2'd0;
    end
    fault = !word_access || !mapped || (core_access && !service);
  end

  // response
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      hreadyout_q     <= 1'b1;
      hresp_q         <= 1'b0;
      hrdata_q        <= '0;
      core_wait_q     <= 1'b0;
      error_write_q   <= 1'b0;
      pll_write_q     <= 1'b0;
      staging_write_q <= '0;
    end else begin
      error_write_q   <= 1'b0;
      pll_write_q     <= 1'b0;
      staging_write_q <= '0;
      if (core_wait_q) begin
        if (!service) begin
          core_wait_q <= 1'b0;
          hresp_q     <= 1'b1;
        end else if (core_done) begin
          core_wait_q <= 1'b0;
          hreadyout_q <= 1'b1;
          hrdata_q    <= write_q ? '0 : core_rdata;
        end
      end else if (!hreadyout_q) begin
        hreadyout_q <= 1'b1;
      end else if (transfer) begin
        hreadyout_q <= !(fault || core_access);
        hresp_q     <= fault;
        core_wait_q <= !fault && core_access;
        // read_value is zero outside the registers that answer at once,
        // and there fault is only a bad size or alignment, so the address
        // map's decode stays off the 32 read data bits
        hrdata_q    <= (!word_access || ahb_hwrite) ? '0 : read_value;
        if (!fault && ahb_hwrite) begin
          error_write_q   <= error_hit;
          pll_write_q     <= pll_hit;
          staging_write_q <= staging_hit;
        end
      end else begin
        hresp_q <= 1'b0;
      end
    end
  end

  // core access fields, held through the data phase
  always_ff @(posedge fabric_clk) begin
    if (transfer && hreadyout_q) begin
      write_q <= ahb_hwrite;
      sel_q   <= access_sel;
      index_q <= access_index;
      word_q  <= access_word;
    end
  end

  // kernel staging words 0 to 2
  for (genvar w = 0; w < 3; w++) begin : g_staging
    logic        staging_clk;
    logic [31:0] staging_q;

    gridder_clock_gate u_gate (
      .clk         (fabric_clk),
      .enable      (staging_write_q[w]),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging_q <= ahb_hwdata;
    end

    assign staging[32*w +: 32] = staging_q;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  assign error_clear = error_write_q ? ahb_hwdata[2:0] : 3'd0;
  assign pll_write   = pll_write_q;

  // A weight write carries its word in bits 31:0, and the bits above are not read.
  assign core_wait  = core_wait_q;
  assign core_write = write_q;
  assign core_sel   = sel_q;
  assign core_index = index_q;
  assign core_word  = word_q;
  assign core_wdata = {ahb_hwdata, staging[95:32], sel_q == TABLE_KERNEL ? staging[31:0] : ahb_hwdata};

endmodule
