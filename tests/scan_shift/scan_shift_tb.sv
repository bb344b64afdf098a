// Scan shift through every chain of one placed level (define GRIDDER_TILE, GRIDDER_FRONTEND or GRIDDER_TOP)
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef GRIDDER_TOP
  localparam int CHAINS = 48;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_LENGTH = 500;
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN = 128;
  localparam int MIN_COMPARED = 32;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 scan_clk = ~scan_clk;

  // design in shift mode, every other input idle
`ifdef GRIDDER_TILE
  gridder_tile dut (
    .core_clk         (scan_clk),
    .core_rst_n       (1'b1),
    .tile_id          (2'd0),
    .bcast_valid      (1'b0),
    .bcast_first      (1'b0),
    .bcast_last       (1'b0),
    .bcast_slot       (1'b0),
    .bcast_row        (5'd0),
    .bcast_row_ok     (1'b0),
    .bcast_origin     (8'd0),
    .bcast_taps       (64'd0),
    .bcast_products   (108'd0),
    .drain_step       (1'b0),
    .drain_term       (2'd0),
    .drain_row        (5'd0),
    .drain_group      (3'd0),
    .drain_lane       (),
    .drain_lane_valid (),
    .ctl_clear        (1'b0),
    .ctl_ready        (),
    .ctl_last_done    (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`elsif GRIDDER_FRONTEND
  gridder_frontend dut (
    .core_clk              (scan_clk),
    .fabric_clk            (scan_clk),
    .core_rst_n            (1'b1),
    .fabric_rst_n          (1'b1),
    .vis_tdata             (72'd0),
    .vis_tvalid            (1'b0),
    .vis_tlast             (1'b0),
    .vis_tready            (),
    .ctl_fabric_hold       (1'b0),
    .ctl_fabric_reset_next (1'b0),
    .ctl_accept            (1'b0),
    .ctl_core_lost         (1'b0),
    .ctl_subgrid_open      (),
    .ctl_tlast_taken       (),
    .ctl_core_hold         (1'b0),
    .ctl_stop              (1'b0),
    .ctl_tiles_ready       (1'b0),
    .ctl_drain_done        (1'b0),
    .tbl_req               (1'b0),
    .tbl_write             (1'b0),
    .tbl_sel               (2'd0),
    .tbl_index             (8'd0),
    .tbl_wdata             (128'd0),
    .tbl_ack               (),
    .tbl_rdata             (),
    .bcast_valid           (),
    .bcast_first           (),
    .bcast_last            (),
    .bcast_slot            (),
    .bcast_row             (),
    .bcast_row_ok          (),
    .bcast_origin          (),
    .bcast_taps            (),
    .bcast_products        (),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );
`elsif GRIDDER_TOP
  // Functional clocks are held low, so only the test_mode path of each mux can clock a register.
  gridder_top dut (
    .fabric_clk       (1'b0),
    .fabric_rst_n     (1'b1),
    .core_rst_n       (1'b1),
    .ref_clk          (1'b0),
    .vis_tdata        (128'd0),
    .vis_tvalid       (1'b0),
    .vis_tlast        (1'b0),
    .vis_tready       (),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (14'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .ahb_hrdata       (),
    .drain_tdata      (),
    .drain_tvalid     (),
    .drain_tlast      (),
    .drain_tready     (1'b0),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`else
  initial $fatal(1, "scan_shift_tb: no level defined");
`endif

  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles;
  int passed = 0;
  int failed = 0;

  // expected chains, one "chain length inversions" line each
  task automatic read_chains(input string path);
    int file;
    int chain;
    int length;
    int inversions;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("fail chains file %s cannot be read", path);
      failed++;
      return;
    end
    while ($fscanf(file, "%d %d %d", chain, length, inversions) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        expected_length[chain] = length;
        expected_parity[chain] = inversions % 2;
      end
    end
    $fclose(file);
  endtask

  // delay and polarity at which the output follows the pattern, delay 0 if none
  task automatic measure(input int chain, output int delay, output int parity);
    delay = 0;
    parity = 0;
    for (int candidate = 1; candidate + MIN_COMPARED <= cycles && delay == 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay == 0; polarity++) begin
        bit follows = 1'b1;
        for (int i = candidate - 1; i < cycles && follows; i++) begin
          if (observed[chain][i] !== (pattern[chain][i - candidate + 1] ^ polarity[0])) begin
            follows = 1'b0;
          end
        end
        if (follows) begin
          delay = candidate;
          parity = polarity;
        end
      end
    end
  endtask

  initial begin
    string chains_path;
    int longest;
    int unsigned state;

    for (int k = 0; k < CHAINS; k++) begin
      expected_length[k] = 0;
      expected_parity[k] = 0;
    end
    if (!$value$plusargs("chains=%s", chains_path)) begin
      chains_path = "chains.txt";
    end
    read_chains(chains_path);

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = expected_length[k] > longest ? expected_length[k] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      cycles = MAX_CYCLES;
    end

    // xorshift pattern, its own seed per chain
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9e3779b9 * (k + 1);
      for (int i = 0; i < cycles; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][i] = state[0];
      end
    end

    // Inputs change on the falling edge, and each output bit is taken just
    // before the next input change, one falling edge after its shift.
    for (int i = 0; i <= cycles; i++) begin
      @(negedge scan_clk);
      if (i > 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          observed[k][i - 1] = scan_out[k];
        end
      end
      if (i < cycles) begin
        for (int k = 0; k < CHAINS; k++) begin
          scan_in[k] = pattern[k][i];
        end
      end
    end

    // compare
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      int parity;
      int measured;
      int measured_parity;
      int mismatches;
      int unknown;
      string measured_text;

      length = expected_length[k];
      parity = expected_parity[k];
      mismatches = 0;
      unknown = 0;
      if (length > 0) begin
        for (int i = length - 1; i < cycles; i++) begin
          if (observed[k][i] === 1'bx || observed[k][i] === 1'bz) begin
            unknown++;
          end else if (observed[k][i] !== (pattern[k][i - length + 1] ^ parity[0])) begin
            mismatches++;
          end
        end
      end
      measure(k, measured, measured_parity);
      if (measured == 0) begin
        measured_text = "no delay that fits";
      end else begin
        measured_text = $sformatf("%0d %0s", measured, measured_parity ? "inverting" : "non-inverting");
      end

      if (length == 0) begin
        $display("fail chain %0d: not in the chains file", k);
        failed++;
      end else if (mismatches == 0 && unknown == 0 && measured == length && length <= MAX_LENGTH) begin
        $display("pass chain %0d: length %0d, %0s, %0d bits compared", k, length,
                 parity ? "inverting" : "non-inverting", cycles - length + 1);
        passed++;
      end else begin
        $display("fail chain %0d: expected length %0d %0s (limit %0d), measured %0s, %0d mismatches, %0d unknown of %0d bits",
                 k, length, parity ? "inverting" : "non-inverting", MAX_LENGTH, measured_text,
                 mismatches, unknown, cycles - length + 1);
        failed++;
      end
    end

    $display("scan_shift_tb: %0d chains shifted over %0d cycles, %0d passed, %0d failed", CHAINS, cycles, passed, failed);
    $finish;
  end

endmodule
