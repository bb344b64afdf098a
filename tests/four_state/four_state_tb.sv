// Four-state check of the top's outputs after a power-up reset
`timescale 1ns / 1ps

module four_state_tb;

  import gridder_pkg::*;

  localparam int LOCK_TIMEOUT_CYCLES = 5000;
  localparam int CHECK_CYCLES = 4000;
  localparam int READY_CYCLES = 1000;
  localparam int OUTPUTS = 7;

  logic fabric_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.5 fabric_clk = ~fabric_clk;
  always #5 ref_clk = ~ref_clk;

  logic                   ahb_hsel = 1'b0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic                   ahb_hwrite = 1'b0;
  logic                   ahb_hready = 1'b1;
  logic [255:0]           drain_tdata;
  logic                   drain_tvalid;
  logic                   drain_tlast;
  logic                   vis_tready;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Every input other than a clock or a reset stays at its idle value.
  gridder_top dut (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .core_rst_n    (core_rst_n),
    .ref_clk       (ref_clk),
    .vis_tdata     (128'd0),
    .vis_tvalid    (1'b0),
    .vis_tlast     (1'b0),
    .vis_tready    (vis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (14'd0),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .drain_tdata   (drain_tdata),
    .drain_tvalid  (drain_tvalid),
    .drain_tlast   (drain_tlast),
    .drain_tready  (1'b0),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // AHB read data phase, from the address phase
  logic read_data_phase = 1'b0;
  always @(posedge fabric_clk) begin
    if (ahb_hreadyout === 1'b1) begin
      read_data_phase <= ahb_hsel && ahb_htrans[1] && ahb_hready && !ahb_hwrite;
    end
  end

  bit checking = 1'b0;
  int checked_cycles = 0;
  int drain_qualified = 0;
  int read_qualified = 0;
  int passed = 0;
  int failed = 0;
  int ready_cycle = -1;
  string names [OUTPUTS] = '{"vis_tready", "ahb_hreadyout", "ahb_hresp", "drain_tvalid", "drain_tlast",
                             "drain_tdata", "ahb_hrdata"};
  int unknown [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0};

  task automatic note(input int index, input bit bad);
    if (bad) begin
      if (unknown[index] == 0) begin
        $display("%0t ps: %0s is unknown", $time, names[index]);
      end
      unknown[index]++;
    end
  endtask

  // Outputs are flops on the rising fabric edge, so they are sampled on the falling one.
  always @(negedge fabric_clk) begin
    if (checking) begin
      checked_cycles++;
      note(0, $isunknown(vis_tready));
      note(1, $isunknown(ahb_hreadyout));
      note(2, $isunknown(ahb_hresp));
      note(3, $isunknown(drain_tvalid));
      note(4, $isunknown(drain_tlast));

      // Data outputs are excluded only while their qualifiers are 0. An
      // unknown qualifier counts as high.
      note(5, drain_tvalid !== 1'b0 && $isunknown(drain_tdata));
      if (drain_tvalid !== 1'b0) begin
        drain_qualified++;
      end
      note(6, read_data_phase && ahb_hreadyout !== 1'b0 && $isunknown(ahb_hrdata));
      if (read_data_phase && ahb_hreadyout !== 1'b0) begin
        read_qualified++;
      end
    end
  end

  initial begin
    int waited;

    // Both resets are held from time zero until the PLL locks, as at power-up.
    waited = 0;
    while (dut.pll_lock !== 1'b1 && waited < LOCK_TIMEOUT_CYCLES) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (dut.pll_lock !== 1'b1) begin
      $display("fail PLL lock: not seen within %0d fabric cycles of reset", LOCK_TIMEOUT_CYCLES);
      failed++;
    end else begin
      $display("pass PLL lock: after %0d fabric cycles with both resets asserted", waited);
      passed++;
    end

    // Checking starts with the resets still asserted, once they have acted in both domains.
    repeat (16) @(posedge fabric_clk);
    checking = 1'b1;
    $display("%0t ps: checking starts, both resets asserted", $time);
    repeat (16) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    $display("%0t ps: resets released", $time);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge fabric_clk);
      if (ready_cycle < 0 && vis_tready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
    checking = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("pass %0s: never X or Z", names[index]);
        passed++;
      end else begin
        $display("fail %0s: X or Z in %0d of %0d cycles", names[index], unknown[index], checked_cycles);
        failed++;
      end
    end

    // A design that stays in reset would pass the checks above, so leaving
    // reset is checked as well: the handshake and the grid clear take well
    // under READY_CYCLES.
    if (ready_cycle >= 0 && ready_cycle < READY_CYCLES) begin
      $display("pass leaving reset: vis_tready rises %0d fabric cycles after the resets are released", ready_cycle);
      passed++;
    end else begin
      $display("fail leaving reset: vis_tready %0s within %0d fabric cycles after the resets are released",
               ready_cycle < 0 ? "never rises" : "rises late", READY_CYCLES);
      failed++;
    end
    $display("four_state_tb: %0d fabric cycles checked, drain_tdata qualified in %0d, ahb_hrdata in %0d",
             checked_cycles, drain_qualified, read_qualified);
    $display("four_state_tb: at the end vis_tready %b, ahb_hreadyout %b, drain_tvalid %b",
             vis_tready, ahb_hreadyout, drain_tvalid);
    $display("four_state_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
