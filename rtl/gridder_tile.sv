// Accumulator tile
module gridder_tile
  import gridder_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [1:0]                    tile_id,

  // broadcast
  input  logic                          bcast_valid,
  input  logic                          bcast_first,
  input  logic                          bcast_last,
  input  logic                          bcast_slot,
  input  logic [4:0]                    bcast_row,
  input  logic                          bcast_row_ok,
  input  logic [7:0]                    bcast_origin,
  input  logic [BCAST_TAP_BITS-1:0]     bcast_taps,
  input  logic [BCAST_PRODUCT_BITS-1:0] bcast_products,

  // drain
  input  logic                          drain_step,
  input  logic [1:0]                    drain_term,
  input  logic [4:0]                    drain_row,
  input  logic [2:0]                    drain_group,
  output logic [63:0]                   drain_lane,
  output logic                          drain_lane_valid,

  // control
  input  logic                          ctl_clear,
  output logic                          ctl_ready,
  output logic                          ctl_last_done,

  // scan
  input  logic                          scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out
);

  // Pipeline, relative to the cycle c0 in which a broadcast cycle is at the
  // ports: c0 input register, c1 decode and tap select, c2 and c3 multiply,
  // c4 bank read, c5 read data registered and forwarding compare, c6 add,
  // c7 bank write, c8 history. A signal named _cN is valid in cycle cN.

  localparam int LANES = 2 * TERMS;
  localparam int PRODUCT_WIDTH = PRODUCT_BITS + COEF_BITS;
  localparam int TAP_BITS = PRODUCT_WIDTH - TAP_SHIFT;

  // ready and clear
  logic                                 clear_active;
  logic [BANK_ADDR_BITS-1:0]            clear_address;

  // decoded tap
  logic                                 first_c2;
  logic                                 last_c2;
  logic                                 tap_valid_c2;
  logic                                 bank_c2;
  logic [BANK_ADDR_BITS-1:0]            address_c2;
  logic [LANES-1:0][COEF_BITS-1:0]      coef_c2;
  logic [BCAST_PRODUCT_BITS-1:0]        products_c2;

  // tap pipeline
  logic                                 first_c3;
  logic                                 first_c4;
  logic                                 first_c5;
  logic                                 first_c6;
  logic                                 first_c7;
  logic                                 last_c3;
  logic                                 last_c4;
  logic                                 last_c5;
  logic                                 last_c6;
  logic                                 last_c7;
  logic                                 tap_valid_c3;
  logic                                 tap_valid_c4;
  logic                                 tap_valid_c5;
  logic                                 tap_valid_c6;
  logic                                 tap_valid_c7;
  logic                                 tap_valid_c8;
  logic                                 bank_c3;
  logic                                 bank_c4;
  logic                                 bank_c5;
  logic                                 bank_c6;
  logic                                 bank_c7;
  logic                                 bank_c8;
  logic [BANK_ADDR_BITS-1:0]            address_c3;
  logic [BANK_ADDR_BITS-1:0]            address_c4;
  logic [BANK_ADDR_BITS-1:0]            address_c5;
  logic [BANK_ADDR_BITS-1:0]            address_c6;
  logic [BANK_ADDR_BITS-1:0]            address_c7;
  logic [BANK_ADDR_BITS-1:0]            address_c8;

  // gated clocks
  logic                                 clk_multiply;
  logic                                 clk_c5;
  logic                                 clk_c6;
  logic                                 clk_c8;
  logic                                 clk_c9;

  // lanes: lane 2*t is the real part of term t, lane 2*t+1 the imaginary part
  logic [LANES-1:0][PRODUCT_WIDTH-1:0]  product_c4;
  logic [LANES-1:0][ACC_BITS-1:0]       read_c5;
  logic [LANES-1:0][3:0]                select_c6;
  logic [LANES-1:0][ACC_BITS-1:0]       sum_c7;

  // drain
  logic                                 drain_d1;
  logic [2:0]                           drain_bank_d1;
  logic [BANK_ADDR_BITS-1:0]            drain_address_d1;

  // bank ports
  logic [BANKS-1:0]                     read_enable;
  logic [BANK_ADDR_BITS-1:0]            read_address;
  logic [BANKS-1:0][63:0]               read_data;
  logic [BANKS-1:0]                     write_enable;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] write_address;
  logic [BANKS-1:0][63:0]               write_data;

  // scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_SCAN_CHAINS-1:0]          scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // clear sequencer and ready

  gridder_tile_clear u_clear (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .clear         (ctl_clear),
    .ready         (ctl_ready),
    .clear_active  (clear_active),
    .clear_address (clear_address)
  );

  // c0 input register, c1 decode and tap select

  gridder_tile_decode u_decode (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tile_id        (tile_id),
    .ready          (ctl_ready),
    .bcast_valid    (bcast_valid),
    .bcast_first    (bcast_first),
    .bcast_last     (bcast_last),
    .bcast_slot     (bcast_slot),
    .bcast_row      (bcast_row),
    .bcast_row_ok   (bcast_row_ok),
    .bcast_origin   (bcast_origin),
    .bcast_taps     (bcast_taps),
    .bcast_products (bcast_products),
    .first_c2       (first_c2),
    .last_c2        (last_c2),
    .tap_valid_c2   (tap_valid_c2),
    .bank_c2        (bank_c2),
    .address_c2     (address_c2),
    .coef_c2        (coef_c2),
    .products_c2    (products_c2)
  );

  // tap pipeline: valid, first and last are reset; bank and address are not

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_c3 <= 1'b0;
      first_c4 <= 1'b0;
      first_c5 <= 1'b0;
      first_c6 <= 1'b0;
      first_c7 <= 1'b0;
      last_c3 <= 1'b0;
      last_c4 <= 1'b0;
      last_c5 <= 1'b0;
      last_c6 <= 1'b0;
      last_c7 <= 1'b0;
      ctl_last_done <= 1'b0;
      tap_valid_c3 <= 1'b0;
      tap_valid_c4 <= 1'b0;
      tap_valid_c5 <= 1'b0;
      tap_valid_c6 <= 1'b0;
      tap_valid_c7 <= 1'b0;
      tap_valid_c8 <= 1'b0;
    end else begin
      first_c3 <= first_c2;
      first_c4 <= first_c3;
      first_c5 <= first_c4;
      first_c6 <= first_c5;
      first_c7 <= first_c6;
      last_c3 <= last_c2;
      last_c4 <= last_c3;
      last_c5 <= last_c4;
      last_c6 <= last_c5;
      last_c7 <= last_c6;
      ctl_last_done <= last_c7;
      tap_valid_c3 <= tap_valid_c2;
      tap_valid_c4 <= tap_valid_c3;
      tap_valid_c5 <= tap_valid_c4;
      tap_valid_c6 <= tap_valid_c5;
      tap_valid_c7 <= tap_valid_c6;
      tap_valid_c8 <= tap_valid_c7;
    end
  end

  always_ff @(posedge core_clk) begin
    bank_c3 <= bank_c2;
    bank_c4 <= bank_c3;
    bank_c5 <= bank_c4;
    bank_c6 <= bank_c5;
    bank_c7 <= bank_c6;
    bank_c8 <= bank_c7;
    address_c3 <= address_c2;
    address_c4 <= address_c3;
    address_c5 <= address_c4;
    address_c6 <= address_c5;
    address_c7 <= address_c6;
    address_c8 <= address_c7;
  end

  // c2, c3: tap multiply P_t * Cu, one multiplier per lane

  gridder_clock_gate u_gate_multiply (
    .clk         (core_clk),
    .enable      (tap_valid_c2 || tap_valid_c3),
    .test_enable (scan_en),
    .gated_clk   (clk_multiply)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_multiply
    gridder_multiply #(
      .A_BITS (PRODUCT_BITS),
      .B_BITS (COEF_BITS)
    ) u_multiply (
      .clk     (clk_multiply),
      .a       (products_c2[lane*PRODUCT_BITS +: PRODUCT_BITS]),
      .b       (coef_c2[lane]),
      .product (product_c4[lane])
    );
  end

  // c4 bank read (a drain step in d1 takes the read port instead)

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_enable
    assign read_enable[bank] = drain_d1 ? (drain_bank_d1 == 3'(bank)) : (tap_valid_c4 && (bank_c4 == 1'(bank % 2)));
  end

  assign read_address = drain_d1 ? drain_address_d1 : address_c4;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    gridder_bank_ram u_bank (
      .clk           (core_clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address[bank]),
      .write_data    (write_data[bank])
    );
  end

  // c5 read data and forwarding compare, c6 add, history to c9

  // term t reads bank 2*t + u[2]
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign read_c5[lane] = bank_c5 ? read_data[2*(lane/2)+1][32*(lane%2) +: 32] : read_data[2*(lane/2)][32*(lane%2) +: 32];
  end

  gridder_tile_forward #(
    .LANES (LANES)
  ) u_forward (
    .clk        (core_clk),
    .bank_c5    (bank_c5),
    .address_c5 (address_c5),
    .valid_c6   (tap_valid_c6),
    .bank_c6    (bank_c6),
    .address_c6 (address_c6),
    .valid_c7   (tap_valid_c7),
    .bank_c7    (bank_c7),
    .address_c7 (address_c7),
    .valid_c8   (tap_valid_c8),
    .bank_c8    (bank_c8),
    .address_c8 (address_c8),
    .select_c6  (select_c6)
  );

  gridder_clock_gate u_gate_c5 (
    .clk         (core_clk),
    .enable      (tap_valid_c4),
    .test_enable (scan_en),
    .gated_clk   (clk_c5)
  );

  gridder_clock_gate u_gate_c6 (
    .clk         (core_clk),
    .enable      (tap_valid_c5),
    .test_enable (scan_en),
    .gated_clk   (clk_c6)
  );

  gridder_clock_gate u_gate_c8 (
    .clk         (core_clk),
    .enable      (tap_valid_c7),
    .test_enable (scan_en),
    .gated_clk   (clk_c8)
  );

  gridder_clock_gate u_gate_c9 (
    .clk         (core_clk),
    .enable      (tap_valid_c8),
    .test_enable (scan_en),
    .gated_clk   (clk_c9)
  );

  // A_t = product >>> TAP_SHIFT, sign-extended in the lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gridder_tile_lane #(
      .TAP_BITS (TAP_BITS)
    ) u_lane (
      .clk       (core_clk),
      .clk_c5    (clk_c5),
      .clk_c6    (clk_c6),
      .clk_c8    (clk_c8),
      .clk_c9    (clk_c9),
      .tap_c4    (product_c4[lane][PRODUCT_WIDTH-1:TAP_SHIFT]),
      .read_c5   (read_c5[lane]),
      .select_c6 (select_c6[lane]),
      .sum_c7    (sum_c7[lane])
    );
  end

  // c7 bank write, drain and clear writes

  gridder_tile_write u_write (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .clear_active     (clear_active),
    .clear_address    (clear_address),
    .drain_d1         (drain_d1),
    .drain_bank_d1    (drain_bank_d1),
    .drain_address_d1 (drain_address_d1),
    .tap_valid_c6     (tap_valid_c6),
    .tap_bank_c6      (bank_c6),
    .tap_address_c6   (address_c6),
    .sum_c7           (sum_c7),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  gridder_tile_drain u_drain (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .drain_step       (drain_step),
    .drain_term       (drain_term),
    .drain_row        (drain_row),
    .drain_group      (drain_group),
    .step_d1          (drain_d1),
    .bank_d1          (drain_bank_d1),
    .address_d1       (drain_address_d1),
    .read_data        (read_data),
    .drain_lane       (drain_lane),
    .drain_lane_valid (drain_lane_valid)
  );

  // latency of bcast_first to its write stage, both ways
  logic       write_first;
  logic [3:0] run_cycles;

  assign write_first = first_c7;

  // The converse check skips broadcast cycles whose pipeline was reset on the way.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      run_cycles <= '0;
    end else if (run_cycles != 4'hf) begin
      run_cycles <= run_cycles + 1'b1;
    end
  end

  // The checks start at the first reset, because the state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_first_write_latency : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !write_first || $past(bcast_valid && bcast_first, TILE_LATENCY)
  );

  a_first_taken_latency : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !((run_cycles >= 4'(TILE_LATENCY)) && $past(bcast_valid && bcast_first && ctl_ready, TILE_LATENCY)) || write_first
  );

endmodule
