// Broadcast bus output register
//
// Bus cycle c of a visibility is loaded in s9+c and shown in s10+c. The issue
// register is refilled in s16, so the origins and TLAST are copied into a
// broadcast register when row 0 is loaded. Cu needs no copy because its own
// register is not reloaded before s21, after the last tap load in s17.
module gridder_frontend_broadcast
  import gridder_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,

  input  logic [3:0]                      stage,
  input  logic                            issue_valid,
  input  logic [7:0]                      u_origin,
  input  logic [7:0]                      v_origin,
  input  logic                            record_last,
  input  logic [TAPS*COEF_BITS-1:0]       kernel_data,
  input  logic [BCAST_PRODUCT_BITS-1:0]   bus_products,

  output logic                            bcast_valid,
  output logic                            bcast_first,
  output logic                            bcast_last,
  output logic                            bcast_slot,
  output logic [4:0]                      bcast_row,
  output logic                            bcast_row_ok,
  output logic [7:0]                      bcast_origin,
  output logic [BCAST_TAP_BITS-1:0]       bcast_taps,
  output logic [BCAST_PRODUCT_BITS-1:0]   bcast_products
);

  logic [TAPS*COEF_BITS-1:0] column_taps_q;
  logic                      column_taps_clk;
  logic [3:0]                bus_cycle;
  logic                      first_load;
  logic                      active_q;
  logic                      last_q;
  logic [7:0]                row_origin_q;
  logic                      broadcast_clk;
  logic                      load_valid;
  logic [7:0]                row_origin;
  logic [8:0]                row_sum;
  logic                      taps_load;
  logic                      taps_clk;
  logic                      products_clk;

  // column taps Cu, registered in s5
  gridder_clock_gate u_column_taps_gate (
    .clk         (core_clk),
    .enable      (issue_valid && stage == 4'd5),
    .test_enable (scan_en),
    .gated_clk   (column_taps_clk)
  );

  always_ff @(posedge column_taps_clk) begin
    column_taps_q <= kernel_data;
  end

  // bus cycle loaded in this cycle
  assign bus_cycle = stage + 4'd7;
  assign first_load = bus_cycle == 4'd0;

  // broadcast register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active_q <= 1'b0;
    end else if (first_load) begin
      active_q <= issue_valid;
    end
  end

  gridder_clock_gate u_broadcast_gate (
    .clk         (core_clk),
    .enable      (first_load && issue_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    last_q <= record_last;
    row_origin_q <= v_origin;
    bcast_origin <= u_origin;
  end

  // row and control fields
  assign load_valid = first_load ? issue_valid : active_q;
  assign row_origin = first_load ? v_origin : row_origin_q;
  assign row_sum = {row_origin[7], row_origin} + {6'b000000, bus_cycle[2:0]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bcast_valid <= 1'b0;
      bcast_first <= 1'b0;
      bcast_last <= 1'b0;
      bcast_slot <= 1'b0;
      bcast_row <= '0;
      bcast_row_ok <= 1'b0;
    end else begin
      bcast_valid <= load_valid;
      bcast_first <= load_valid && first_load;
      bcast_last <= load_valid && bus_cycle == 4'd15 && last_q;
      bcast_slot <= bus_cycle[3];
      bcast_row <= row_sum[4:0];
      bcast_row_ok <= row_sum[8:5] == 4'b0000;
    end
  end

  // taps for slot 0 in c = 0, slot 1 in c = 8
  assign taps_load = load_valid && bus_cycle[2:0] == 3'd0;

  gridder_clock_gate u_taps_gate (
    .clk         (core_clk),
    .enable      (taps_load),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    if (bus_cycle[3]) begin
      bcast_taps <= column_taps_q[TAPS*COEF_BITS-1:BCAST_TAP_BITS];
    end else begin
      bcast_taps <= column_taps_q[BCAST_TAP_BITS-1:0];
    end
  end

  // row products
  gridder_clock_gate u_products_gate (
    .clk         (core_clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (products_clk)
  );

  always_ff @(posedge products_clk) begin
    bcast_products <= bus_products;
  end

endmodule
