// Lakeshore-GRD top-level testbench
`timescale 1ns/1ps

module gridder_tb;

  import gridder_pkg::*;
  import gridder_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 16.0 / 18.0;
  localparam real REF_HALF_NS = 5.0;

  // fabric cycles to hold both resets at power-up, so that lock is high before release
  localparam int POWER_UP_CYCLES = 300;

  localparam int RESET_MIN_CYCLES = 4;
  localparam int READY_TIMEOUT = 6000;
  localparam int OUTPUT_TIMEOUT = 20000;

  // clocks and resets
  logic fabric_clk = 0;
  logic ref_clk = 0;
  logic scan_clk = 0;
  logic fabric_rst_n = 1;
  logic core_rst_n = 1;

  // visibility input
  logic [127:0] vis_tdata;
  logic vis_tvalid;
  logic vis_tlast;
  logic vis_tready;

  // AHB-Lite
  logic ahb_hsel;
  logic [13:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // drain output
  logic [255:0] drain_tdata;
  logic drain_tvalid;
  logic drain_tlast;
  logic drain_tready;

  // test
  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic checks_on = 0;

  assign ahb_hready = ahb_hreadyout;

  gridder_top dut (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .core_rst_n    (core_rst_n),
    .ref_clk       (ref_clk),
    .vis_tdata     (vis_tdata),
    .vis_tvalid    (vis_tvalid),
    .vis_tlast     (vis_tlast),
    .vis_tready    (vis_tready),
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
    .drain_tdata   (drain_tdata),
    .drain_tvalid  (drain_tvalid),
    .drain_tlast   (drain_tlast),
    .drain_tready  (drain_tready),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // agents
  gridder_tb_vis_source u_source (
    .clk          (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .tdata        (vis_tdata),
    .tvalid       (vis_tvalid),
    .tlast        (vis_tlast),
    .tready       (vis_tready)
  );

  gridder_tb_drain_sink u_sink (
    .clk          (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .tdata        (drain_tdata),
    .tvalid       (drain_tvalid),
    .tlast        (drain_tlast),
    .tready       (drain_tready)
  );

  gridder_tb_ahb_master u_ahb (
    .clk          (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata)
  );

  // protocol checks
  gridder_tb_ahb_checker u_ahb_check (
    .clk          (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .enable       (checks_on),
    .hsel         (ahb_hsel),
    .htrans       (ahb_htrans),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp)
  );

  gridder_tb_axis_checker #(
    .NAME         ("vis"),
    .WIDTH        (128),
    .PACKET_BEATS (0)
  ) u_vis_check (
    .clk          (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .enable       (checks_on),
    .tdata        (vis_tdata),
    .tvalid       (vis_tvalid),
    .tlast        (vis_tlast),
    .tready       (vis_tready)
  );

  gridder_tb_axis_checker #(
    .NAME         ("drain"),
    .WIDTH        (256),
    .PACKET_BEATS (DRAIN_BEATS)
  ) u_drain_check (
    .clk          (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .enable       (checks_on),
    .tdata        (drain_tdata),
    .tvalid       (drain_tvalid),
    .tlast        (drain_tlast),
    .tready       (drain_tready)
  );

  // clocks
  initial begin
    real period;
    // The fabric clock is 1 ns in every run. Sign-off appends +period_ns with the first
    // clock of the level under test, which is the core clock when a partition is judged
    // through this bench, so the fabric period has a plusarg of its own.
    if ($value$plusargs("fabric_period_ns=%f", period)) period_ns = period;
    forever #(period_ns / 2.0) fabric_clk = ~fabric_clk;
  end

  always #(REF_HALF_NS) ref_clk = ~ref_clk;

  always @(posedge fabric_clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------------------------
  // run state

  string test_name;
  int seed;
  realtime watchdog_ns;

  // edges seen with each reset pin low, and with fabric_rst_n high
  int unsigned fabric_low_edges = 0;
  int unsigned fabric_high_edges = 0;
  int unsigned core_low_edges = 0;

  // Edge 1 is the first to see fabric_rst_n low. The domain enters reset at edge 2 and leaves
  // it at the second edge that sees the pin high, so vis_tready is 0 in every cycle between.
  localparam int FABRIC_SYNC_EDGES = 2;

  // The input stays shut at least through the 128-cycle grid clear, 114 fabric cycles at
  // 1.125 GHz, which follows the reset handshake and so starts after the pin is released.
  localparam int FABRIC_REOPEN_CYCLES = 114;

  // fabric reset state
  bit fabric_shut = 0;
  bit fabric_ready_at_fall = 0;
  bit fabric_shown_across = 0;

  // vis_tready is 0 once either reset has had time to act
  always @(posedge fabric_clk) begin
    fabric_low_edges <= (fabric_rst_n === 1'b0) ? fabric_low_edges + 1 : 0;
    fabric_high_edges <= (fabric_rst_n === 1'b1) ? fabric_high_edges + 1 : 0;
    core_low_edges <= (core_rst_n === 1'b0) ? core_low_edges + 1 : 0;

    // fabric reset
    if (checks_on && fabric_rst_n === 1'b0 && fabric_low_edges == 0) begin
      fabric_ready_at_fall = vis_tready === 1'b1;
      fabric_shown_across = 0;
    end
    if (checks_on && fabric_rst_n === 1'b0 && fabric_low_edges == FABRIC_SYNC_EDGES) begin
      fabric_shown_across = fabric_ready_at_fall && vis_tvalid === 1'b1;
    end
    if (checks_on && fabric_rst_n === 1'b0 && fabric_low_edges >= FABRIC_SYNC_EDGES) fabric_shut = 1;
    if (fabric_shut && vis_tready !== 1'b0) begin
      if (fabric_rst_n !== 1'b1) begin
        fail($sformatf("vis_tready is %b at edge %0d after fabric_rst_n fell, with the fabric domain in reset",
                       vis_tready, fabric_low_edges + 1));
      end else if (fabric_high_edges < FABRIC_SYNC_EDGES) begin
        fail($sformatf("vis_tready is %b at edge %0d after fabric_rst_n rose, with the fabric domain in reset",
                       vis_tready, fabric_high_edges + 1));
      end else if (fabric_high_edges + 1 < FABRIC_REOPEN_CYCLES) begin
        fail($sformatf("vis_tready is %b at edge %0d after fabric_rst_n rose, before the grid clear could end",
                       vis_tready, fabric_high_edges + 1));
      end
      fabric_shut = 0;
    end

    // core reset
    if (checks_on && core_low_edges >= 6 && vis_tready !== 1'b0 && !gridder_tb_scoreboard::input_open
        && !gridder_tb_scoreboard::discarding && !gridder_tb_scoreboard::loss_window) begin
      fail("vis_tready is 1 while core_rst_n is asserted and no subgrid is being discarded");
    end
  end

  // watchdog
  initial begin
    #1;
    while (!finished) begin
      #1000;
      if ($realtime > watchdog_ns) fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // timing

  task automatic cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // just after an edge, where every input is driven
  task automatic after_edge();
    @(posedge fabric_clk);
    #(period_ns * 0.1);
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  function automatic int core_reset_cycles();
    int count;
    count = RESET_MIN_CYCLES;
    while (count * period_ns < RESET_MIN_CYCLES * CORE_PERIOD_NS) count++;
    return count;
  endfunction

  // The pin is driven just after an edge, so the next edge is the first to see it. Lock falls
  // 300 ps after the edge that samples force_unlock, one cycle later.
  function automatic void note_core_loss(bit by_lock = 0);
    gridder_tb_scoreboard::tracker::core_loss();
    in_service = 0;
    loss_seen = 1;
    loss_cycle = cycle + (by_lock ? 2 : 1);
  endfunction

  // fabric_rst_n alone, length in fabric cycles; at once when called just after an edge
  task automatic fabric_reset(int length, bit now = 0);
    if (!now) after_edge();
    gridder_tb_scoreboard::tracker::fabric_reset_begin();
    fabric_rst_n = 0;
    repeat (length) @(posedge fabric_clk);
    #(period_ns * 0.1);
    fabric_rst_n = 1;
    gridder_tb_scoreboard::tracker::fabric_reset_end();
  endtask

  // core_rst_n alone, placed phase_ns after the fabric edge
  task automatic core_reset(int length, real phase_ns = 0.0, bit now = 0);
    if (!now) after_edge();
    #(phase_ns);
    note_core_loss();
    core_rst_n = 0;
    repeat (length) @(posedge fabric_clk);
    #(period_ns * 0.1 + phase_ns);
    core_rst_n = 1;
  endtask

  task automatic both_resets(int length);
    after_edge();
    note_core_loss();
    gridder_tb_scoreboard::tracker::fabric_reset_begin();
    fabric_rst_n = 0;
    core_rst_n = 0;
    repeat (length) @(posedge fabric_clk);
    #(period_ns * 0.1);
    fabric_rst_n = 1;
    core_rst_n = 1;
    gridder_tb_scoreboard::tracker::fabric_reset_end();
  endtask

  task automatic lose_lock(int length);
    after_edge();
    note_core_loss(1);
    gridder_pll_stimulus::force_unlock = 1;
    repeat (length) @(posedge fabric_clk);
    #(period_ns * 0.1);
    gridder_pll_stimulus::force_unlock = 0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // AHB

  task automatic ahb_wait(int id, output ahb_response_t response);
    int unsigned started;
    started = cycle;
    while (!ahb_responses.exists(id)) begin
      @(posedge fabric_clk);
      if (cycle - started > 400) fail($sformatf("AHB transfer %0d never ended", id));
    end
    response = ahb_responses[id];
    ahb_responses.delete(id);
    stimulus::check_response(response);
  endtask

  // transfers that must succeed
  task automatic read_ok(bit [13:0] addr, output bit [31:0] data);
    ahb_response_t response;
    ahb_wait(stimulus::ahb_push(0, addr, '0), response);
    stimulus::check_okay(0, addr, response);
    data = response.rdata;
  endtask

  task automatic write_ok(bit [13:0] addr, bit [31:0] data);
    ahb_response_t response;
    ahb_wait(stimulus::ahb_push(1, addr, data), response);
    stimulus::check_okay(1, addr, response);
  endtask

  task automatic expect_register(bit [13:0] addr, bit [31:0] value, string name);
    bit [31:0] data;
    read_ok(addr, data);
    if (data !== value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
  endtask

  task automatic expect_error(bit write, bit [13:0] addr, bit [2:0] size, string why);
    ahb_response_t response;
    ahb_wait(stimulus::ahb_push(write, addr, 32'($urandom), size), response);
    if (!response.error) begin
      fail($sformatf("%s of %s with size %0d (%s) did not end with ERROR", write ? "write" : "read",
                     stimulus::address_text(addr), size, why));
    end
  endtask

  task automatic read_status(output bit [31:0] status);
    read_ok(ADDR_STATUS, status);
    if (status[31:4] != 0) fail($sformatf("STATUS unused bits set: 0x%08h", status));
  endtask

  task automatic read_error_bits(output bit [31:0] bits);
    read_ok(ADDR_ERROR, bits);
    if (bits[31:3] != 0) fail($sformatf("ERROR unused bits set: 0x%08h", bits));
  endtask

  // sticky bits as expected (2 = either), then cleared by writing ones
  task automatic check_error_bits(int drain_closed, int vis_lost, int lock_lost, string where);
    bit [31:0] bits;
    int want [3];
    want[ERROR_DRAIN_CLOSED] = drain_closed;
    want[ERROR_VIS_LOST] = vis_lost;
    want[ERROR_LOCK_LOST] = lock_lost;
    read_error_bits(bits);
    for (int k = 0; k < 3; k++) begin
      if (want[k] != 2 && bits[k] != want[k]) begin
        fail($sformatf("%s: ERROR reads 0x%0h, expected drain_closed %0d vis_lost %0d lock_lost %0d", where, bits,
                       drain_closed, vis_lost, lock_lost));
      end
    end
    if (bits != 0) begin
      write_ok(ADDR_ERROR, bits);
      read_error_bits(bits);
      if (bits != 0) fail($sformatf("%s: ERROR reads 0x%0h after clearing", where, bits));
    end
  endtask

  // ready for visibilities, as STATUS shows
  task automatic wait_ready();
    bit [31:0] status;
    int unsigned started;
    started = cycle;
    forever begin
      ahb_response_t response;
      ahb_wait(stimulus::ahb_push(0, ADDR_STATUS, '0, SIZE_WORD, 4), response);
      status = response.rdata;
      if (!response.error && !response.aborted && status[STATUS_LOCK] && status[STATUS_IN_SERVICE]
          && status[STATUS_READY]) begin
        break;
      end
      if (cycle - started > READY_TIMEOUT) fail($sformatf("STATUS never showed ready (0x%0h)", status));
    end
    if (status[31:4] != 0) fail($sformatf("STATUS unused bits set: 0x%08h", status));
    in_service = 1;
    service_since = cycle;
  endtask

  // ---------------------------------------------------------------------------------------------
  // tables

  task automatic write_kernel(int phase, bit [127:0] entry, int idle = 1);
    int ids [4];
    ahb_response_t response;
    for (int w = 0; w < 4; w++) begin
      ids[w] = stimulus::ahb_push(1, ADDR_KERNEL + 14'(16 * phase + 4 * w), entry[32*w +: 32], SIZE_WORD,
                                     w == 0 ? idle : $urandom_range(1));
    end
    for (int w = 0; w < 4; w++) begin
      ahb_wait(ids[w], response);
      if (response.error || response.aborted) begin
        fail($sformatf("kernel write phase %0d word %0d ended with ERROR", phase, w));
      end
      if (w < 3 && response.waits != 0) begin
        fail($sformatf("kernel staging write phase %0d word %0d had %0d wait states", phase, w, response.waits));
      end
    end
    gridder_model::kernel[phase] = entry;
  endtask

  task automatic write_weight(int channel, bit [31:0] value, int idle = 1);
    ahb_response_t response;
    ahb_wait(stimulus::ahb_push(1, ADDR_WEIGHT + 14'(4 * channel), value, SIZE_WORD, idle), response);
    if (response.error || response.aborted) fail($sformatf("weight write channel %0d ended with ERROR", channel));
    gridder_model::weight[channel] = value;
  endtask

  task automatic check_kernel(int phase, int idle = 1);
    int ids [4];
    ahb_response_t response;
    for (int w = 0; w < 4; w++) begin
      ids[w] = stimulus::ahb_push(0, ADDR_KERNEL + 14'(16 * phase + 4 * w), '0, SIZE_WORD, w == 0 ? idle : 0);
    end
    for (int w = 0; w < 4; w++) begin
      ahb_wait(ids[w], response);
      if (response.error || response.aborted) begin
        fail($sformatf("kernel read phase %0d word %0d ended with ERROR", phase, w));
      end
      if (response.rdata !== gridder_model::kernel[phase][32*w +: 32]) begin
        fail($sformatf("kernel phase %0d word %0d reads 0x%08h, expected 0x%08h", phase, w, response.rdata,
                       gridder_model::kernel[phase][32*w +: 32]));
      end
    end
  endtask

  task automatic check_weight(int channel, int idle = 1);
    ahb_response_t response;
    ahb_wait(stimulus::ahb_push(0, ADDR_WEIGHT + 14'(4 * channel), '0, SIZE_WORD, idle), response);
    if (response.error || response.aborted) fail($sformatf("weight read channel %0d ended with ERROR", channel));
    if (response.rdata !== gridder_model::weight[channel]) begin
      fail($sformatf("weight channel %0d reads 0x%08h, expected 0x%08h", channel, response.rdata,
                     gridder_model::weight[channel]));
    end
  endtask

  // Random Q1.15 tables; writes go back to back where the bus allows, to save time.
  task automatic load_tables(int first_phase, int phases, int first_channel, int channels);
    int ids[$];
    bit [127:0] entries[$];
    bit [31:0] weights[$];
    ahb_response_t response;

    for (int p = 0; p < phases; p++) begin
      bit [127:0] entry;
      entry = stimulus::random_kernel_entry();
      entries.push_back(entry);
      for (int w = 0; w < 4; w++) begin
        ids.push_back(stimulus::ahb_push(1, ADDR_KERNEL + 14'(16 * (first_phase + p) + 4 * w), entry[32*w +: 32],
                                         SIZE_WORD, $urandom_range(1)));
      end
    end
    for (int c = 0; c < channels; c++) begin
      bit [31:0] value;
      value = {stimulus::random_q15(), stimulus::random_q15()};
      weights.push_back(value);
      ids.push_back(stimulus::ahb_push(1, ADDR_WEIGHT + 14'(4 * (first_channel + c)), value, SIZE_WORD,
                                       $urandom_range(1)));
    end

    foreach (ids[k]) begin
      ahb_wait(ids[k], response);
      if (response.error || response.aborted) fail("table load write ended with ERROR");
      if (k < 4 * phases && k % 4 != 3 && response.waits != 0) begin
        fail($sformatf("kernel staging write had %0d wait states", response.waits));
      end
    end
    for (int p = 0; p < phases; p++) begin
      gridder_model::kernel[first_phase + p] = entries[p];
    end
    for (int c = 0; c < channels; c++) begin
      gridder_model::weight[first_channel + c] = weights[c];
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // stimulus

  task automatic wait_source_empty(int timeout = OUTPUT_TIMEOUT);
    int unsigned started;
    started = cycle;
    while (vis_queue.size() > 0) begin
      @(posedge fabric_clk);
      if (cycle - started > timeout) fail("visibility source never emptied");
    end
  endtask

  task automatic wait_packets(int timeout = OUTPUT_TIMEOUT);
    int unsigned started;
    started = cycle;
    while (vis_queue.size() > 0 || !gridder_tb_scoreboard::tracker::output_idle()) begin
      @(posedge fabric_clk);
      if (cycle - started > timeout) begin
        fail($sformatf("drain output stalled: %0d visibilities unsent, %0d packets due, beat %0d",
                       vis_queue.size(), gridder_tb_scoreboard::expected.size(), gridder_tb_scoreboard::beat_index));
      end
    end
  endtask

  // every visibility taken so far issued and every packet delivered
  task automatic wait_quiet();
    wait_packets();
    cycles(200);
  endtask

  task automatic check_counters(string where);
    bit [31:0] dropped;
    bit [31:0] visibilities;
    string text;
    wait_quiet();
    read_ok(ADDR_DROPPED, dropped);
    read_ok(ADDR_VISIBILITIES, visibilities);
    if (!gridder_tb_scoreboard::tracker::counters_match(dropped, visibilities, text)) begin
      fail($sformatf("%s: core counters %s", where, text));
    end
  endtask

  // the subgrid state of the input, as STATUS shows it
  task automatic check_subgrid_open(bit open, string where);
    bit [31:0] status;
    read_status(status);
    if (status[STATUS_SUBGRID_OPEN] != open) begin
      fail($sformatf("%s: STATUS.subgrid_open is %0d, expected %0d", where, status[STATUS_SUBGRID_OPEN], open));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // start of every run

  task automatic power_up(int reset_cycles = POWER_UP_CYCLES, bit random_start = 0);
    fabric_rst_n = 1;
    core_rst_n = 1;
    if (random_start) begin
      scramble = 1;
      repeat (40) begin
        @(posedge fabric_clk);
        #(period_ns * 0.1);
        fabric_rst_n = 1'($urandom);
        core_rst_n = 1'($urandom);
      end
    end
    after_edge();
    fabric_rst_n = 0;
    core_rst_n = 0;
    @(posedge fabric_clk);
    scramble = 0;
    repeat (reset_cycles - 1) @(posedge fabric_clk);
    #(period_ns * 0.1);
    fabric_rst_n = 1;
    core_rst_n = 1;
    gridder_model::clear_grid();
    gridder_model::reset_counters();
    gridder_tb_scoreboard::tracking = 1;
    checks_on = 1;
  endtask

  task automatic start_run(int phases, int channels);
    power_up();
    wait_ready();
    expect_register(ADDR_ID, 32'h4752_4400 + TERMS, "ID");
    expect_register(ADDR_PLL_CONFIG, 32'(PLL_CONFIG_RESET), "PLL_CONFIG");
    check_error_bits(0, 0, 0, "after power-up");
    load_tables(0, phases, 0, channels);
    phase_first = 0;
    phase_count = phases;
    channel_first = 0;
    channel_count = channels;
  endtask

  task automatic end_run();
    wait_packets();
    check_counters("end of run");
    if (gridder_tb_scoreboard::current != null) fail("a packet is still open at the end of the run");
    note($sformatf("%0d visibilities gridded, %0d discarded, %0d packets checked (%0d closed early, %0d nonzero beats)",
                   gridder_tb_scoreboard::gridded_total, gridder_tb_scoreboard::discarded_total,
                   gridder_tb_scoreboard::packets_checked, gridder_tb_scoreboard::packets_closed,
                   gridder_tb_scoreboard::nonzero_beats));
    note($sformatf("longest core-side transfer %0d cycles", ahb_max_core_cycles));
    if (gridder_tb_scoreboard::packets_checked == 0) fail("no packet was checked");
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------------
  // measurements

  // mean accept spacing in nominal core cycles
  function automatic real core_cycles_between(int first, int last);
    return (accept_times[last] - accept_times[first]) / real'(last - first) / CORE_PERIOD_NS;
  endfunction

  // Accept spacing from the next accept on, over the given number of intervals. The caller
  // keeps TVALID high, so the input must back up between any two accepts.
  task automatic measure_rate(int intervals, output real rate);
    accept_times.delete();
    measure_stalls = 0;
    measure_accepts = 1;
    wait (accept_times.size() >= intervals + 1);
    measure_accepts = 0;
    rate = core_cycles_between(0, intervals);

    // with the FIFO full, TREADY is low between every two accepts
    if (measure_stalls < intervals) begin
      fail($sformatf("input did not back up in the measured window: %0d stall cycles over %0d intervals", measure_stalls,
                     intervals));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // table traffic beside the visibilities: reads of every kind and rewrites of the same contents

  bit table_traffic_on = 0;
  bit table_traffic_running = 0;
  int table_traffic_count = 0;

  task automatic table_traffic(int first_phase, int phases, int first_channel, int channels, bit spare_writes,
                               int spare_phase, int spare_channel, int spare_count);
    table_traffic_running = 1;
    while (table_traffic_on) begin
      int pick;
      int phase;
      int channel;
      pick = $urandom_range(99);
      phase = first_phase + stimulus::between(0, phases - 1);
      channel = first_channel + stimulus::between(0, channels - 1);
      if (pick < 30) begin
        check_kernel(phase, stimulus::between(0, 2));
      end else if (pick < 55) begin
        check_weight(channel, stimulus::between(0, 2));
      end else if (pick < 70) begin
        write_kernel(phase, gridder_model::kernel[phase], stimulus::between(0, 2));
      end else if (pick < 85) begin
        write_weight(channel, gridder_model::weight[channel], stimulus::between(0, 2));
      end else if (spare_writes) begin
        // entries that no visibility in flight uses take new values
        phase = spare_phase + stimulus::between(0, spare_count - 1);
        channel = spare_channel + stimulus::between(0, spare_count - 1);
        write_kernel(phase, stimulus::random_kernel_entry(), stimulus::between(0, 2));
        check_kernel(phase, stimulus::between(0, 2));
        write_weight(channel, {stimulus::random_q15(), stimulus::random_q15()}, stimulus::between(0, 2));
        check_weight(channel, stimulus::between(0, 2));
      end else begin
        bit [31:0] data;
        read_ok($urandom_range(1) ? ADDR_DROPPED : ADDR_VISIBILITIES, data);
      end
      table_traffic_count++;
    end
    table_traffic_running = 0;
  endtask

  task automatic stop_table_traffic();
    table_traffic_on = 0;
    while (table_traffic_running) @(posedge fabric_clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: workload

  task automatic test_workload();
    real rate;
    int hits;
    int unsigned tlast_cycle;

    start_run(PHASES, CHANNELS);

    // warm-up subgrids with gaps on both sides
    sink_mode = READY_RANDOM;
    sink_ready_percent = 95;
    vis_hold_valid = 0;
    vis_gap_percent = 20;
    stimulus::push_subgrid(40, PLACE_RANDOM);
    stimulus::push_subgrid(60, PLACE_HITS);
    wait_packets();

    // Measured subgrid: the source never pauses, so the FIFO is full from the first few
    // accepts on. The window skips the first 64 accepts, which wait for no drain here.
    sink_mode = READY_ALWAYS;
    vis_hold_valid = 1;
    table_traffic_on = 1;
    fork
      table_traffic(0, PHASES, 0, CHANNELS, 0, 0, 0, 0);
    join_none
    stimulus::push_subgrid(1200, PLACE_HITS);
    hits = 0;
    for (int k = 64; k < 64 + 1024; k++) hits += stimulus::close_hits(vis_queue[k - 1].data, vis_queue[k].data);
    note($sformatf("%0d taps in the measured window meet a tap of the previous visibility within 3 cycles", hits));
    if (hits < 256) fail("too few close hits in the measured window");
    while (gridder_tb_pkg::vis_queue.size() > 1200 - 64) @(posedge fabric_clk);
    measure_rate(1024, rate);
    if (vis_queue.size() == 0) fail("measured window reached the end of its subgrid");
    $display("FIGURE core_cycles_per_visibility %.2f", rate);
    note($sformatf("%0d table accesses beside the measured window", table_traffic_count));
    stop_table_traffic();
    wait_packets();
    $display("FIGURE drain_fabric_cycles %0d",
             gridder_tb_scoreboard::last_beat_cycle - gridder_tb_scoreboard::first_beat_cycle + 1);
    if (rate > 16.0049) fail($sformatf("core_cycles_per_visibility %.3f is over 16.00", rate));

    // pipeline fill: a lone TLAST visibility into an idle input, to the first beat
    vis_hold_valid = 0;
    stimulus::push_subgrid(12, PLACE_INSIDE, 1);
    wait_quiet();
    stimulus::push_visibility(stimulus::visibility(PLACE_INSIDE), 1);
    wait_source_empty();
    tlast_cycle = last_accept_cycle;
    wait_packets();
    $display("FIGURE fill_core_cycles %0d",
             $rtoi((gridder_tb_scoreboard::packet_start_cycle - tlast_cycle) * period_ns / CORE_PERIOD_NS + 0.5));

    // closing traffic: back-to-back subgrids, busy output
    sink_mode = READY_RANDOM;
    sink_ready_percent = 90;
    vis_gap_percent = 10;
    stimulus::push_subgrid(80, PLACE_RANDOM);
    stimulus::push_subgrid(50, PLACE_EDGE);
    stimulus::push_subgrid(70, PLACE_HITS);
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: subgrids back to back

  task automatic test_subgrids();
    int u;
    start_run(64, 32);
    vis_hold_valid = 1;
    sink_mode = READY_ALWAYS;

    // TLAST at u_origin 29, then B at v_origin 10 on the same columns
    stimulus::push_subgrid(14, PLACE_INSIDE, 1);
    stimulus::push_visibility(stimulus::visibility_at(29, stimulus::between(0, 24)), 1);
    stimulus::push_visibility(stimulus::visibility_at(29, 10), 0);
    stimulus::push_subgrid(10, PLACE_INSIDE, 1);

    // TLAST at v_origin 25, then B at v_origin 0
    u = stimulus::between(0, 24);
    stimulus::push_visibility(stimulus::visibility_at(u, 25), 1);
    stimulus::push_visibility(stimulus::visibility_at(u, 0), 0);
    stimulus::push_subgrid(10, PLACE_EDGE, 1);

    // TLAST in each corner overhang
    stimulus::push_visibility(stimulus::visibility_at(-3, -2), 1);
    stimulus::push_subgrid(6, PLACE_RANDOM, 1);
    stimulus::push_visibility(stimulus::visibility_at(29, 28), 1);
    stimulus::push_subgrid(6, PLACE_RANDOM, 1);
    stimulus::push_visibility(stimulus::visibility_at(-6, 30), 1);
    stimulus::push_subgrid(6, PLACE_RANDOM, 1);
    stimulus::push_visibility(stimulus::visibility_at(27, -7), 1);

    // single-visibility subgrids, one of which misses the grid
    stimulus::push_visibility(stimulus::visibility_at(40, -20), 1);
    stimulus::push_visibility(stimulus::visibility_at(-5, 30), 1);
    stimulus::push_visibility(stimulus::visibility_at(31, 31), 1);

    // the same with the output slow and the input in bursts
    sink_mode = READY_RANDOM;
    sink_ready_percent = 60;
    wait_packets();
    check_counters("after back-to-back subgrids");
    vis_hold_valid = 0;
    vis_gap_percent = 50;
    stimulus::push_subgrid(20, PLACE_RANDOM, 1);
    stimulus::push_visibility(stimulus::visibility_at(29, 3), 1);
    stimulus::push_visibility(stimulus::visibility_at(29, 0), 1);
    stimulus::push_subgrid(5, PLACE_EDGE);
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: edges

  task automatic test_edges();
    start_run(32, 16);
    vis_hold_valid = 0;
    vis_gap_percent = 20;
    sink_mode = READY_ALWAYS;

    // every edge and corner by 1 to 7 points
    for (int u = -7; u <= 31; u++) begin
      if (u == -1) u = 25;
      stimulus::push_visibility(stimulus::visibility_at(u, stimulus::between(0, 24)), 0);
      stimulus::push_visibility(stimulus::visibility_at(stimulus::between(0, 24), u), 0);
    end
    stimulus::push_subgrid(10, PLACE_EDGE);
    check_counters("edges");

    for (int k = 0; k < 4; k++) begin
      int u;
      int v;
      u = (k % 2) ? stimulus::between(25, 31) : stimulus::between(-7, -1);
      v = (k / 2) ? stimulus::between(25, 31) : stimulus::between(-7, -1);
      stimulus::push_visibility(stimulus::visibility_at(u, v), 0);
    end
    stimulus::push_subgrid(20, PLACE_EDGE);
    check_counters("corners");

    // fully outside, and the extremes of the signed origins
    stimulus::push_visibility(stimulus::visibility_at(-128, -128), 0);
    stimulus::push_visibility(stimulus::visibility_at(127, 127), 0);
    stimulus::push_visibility(stimulus::visibility_at(-128, 5), 0);
    stimulus::push_visibility(stimulus::visibility_at(5, 127), 0);
    stimulus::push_visibility(stimulus::visibility_at(-8, 0), 0);
    stimulus::push_visibility(stimulus::visibility_at(32, 0), 0);
    stimulus::push_visibility(stimulus::visibility_at(0, -8), 0);
    stimulus::push_visibility(stimulus::visibility_at(0, 32), 0);
    stimulus::push_subgrid(20, PLACE_OUTSIDE);
    check_counters("outside");

    stimulus::push_subgrid(40, PLACE_WIDE);
    stimulus::push_subgrid(30, PLACE_RANDOM);
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: tables and registers

  task automatic test_tables();
    bit [31:0] data;
    bit [127:0] old_entry;
    bit [127:0] new_entry;
    int ids[$];
    int phase;
    real rate;
    ahb_response_t response;

    start_run(PHASES, CHANNELS);
    sink_mode = READY_ALWAYS;

    // register map
    expect_register(ADDR_ID, 32'h4752_4400 + TERMS, "ID");
    expect_register(ADDR_STATUS, 32'h7, "STATUS");
    expect_register(ADDR_ERROR, 32'h0, "ERROR");
    expect_register(ADDR_PLL_CONFIG, 32'h00B4, "PLL_CONFIG");
    expect_register(ADDR_DROPPED, 32'h0, "DROPPED");
    expect_register(ADDR_VISIBILITIES, 32'h0, "VISIBILITIES");
    write_ok(ADDR_PLL_CONFIG, 32'hFFFF_00B4);
    expect_register(ADDR_PLL_CONFIG, 32'h00B4, "PLL_CONFIG after a write of unused bits");
    write_ok(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_register(ADDR_ERROR, 32'h0, "ERROR after writing ones");

    // back to back and with idle cycles between: fabric side answers with no wait state
    for (int k = 0; k < 3; k++) begin
      ids.delete();
      ids.push_back(stimulus::ahb_push(0, ADDR_ID, '0, SIZE_WORD, k));
      ids.push_back(stimulus::ahb_push(0, ADDR_STATUS, '0, SIZE_WORD, 0));
      ids.push_back(stimulus::ahb_push(0, ADDR_ERROR, '0, SIZE_WORD, k));
      ids.push_back(stimulus::ahb_push(0, ADDR_PLL_CONFIG, '0, SIZE_WORD, 0));
      ids.push_back(stimulus::ahb_push(0, ADDR_ID, '0, SIZE_WORD, 0));
      foreach (ids[n]) begin
        ahb_wait(ids[n], response);
        if (response.error || response.waits != 0) fail($sformatf("fabric-side read %0d: ERROR %0d, %0d wait states", n,
                                                                  response.error, response.waits));
        case (n)
          0, 4: data = 32'h4752_4400 + TERMS;
          1: data = 32'h7;
          2: data = 32'h0;
          default: data = 32'h00B4;
        endcase
        if (response.rdata !== data) fail($sformatf("fabric-side read %0d gave 0x%08h, expected 0x%08h", n,
                                                     response.rdata, data));
      end
    end

    // back-to-back core-side reads, a fabric-side read between them
    for (int k = 0; k < 8; k++) begin
      check_kernel($urandom_range(PHASES - 1), 0);
      check_weight($urandom_range(CHANNELS - 1), 0);
      ids.delete();
      ids.push_back(stimulus::ahb_push(0, ADDR_WEIGHT + 14'(4 * k), '0, SIZE_WORD, 0));
      ids.push_back(stimulus::ahb_push(0, ADDR_ID, '0, SIZE_WORD, 0));
      ids.push_back(stimulus::ahb_push(0, ADDR_DROPPED, '0, SIZE_WORD, 0));
      ids.push_back(stimulus::ahb_push(0, ADDR_KERNEL + 14'(16 * k + 12), '0, SIZE_WORD, 0));
      foreach (ids[n]) begin
        ahb_wait(ids[n], response);
        if (response.error) fail($sformatf("back-to-back read %0d ended with ERROR", n));
      end
    end

    // ERROR responses: sizes other than a word, and addresses outside the map
    expect_error(0, ADDR_ID, SIZE_BYTE, "byte");
    expect_error(0, ADDR_STATUS, SIZE_HALF, "halfword");
    expect_error(1, ADDR_PLL_CONFIG, SIZE_HALF, "halfword");
    expect_error(1, ADDR_PLL_CONFIG, SIZE_BYTE, "byte");
    expect_error(0, ADDR_DROPPED, SIZE_HALF, "halfword");
    expect_error(0, ADDR_KERNEL + 14'h20, SIZE_BYTE, "byte");
    expect_error(1, ADDR_KERNEL + 14'h2C, SIZE_HALF, "halfword");
    expect_error(1, ADDR_WEIGHT + 14'h10, SIZE_BYTE, "byte");
    expect_error(0, ADDR_WEIGHT + 14'h14, 3'b011, "doubleword");
    begin
      bit [13:0] unmapped [11];
      unmapped = '{14'h0018, 14'h001C, 14'h0020, 14'h0100, 14'h0800, 14'h0FFC, 14'h2400, 14'h2404, 14'h2800,
                   14'h3000, 14'h3FFC};
      foreach (unmapped[n]) begin
        expect_error(0, unmapped[n], SIZE_WORD, "unmapped");
        expect_error(1, unmapped[n], SIZE_WORD, "unmapped");
      end
    end
    expect_register(ADDR_PLL_CONFIG, 32'h00B4, "PLL_CONFIG after refused writes");
    check_weight(4);
    check_weight(5);
    check_kernel(2);

    // ERROR back to back with good transfers on both sides
    ids.delete();
    ids.push_back(stimulus::ahb_push(0, ADDR_ID, '0, SIZE_WORD, 0));
    ids.push_back(stimulus::ahb_push(0, 14'h0040, '0, SIZE_WORD, 0));
    ids.push_back(stimulus::ahb_push(0, ADDR_STATUS, '0, SIZE_WORD, 0));
    ids.push_back(stimulus::ahb_push(1, 14'h2C00, '0, SIZE_WORD, 0));
    ids.push_back(stimulus::ahb_push(0, ADDR_WEIGHT + 14'h8, '0, SIZE_WORD, 0));
    foreach (ids[n]) begin
      ahb_wait(ids[n], response);
      if (response.error != (n == 1 || n == 3)) fail($sformatf("mixed transfer %0d: ERROR is %0d", n, response.error));
      if (n == 4 && response.rdata !== gridder_model::weight[2]) fail("weight read after an ERROR gave wrong data");
    end

    // kernel staging: words 0 to 2 change nothing until word 3 commits the entry
    phase = 77;
    old_entry = gridder_model::kernel[phase];
    new_entry = stimulus::random_kernel_entry();
    for (int w = 0; w < 3; w++) begin
      ahb_wait(stimulus::ahb_push(1, ADDR_KERNEL + 14'(16 * phase + 4 * w), new_entry[32*w +: 32], SIZE_WORD, w), response);
      if (response.error || response.waits != 0) fail("kernel staging write was not a zero-wait OKAY");
    end
    check_kernel(phase);
    ahb_wait(stimulus::ahb_push(1, ADDR_KERNEL + 14'(16 * phase + 12), new_entry[127:96]), response);
    if (response.error) fail("kernel word 3 write ended with ERROR");
    gridder_model::kernel[phase] = new_entry;
    check_kernel(phase);
    check_kernel(phase - 1);
    check_kernel(phase + 1);

    // Tables rewritten while visibilities run at full rate: the stimulus uses the lower halves
    // of both tables, and the upper halves take new values and are read back.
    phase_first = 0;
    phase_count = PHASES / 2;
    channel_first = 0;
    channel_count = CHANNELS / 2;
    vis_hold_valid = 1;
    table_traffic_on = 1;
    fork
      table_traffic(0, PHASES / 2, 0, CHANNELS / 2, 1, PHASES / 2, CHANNELS / 2, PHASES / 2);
    join_none
    stimulus::push_subgrid(420, PLACE_HITS);
    while (vis_queue.size() > 420 - 40) @(posedge fabric_clk);
    measure_rate(300, rate);
    note($sformatf("core cycles per visibility with table traffic: %.3f", rate));
    if (rate > 16.0049) fail($sformatf("core cycles per visibility %.3f with table traffic", rate));
    wait_packets();
    stop_table_traffic();
    note($sformatf("%0d table accesses beside the visibilities", table_traffic_count));

    // the rewritten halves in use
    phase_first = PHASES / 2;
    channel_first = CHANNELS / 2;
    stimulus::push_subgrid(60, PLACE_RANDOM);
    wait_packets();
    for (int p = PHASES / 2; p < PHASES; p += 17) check_kernel(p);
    for (int c = CHANNELS / 2; c < CHANNELS; c += 13) check_weight(c);
    phase_first = 0;
    phase_count = PHASES;
    channel_first = 0;
    channel_count = CHANNELS;
    vis_hold_valid = 0;
    stimulus::push_subgrid(30, PLACE_RANDOM);
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: drain back-pressure

  task automatic wait_beat(int index);
    int unsigned started;
    started = cycle;
    while (gridder_tb_scoreboard::current == null || gridder_tb_scoreboard::beat_index < index) begin
      @(posedge fabric_clk);
      if (cycle - started > OUTPUT_TIMEOUT) fail($sformatf("beat %0d never came", index));
    end
  endtask

  task automatic test_backpressure();
    int unsigned first;
    start_run(32, 16);
    vis_hold_valid = 0;
    vis_gap_percent = 30;

    // TREADY always 1: one beat in every fabric cycle
    sink_mode = READY_ALWAYS;
    stimulus::push_subgrid(20, PLACE_RANDOM);
    wait_packets();
    first = gridder_tb_scoreboard::first_beat_cycle;
    if (gridder_tb_scoreboard::last_beat_cycle - first + 1 != DRAIN_BEATS) begin
      fail($sformatf("packet with TREADY held at 1 took %0d cycles", gridder_tb_scoreboard::last_beat_cycle - first + 1));
    end

    // TREADY low for 1,000 cycles in mid-packet, the next subgrid waiting behind it
    stimulus::push_subgrid(20, PLACE_RANDOM);
    stimulus::push_subgrid(15, PLACE_EDGE);
    wait_beat(300);
    sink_mode = READY_LOW;
    cycles(1000);
    if (vis_queue.size() != 15 - 8) begin
      fail($sformatf("%0d visibilities of the next subgrid taken while its drain waits, expected 8",
                     15 - vis_queue.size()));
    end
    sink_mode = READY_ALWAYS;
    wait_packets();

    // toggling every cycle
    sink_mode = READY_TOGGLE;
    stimulus::push_subgrid(20, PLACE_RANDOM);
    wait_packets();

    // random, sparse and dense, with back-to-back subgrids
    sink_mode = READY_RANDOM;
    sink_ready_percent = 50;
    stimulus::push_subgrid(20, PLACE_RANDOM);
    stimulus::push_subgrid(10, PLACE_HITS);
    wait_packets();
    sink_ready_percent = 10;
    stimulus::push_subgrid(10, PLACE_RANDOM);
    wait_packets();
    sink_ready_percent = 85;
    vis_hold_valid = 1;
    stimulus::push_subgrid(10, PLACE_RANDOM);
    stimulus::push_subgrid(1, PLACE_RANDOM);
    stimulus::push_subgrid(10, PLACE_INSIDE);
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: fabric reset alone

  localparam bit [15:0] PLL_CONFIG_OTHER = 16'h00B0;

  // a new PLL setting relocks the PLL, which the core sees as a loss of lock
  task automatic set_pll_config(bit [15:0] value);
    wait_quiet();
    write_ok(ADDR_PLL_CONFIG, 32'(value));
    note_core_loss(1);
    wait_ready();
    expect_register(ADDR_PLL_CONFIG, 32'(value), "PLL_CONFIG");
    check_error_bits(0, 0, 1, "after a new PLL_CONFIG");
  endtask

  task automatic after_fabric_reset(string where);
    bit [31:0] status;
    vis_queue.delete();
    wait_ready();
    read_status(status);
    if (!status[STATUS_LOCK]) fail($sformatf("%s: STATUS.lock fell", where));
    if (status[STATUS_SUBGRID_OPEN]) fail($sformatf("%s: STATUS.subgrid_open survived the reset", where));
    expect_register(ADDR_PLL_CONFIG, 32'(PLL_CONFIG_OTHER), "PLL_CONFIG after a fabric reset");
    check_error_bits(0, 0, 0, where);
    check_counters(where);
    stimulus::push_subgrid(8, PLACE_RANDOM);
    wait_packets();
  endtask

  task automatic test_fabric_reset();
    int discarded;

    start_run(32, 16);
    set_pll_config(PLL_CONFIG_OTHER);
    sink_mode = READY_ALWAYS;
    vis_gap_percent = 20;

    // open subgrid, FIFO empty
    stimulus::push_subgrid(12, PLACE_RANDOM, 1);
    wait_quiet();
    check_subgrid_open(1, "open subgrid");
    fabric_reset(RESET_MIN_CYCLES);
    after_fabric_reset("fabric reset with the FIFO empty");

    // FIFO part full
    vis_hold_valid = 1;
    stimulus::push_subgrid(3, PLACE_RANDOM, 1);
    wait_quiet();
    stimulus::push_subgrid(12, PLACE_RANDOM, 1);
    while (vis_queue.size() > 8) @(posedge fabric_clk);
    fabric_reset(RESET_MIN_CYCLES);
    after_fabric_reset("fabric reset with the FIFO part full");

    // FIFO full
    stimulus::push_subgrid(30, PLACE_RANDOM, 1);
    while (vis_queue.size() > 18) @(posedge fabric_clk);
    fabric_reset(RESET_MIN_CYCLES);
    after_fabric_reset("fabric reset with the FIFO full");

    // mid-drain
    vis_hold_valid = 0;
    stimulus::push_subgrid(16, PLACE_RANDOM);
    wait_beat(200);
    fabric_reset(RESET_MIN_CYCLES);
    after_fabric_reset("fabric reset in mid-drain");

    // just after a TLAST visibility was taken, the next subgrid queued behind it
    stimulus::push_subgrid(10, PLACE_RANDOM);
    stimulus::push_subgrid(5, PLACE_RANDOM, 1);
    while (vis_queue.size() > 5) @(posedge fabric_clk);
    fabric_reset(RESET_MIN_CYCLES);
    after_fabric_reset("fabric reset just after TLAST");

    // mid-drain with the output stalled and the input backed up behind it
    vis_hold_valid = 1;
    stimulus::push_subgrid(10, PLACE_RANDOM);
    stimulus::push_subgrid(20, PLACE_RANDOM);
    sink_mode = READY_RANDOM;
    sink_ready_percent = 30;
    wait_beat(100);
    fabric_reset(RESET_MIN_CYCLES);
    sink_mode = READY_ALWAYS;
    after_fabric_reset("fabric reset with the output stalled");

    // Beats shown through the fall by a master that the reset leaves running, into a nearly
    // empty FIFO: edges 1 and 2 may still take beats, edge 3 must not. The beats left over
    // wait and form a subgrid of their own after the recovery.
    wait_quiet();
    discarded = gridder_tb_scoreboard::discarded_total;
    vis_outside_reset = 1;
    stimulus::push_subgrid(16, PLACE_RANDOM);
    while (vis_queue.size() > 14) @(posedge fabric_clk);
    fabric_reset(RESET_MIN_CYCLES);
    vis_outside_reset = 0;
    if (!fabric_shown_across) fail("no beat shown at edge 3 after fabric_rst_n fell with the input ready");
    note($sformatf("%0d beats taken after fabric_rst_n fell, and flushed",
                   gridder_tb_scoreboard::discarded_total - discarded));
    wait_ready();
    wait_packets();
    check_subgrid_open(0, "beats shown through a fabric reset");
    check_error_bits(0, 0, 0, "beats shown through a fabric reset");
    check_counters("beats shown through a fabric reset");

    vis_hold_valid = 0;
    stimulus::push_subgrid(20, PLACE_RANDOM);
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // runs: core reset and loss of lock

  // one loss of core service, by core_rst_n or by lock
  task automatic lose_core(bit by_lock, int length = 0);
    if (by_lock) begin
      lose_lock(length > 0 ? length : 8);
    end else begin
      core_reset(length > 0 ? length : core_reset_cycles());
    end
  endtask

  task automatic test_core_loss(bit by_lock);
    bit [31:0] data;
    bit [31:0] old_weight;
    bit [31:0] status;
    ahb_response_t response;
    int id;
    int unsigned started;
    int lock_bit;
    int channel;

    lock_bit = by_lock ? 1 : 0;
    start_run(32, 16);
    sink_mode = READY_ALWAYS;
    vis_gap_percent = 20;

    // idle: nothing is lost, and the core-side registers answer ERROR while the core is out
    stimulus::push_subgrid(10, PLACE_RANDOM);
    wait_packets();
    check_counters("before the first loss");
    if (by_lock) begin
      after_edge();
      note_core_loss(1);
      gridder_pll_stimulus::force_unlock = 1;
      cycles(20);
      read_status(status);
      if (status[STATUS_LOCK] || status[STATUS_IN_SERVICE] || status[STATUS_READY]) begin
        fail($sformatf("STATUS 0x%0h while lock is forced low", status));
      end
      expect_error(0, ADDR_DROPPED, SIZE_WORD, "core out of service");
      expect_error(0, ADDR_WEIGHT, SIZE_WORD, "core out of service");
      gridder_pll_stimulus::force_unlock = 0;
    end else begin
      after_edge();
      note_core_loss();
      core_rst_n = 0;
      cycles(12);
      read_status(status);
      if (status[STATUS_IN_SERVICE] || status[STATUS_READY]) fail($sformatf("STATUS 0x%0h in core reset", status));
      expect_error(0, ADDR_DROPPED, SIZE_WORD, "core in reset");
      expect_error(1, ADDR_WEIGHT + 14'h3FC, SIZE_WORD, "core in reset");
      after_edge();
      core_rst_n = 1;
    end
    wait_ready();
    check_error_bits(0, 0, lock_bit, "after a loss with nothing open");
    check_counters("after a loss with nothing open");

    // mid-subgrid: the rest of the subgrid is taken and discarded through its TLAST
    vis_hold_valid = 1;
    stimulus::push_subgrid(40, PLACE_RANDOM);
    while (vis_queue.size() > 25) @(posedge fabric_clk);
    lose_core(by_lock);
    started = cycle;
    while (vis_queue.size() > 0) begin
      @(posedge fabric_clk);
      if (cycle - started > 25 + 64) fail($sformatf("%0d beats of the lost subgrid not taken", vis_queue.size()));
    end
    if (!last_accept_tlast) fail("last beat taken was not the TLAST of the lost subgrid");
    wait_ready();
    check_subgrid_open(0, "after the lost subgrid");
    check_error_bits(0, 1, lock_bit, "after losing an open subgrid");
    check_counters("after losing an open subgrid");
    vis_hold_valid = 0;
    stimulus::push_subgrid(12, PLACE_RANDOM);
    wait_packets();

    // beat 300 of a drain, held: kept until taken, then zeros to beat 767
    stimulus::push_subgrid(16, PLACE_INSIDE);
    wait_beat(300);
    sink_mode = READY_LOW;
    cycles(20);
    lose_core(by_lock);
    cycles(100);
    sink_mode = READY_ALWAYS;
    wait_packets();
    if (gridder_tb_scoreboard::packets_closed == 0) fail("the packet open at the loss was not closed");
    wait_ready();
    check_error_bits(1, 2, lock_bit, "after closing a packet");
    check_counters("after closing a packet");
    stimulus::push_subgrid(12, PLACE_RANDOM);
    wait_packets();

    // a core-side write waiting at the loss ends with ERROR, and is not carried out later
    channel = 3;
    old_weight = gridder_model::weight[channel];
    data = {stimulus::random_q15(), stimulus::random_q15()};
    id = stimulus::ahb_push(1, ADDR_WEIGHT + 14'(4 * channel), data, SIZE_WORD, 0);
    wait (ahb_busy == 1);
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b0) @(posedge fabric_clk);
    lose_core(by_lock);
    ahb_wait(id, response);
    if (!response.error) fail("core-side write waiting at the loss did not end with ERROR");
    wait_ready();
    write_weight(channel + 1, {stimulus::random_q15(), stimulus::random_q15()}, 0);
    check_weight(channel + 1);
    read_ok(ADDR_WEIGHT + 14'(4 * channel), response.rdata);
    if (response.rdata !== old_weight && response.rdata !== data) begin
      fail($sformatf("weight %0d reads 0x%08h after a refused write, expected 0x%08h or 0x%08h", channel,
                     response.rdata, old_weight, data));
    end
    gridder_model::weight[channel] = response.rdata;
    cycles(50);
    check_weight(channel);
    write_weight(channel, {stimulus::random_q15(), stimulus::random_q15()});
    cycles(50);
    check_weight(channel);
    check_error_bits(0, 0, lock_bit, "after a refused write");
    check_counters("after a refused write");

    // a core-side read waiting at the loss
    id = stimulus::ahb_push(0, ADDR_KERNEL + 14'h40, '0, SIZE_WORD, 0);
    wait (ahb_busy == 1);
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b0) @(posedge fabric_clk);
    cycles(1);
    lose_core(by_lock);
    ahb_wait(id, response);
    if (!response.error) fail("core-side read waiting at the loss did not end with ERROR");
    wait_ready();
    check_kernel(4);
    check_error_bits(0, 0, lock_bit, "after a refused read");

    if (by_lock) begin
      // A short loss of lock with beats waiting in the output FIFO: the packet closes, and the
      // next one starts clean at beat 0.
      sink_mode = READY_LOW;
      stimulus::push_subgrid(16, PLACE_INSIDE);
      while (drain_tvalid !== 1'b1) @(posedge fabric_clk);
      cycles(36);
      lose_lock(2);
      cycles(60);
      sink_mode = READY_ALWAYS;
      wait_packets();
      wait_ready();
      check_error_bits(1, 2, 1, "after a short loss of lock");
      stimulus::push_subgrid(16, PLACE_INSIDE);
      wait_packets();
    end

    if (!by_lock) begin : g_clear_window
      // The input takes nothing while the core clears its grid, which takes 128 core cycles
      // (about 114 fabric cycles) after the core is released, and the core is released no
      // sooner than the pin.
      int released;
      wait_packets();
      core_reset(RESET_MIN_CYCLES);
      released = cycle;
      stimulus::push_subgrid(1, PLACE_RANDOM);
      while (vis_queue.size() > 0) @(posedge fabric_clk);
      if (last_accept_cycle - released < 100) begin
        fail($sformatf("visibility taken %0d fabric cycles after a core reset, before the grid clear could end",
                       last_accept_cycle - released));
      end
      wait_packets();
    end

    stimulus::push_subgrid(20, PLACE_RANDOM);
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: both resets together

  // an AHB access and a visibility in the first cycle after the resets end
  task automatic first_cycle_after_reset(bit tables_loaded);
    ahb_response_t response;
    int id;
    id = stimulus::ahb_push(0, ADDR_DROPPED, '0, SIZE_WORD, 0);
    if (tables_loaded) begin
      stimulus::push_visibility(stimulus::visibility(PLACE_RANDOM), 0);
    end else begin
      // a footprint off the grid, whose taps never read the tables
      stimulus::push_visibility(stimulus::make_record(16'($urandom), 16'($urandom), 8'($urandom), 8'($urandom), 64,
                                                      8'($urandom), 3), 1);
    end
    ahb_wait(id, response);
    if (!response.error) begin
      fail($sformatf("core-side read in the first cycle after reset ended with OKAY (0x%08h, %0d wait states)",
                     response.rdata, response.waits));
    end
    if (vis_queue.size() == 0) fail("visibility taken in the first cycles after reset");
    // The grid clear takes 128 core cycles (about 114 fabric cycles) after the core is
    // released, and the input must not take a visibility before it ends.
    cycles(90);
    if (vis_queue.size() == 0) fail("visibility taken before the grid clear could have ended");
  endtask

  task automatic test_both_resets();
    int delay;
    sink_mode = READY_ALWAYS;
    vis_gap_percent = 20;

    // random start, minimum reset
    power_up(RESET_MIN_CYCLES, 1);
    first_cycle_after_reset(0);
    wait_ready();
    expect_register(ADDR_PLL_CONFIG, 32'(PLL_CONFIG_RESET), "PLL_CONFIG");
    load_tables(0, 32, 0, 16);
    phase_count = 32;
    channel_count = 16;
    wait_packets();
    check_counters("after the first reset");
    stimulus::push_subgrid(10, PLACE_RANDOM);
    wait_packets();

    // from traffic in flight, with a new PLL setting that the reset must undo
    for (int k = 0; k < 3; k++) begin
      set_pll_config(PLL_CONFIG_OTHER);
      vis_hold_valid = k == 1;
      sink_mode = k == 2 ? READY_RANDOM : READY_ALWAYS;
      sink_ready_percent = 40;
      stimulus::push_subgrid(12, PLACE_RANDOM);
      stimulus::push_subgrid(20, PLACE_RANDOM);
      delay = k == 0 ? 60 : (k == 1 ? 400 : 900);
      cycles(delay + $urandom_range(40));
      vis_queue.delete();
      both_resets(RESET_MIN_CYCLES);
      first_cycle_after_reset(1);
      wait_ready();
      expect_register(ADDR_PLL_CONFIG, 32'(PLL_CONFIG_RESET), "PLL_CONFIG after both resets");
      check_error_bits(0, 0, 0, "after both resets");
      sink_mode = READY_ALWAYS;
      stimulus::push_subgrid(8, PLACE_RANDOM);
      wait_packets();
      check_counters("after both resets");
    end
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: reset sweep

  localparam int SWEEP_CHANNEL = 31;

  task automatic test_reset_sweep();
    ahb_response_t response;
    bit [31:0] data;
    bit [31:0] old_weight;
    bit [31:0] status;
    int id;
    bit by_core;
    bit writing;
    int unsigned accept_cycle;

    start_run(32, 32);
    channel_count = SWEEP_CHANNEL;
    sink_mode = READY_ALWAYS;
    vis_gap_percent = 0;

    // The master waits out the slave's reset synchronizer after fabric_rst_n, so that a transfer
    // held back by the reset is not lost; the first cycle after reset is tested in both_resets.
    ahb_idle_after_reset = 3;
    for (int k = 0; k < 36; k++) begin
      int offset;
      real phase;
      by_core = k >= 18;
      offset = k % 18;
      writing = offset % 2;
      phase = (k * 0.137) - $floor(k * 0.137 / 0.8) * 0.8;

      // an open subgrid, issued
      stimulus::push_subgrid(3, PLACE_RANDOM, 1);
      wait_quiet();

      // A beat into the FIFO and a core-side transfer, both on the bus at the second edge from
      // here. The reset pin is first seen offset - 1 edges after that one.
      old_weight = gridder_model::weight[SWEEP_CHANNEL];
      data = {stimulus::random_q15(), stimulus::random_q15()};
      after_edge();
      stimulus::push_visibility(stimulus::visibility(PLACE_RANDOM), 0);
      id = writing ? stimulus::ahb_push(1, ADDR_WEIGHT + 14'(4 * SWEEP_CHANNEL), data, SIZE_WORD, 0)
                   : stimulus::ahb_push(0, ADDR_DROPPED, '0, SIZE_WORD, 0);
      if (offset > 1) repeat (offset - 1) @(posedge fabric_clk);
      if (by_core) begin
        core_reset(core_reset_cycles(), phase, offset == 0);
      end else begin
        fabric_reset(RESET_MIN_CYCLES, offset == 0);
      end
      wait_source_empty();
      ahb_wait(id, response);
      wait_ready();

      // the rest of the subgrid, which a core reset discards
      if (by_core) begin
        stimulus::push_subgrid(3, PLACE_RANDOM, 0);
        wait_source_empty();
        check_subgrid_open(0, $sformatf("sweep %0d", k));
        check_error_bits(0, 1, 0, $sformatf("core reset sweep %0d", k));
      end else begin
        check_error_bits(0, 0, 0, $sformatf("fabric reset sweep %0d", k));
      end

      // a write that may or may not have landed
      if (writing) begin
        bit [31:0] now;
        read_ok(ADDR_WEIGHT + 14'(4 * SWEEP_CHANNEL), now);
        if (response.aborted || response.error) begin
          if (now !== old_weight && now !== data) begin
            fail($sformatf("sweep %0d: weight reads 0x%08h, expected 0x%08h or 0x%08h", k, now, old_weight, data));
          end
        end else if (now !== data) begin
          fail($sformatf("sweep %0d: weight reads 0x%08h after an OKAY write of 0x%08h", k, now, data));
        end
        gridder_model::weight[SWEEP_CHANNEL] = now;
      end
      check_counters($sformatf("reset sweep %0d", k));

      // one subgrid, gridded and drained
      channel_count = SWEEP_CHANNEL + 1;
      stimulus::push_subgrid(5, PLACE_RANDOM);
      channel_count = SWEEP_CHANNEL;
      wait_packets();
    end
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // run: hold entry

  // Edges are numbered from the last fabric edge before the loss at the pins, which is edge 0.
  // A beat taken at one of the first four edges after core_rst_n or lock falls may still be
  // lost. From the fifth on, the input takes nothing until the core is back, bar the discard.
  localparam int HOLD_START_EDGE = -3;
  localparam int HOLD_FIRST_OFFSET = -2;
  localparam int HOLD_LAST_OFFSET = 8;
  localparam int HOLD_SHUT_CORE = 5;
  localparam int HOLD_SHUT_LOCK = 6;
  localparam int HOLD_SUBGRID_BEATS = 6;

  bit hold_watch = 0;
  bit hold_shut = 0;
  int unsigned hold_base = 0;
  int hold_shut_edge = 0;
  bit hold_open = 0;
  bit hold_ready_seen = 0;
  int hold_ready_edge = 0;
  int hold_taken[$];

  // takes and vis_tready around one loss
  always @(posedge fabric_clk) begin : hold_monitor
    int edge_number;
    if (hold_watch) begin
      edge_number = int'(cycle - hold_base);
      if (hold_shut && edge_number >= hold_shut_edge && vis_tready !== 1'b0 && !hold_open && !hold_ready_seen) begin
        hold_ready_seen = 1;
        hold_ready_edge = edge_number;
        note($sformatf("vis_tready is %b at edge %0d with the crossing held and no subgrid open", vis_tready,
                       edge_number));
      end
      if (vis_tvalid === 1'b1 && vis_tready === 1'b1) begin
        hold_taken.push_back(edge_number);
        hold_open = !vis_tlast;
      end
    end
  end

  function automatic string hold_taken_text();
    string text;
    text = "";
    foreach (hold_taken[k]) begin
      if (k > 0) text = {text, " "};
      text = {text, $sformatf("%0d", hold_taken[k])};
    end
    return text;
  endfunction

  // one loss just after edge 0, the first beat shown just after edge offset
  task automatic hold_entry_case(bit by_lock, int beats, int offset);
    bit [31:0] status;
    bit [31:0] bits;
    bit down_seen;
    bit delivered;
    bit waited;
    int gridded;
    int discarded;
    int packets;
    int closed;
    int unsigned started;
    string loss;
    string outcome;
    string where;
    string problems;

    loss = "core_rst_n";
    if (by_lock) loss = "loss of lock";
    where = $sformatf("%s, %0d-beat subgrid shown after edge %0d", loss, beats, offset);
    wait_packets();
    gridded = gridder_tb_scoreboard::gridded_total;
    discarded = gridder_tb_scoreboard::discarded_total;
    packets = gridder_tb_scoreboard::packets_checked;
    closed = gridder_tb_scoreboard::packets_closed;

    // edge numbering starts here
    after_edge();
    hold_base = cycle - HOLD_START_EDGE - 1;
    hold_shut_edge = by_lock ? HOLD_SHUT_LOCK : HOLD_SHUT_CORE;
    hold_open = 0;
    hold_ready_seen = 0;
    hold_taken.delete();
    hold_watch = 1;
    hold_shut = 1;

    fork
      begin
        repeat (-1 - HOLD_START_EDGE) after_edge();
        lose_core(by_lock);
      end
      begin
        repeat (offset - 1 - HOLD_START_EDGE) after_edge();
        stimulus::push_subgrid(beats, PLACE_INSIDE);
      end
    join

    // The shut window ends when STATUS shows the core back in service, not when it shows ready:
    // a waiting beat is taken as soon as the input opens, before any read could show ready.
    started = cycle;
    down_seen = 0;
    forever begin
      read_status(status);
      if (!status[STATUS_IN_SERVICE]) down_seen = 1;
      if (down_seen && status[STATUS_IN_SERVICE]) break;
      if (cycle - started > READY_TIMEOUT) fail($sformatf("%s: STATUS 0x%0h, in service not left and regained", where,
                                                          status));
    end
    hold_shut = 0;

    wait_ready();
    wait_source_empty();

    // a TLAST subgrid taken before the loss leaves a packet that never starts
    gridder_tb_scoreboard::tracker::drop_lost();
    wait_packets();
    hold_watch = 0;

    // every beat taken is in a packet, or vis_lost says it was lost
    gridded = gridder_tb_scoreboard::gridded_total - gridded;
    discarded = gridder_tb_scoreboard::discarded_total - discarded;
    packets = gridder_tb_scoreboard::packets_checked - packets;
    closed = gridder_tb_scoreboard::packets_closed - closed;
    delivered = gridded == beats && discarded == 0 && packets == 1 && closed == 0;
    waited = hold_taken.size() == 0 || hold_taken[0] >= hold_shut_edge;
    read_error_bits(bits);
    problems = "";
    if (hold_ready_seen) begin
      problems = {problems, $sformatf("; vis_tready 1 at edge %0d while held, with no subgrid open", hold_ready_edge)};
    end
    if (waited && !delivered) problems = {problems, "; the subgrid waited out the hold but was not gridded"};
    if (bits[ERROR_VIS_LOST] == delivered) begin
      problems = {problems, $sformatf("; vis_lost is %0d, expected %0d", bits[ERROR_VIS_LOST], !delivered)};
    end
    if (bits[ERROR_DRAIN_CLOSED]) problems = {problems, "; drain_closed set with no packet open"};
    if (bits[ERROR_LOCK_LOST] != by_lock) problems = {problems, $sformatf("; lock_lost is %0d", bits[ERROR_LOCK_LOST])};
    outcome = "lost";
    if (delivered) outcome = "gridded";
    note($sformatf("hold entry, %s: taken at edges %s, %s, ERROR 0x%0h", where, hold_taken_text(), outcome, bits));
    if (problems != "") begin
      fail($sformatf("hold entry, %s: taken at edges %s, %0d gridded, %0d discarded, %0d packets; ERROR reads 0x%0h%s",
                     where, hold_taken_text(), gridded, discarded, packets, bits, problems));
    end

    check_error_bits(bits[ERROR_DRAIN_CLOSED], bits[ERROR_VIS_LOST], bits[ERROR_LOCK_LOST], where);
    check_subgrid_open(0, where);
  endtask

  task automatic test_hold_entry();
    start_run(16, 8);
    sink_mode = READY_ALWAYS;
    vis_hold_valid = 1;

    for (int by_lock = 0; by_lock < 2; by_lock++) begin
      for (int offset = HOLD_FIRST_OFFSET; offset <= HOLD_LAST_OFFSET; offset++) begin
        hold_entry_case(by_lock, HOLD_SUBGRID_BEATS, offset);
        hold_entry_case(by_lock, 1, offset);
      end
    end

    vis_hold_valid = 0;
    stimulus::push_subgrid(10, PLACE_RANDOM);
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------

  bit started = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, TERMS %0d, fabric period %.3f ns", test_name, seed, TERMS, period_ns));

    case (test_name)
      "workload":     watchdog_ns = 80000;
      "tables":       watchdog_ns = 60000;
      "reset_sweep":  watchdog_ns = 80000;
      "hold_entry":   watchdog_ns = 80000;
      default:        watchdog_ns = 40000;
    endcase

    case (test_name)
      "workload", "subgrids", "edges", "tables", "backpressure", "fabric_reset", "core_reset", "lock_loss",
      "both_resets", "reset_sweep", "hold_entry": started = 1;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // Every run has a process of its own, which keeps the code that Verilator generates for each
  // one short enough to compile quickly.
  initial begin
    wait (started);
    if (test_name == "workload") test_workload();
  end

  initial begin
    wait (started);
    if (test_name == "subgrids") test_subgrids();
  end

  initial begin
    wait (started);
    if (test_name == "edges") test_edges();
  end

  initial begin
    wait (started);
    if (test_name == "tables") test_tables();
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") test_backpressure();
  end

  initial begin
    wait (started);
    if (test_name == "fabric_reset") test_fabric_reset();
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") test_core_loss(0);
  end

  initial begin
    wait (started);
    if (test_name == "lock_loss") test_core_loss(1);
  end

  initial begin
    wait (started);
    if (test_name == "both_resets") test_both_resets();
  end

  initial begin
    wait (started);
    if (test_name == "reset_sweep") test_reset_sweep();
  end

  initial begin
    wait (started);
    if (test_name == "hold_entry") test_hold_entry();
  end

endmodule
