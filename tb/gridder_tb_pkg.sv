// Testbench shared state: verdict, cycle count, agent queues and records
package gridder_tb_pkg;

  import gridder_pkg::*;

  // run state
  int unsigned cycle = 0;
  real period_ns = 1.0;
  bit finished = 0;

  // agents drive random values on every input until the first reset
  bit scramble = 0;

  // Static methods, so that Verilator calls them rather than inlining them at every use.
  class verdict;
    static function void fail(string reason);
      if (!finished) begin
        finished = 1;
        $display("BENCH FAIL %s (at %0t ps, fabric cycle %0d)", reason, $time, cycle);
        $finish;
      end
    endfunction
  endclass

  function automatic void fail(string reason);
    verdict::fail(reason);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // register map
  localparam bit [13:0] ADDR_ID = 14'h0000;
  localparam bit [13:0] ADDR_STATUS = 14'h0004;
  localparam bit [13:0] ADDR_ERROR = 14'h0008;
  localparam bit [13:0] ADDR_PLL_CONFIG = 14'h000C;
  localparam bit [13:0] ADDR_DROPPED = 14'h0010;
  localparam bit [13:0] ADDR_VISIBILITIES = 14'h0014;
  localparam bit [13:0] ADDR_KERNEL = 14'h1000;
  localparam bit [13:0] ADDR_WEIGHT = 14'h2000;

  localparam int STATUS_LOCK = 0;
  localparam int STATUS_IN_SERVICE = 1;
  localparam int STATUS_READY = 2;
  localparam int STATUS_SUBGRID_OPEN = 3;

  localparam int ERROR_DRAIN_CLOSED = 0;
  localparam int ERROR_VIS_LOST = 1;
  localparam int ERROR_LOCK_LOST = 2;

  localparam bit [2:0] SIZE_BYTE = 3'b000;
  localparam bit [2:0] SIZE_HALF = 3'b001;
  localparam bit [2:0] SIZE_WORD = 3'b010;

  // core service as the testbench knows it, and the last loss of it at the pins
  bit in_service = 0;
  int unsigned service_since = 0;
  int unsigned loss_cycle = 0;
  bit loss_seen = 0;

  // fabric cycles that a core-side transfer may wait while the core is in service
  localparam int CORE_ACCESS_LIMIT = 24;

  // fabric cycles from a loss of core service at the pins to the ERROR of a waiting transfer
  localparam int LOSS_ERROR_LIMIT = 8;

  // AHB master queue
  typedef struct {
    int id;
    bit write;
    bit [13:0] addr;
    bit [2:0] size;
    bit [31:0] wdata;
    int idle_before;
  } ahb_request_t;

  typedef struct {
    bit done;
    bit error;
    bit aborted;
    bit [31:0] rdata;
    int waits;
    int address_cycle;
    int end_cycle;
  } ahb_response_t;

  ahb_request_t ahb_requests[$];
  ahb_response_t ahb_responses[int];
  int ahb_next_id = 0;
  bit ahb_busy = 0;
  int ahb_idle_after_reset = 1;
  int ahb_max_core_cycles = 0;

  // visibility source queue
  typedef struct {
    bit [127:0] data;
    bit last;
    int gap;
  } vis_beat_t;

  vis_beat_t vis_queue[$];
  bit vis_presenting = 0;
  bit vis_hold_valid = 0;
  int vis_gap_percent = 30;
  int vis_gap_max = 3;

  // the source as a master that fabric_rst_n does not reset, showing beats through it
  bit vis_outside_reset = 0;

  // accept times, kept while a measurement is open
  bit measure_accepts = 0;
  int unsigned measure_stalls = 0;
  realtime accept_times[$];
  int unsigned last_accept_cycle = 0;
  bit last_accept_tlast = 0;

  // drain sink pattern
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_TOGGLE,
    READY_LOW
  } ready_mode_t;

  ready_mode_t sink_mode = READY_ALWAYS;
  int sink_ready_percent = 90;

  // table entries that the stimulus may use
  int phase_first = 0;
  int phase_count = 1;
  int channel_first = 0;
  int channel_count = 1;

  // origins of the previous visibility, for overlapping footprints
  int previous_u = 0;
  int previous_v = 0;

  typedef enum int {
    PLACE_INSIDE,
    PLACE_RANDOM,
    PLACE_EDGE,
    PLACE_OUTSIDE,
    PLACE_WIDE,
    PLACE_HITS
  } placement_t;

  // Static methods, so that Verilator calls them rather than inlining them at every use.
  class stimulus;

    static function bit [127:0] make_record(bit [15:0] real_part, bit [15:0] imag_part, bit [7:0] channel,
                                            bit [7:0] u_phase, int u_origin, bit [7:0] v_phase, int v_origin);
      bit [127:0] record;
      record = {$urandom, $urandom, $urandom, $urandom};
      record[15:0] = real_part;
      record[31:16] = imag_part;
      record[39:32] = channel;
      record[47:40] = u_phase;
      record[55:48] = 8'(u_origin);
      record[63:56] = v_phase;
      record[71:64] = 8'(v_origin);
      return record;
    endfunction

    // Q1.15 value with the extremes drawn more often than chance
    static function bit [15:0] random_q15();
      int pick;
      pick = $urandom_range(99);
      if (pick < 4) return 16'h8000;
      if (pick < 8) return 16'h7FFF;
      if (pick < 10) return 16'h0000;
      return 16'($urandom);
    endfunction

    static function bit [127:0] random_kernel_entry();
      bit [127:0] entry;
      for (int i = 0; i < TAPS; i++) entry[16*i +: 16] = random_q15();
      return entry;
    endfunction

    static function int between(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    static function bit [127:0] visibility_at(int u_origin, int v_origin);
      return make_record(16'($urandom), 16'($urandom), 8'(channel_first + between(0, channel_count - 1)),
                         8'(phase_first + between(0, phase_count - 1)), u_origin,
                         8'(phase_first + between(0, phase_count - 1)), v_origin);
    endfunction

    // an origin that overhangs an edge by 1 to 7 points
    static function int overhang();
      return $urandom_range(1) ? between(-7, -1) : between(25, 31);
    endfunction

    static function int outside();
      return $urandom_range(1) ? between(-128, -8) : between(32, 127);
    endfunction

    // Overlapping footprints: the same origin again, or the next footprint four columns on and
    // five to seven rows down, so that its first taps meet the last taps of this one within the
    // tiles' three-cycle window.
    static function void next_hit(output int u, output int v);
      int pick;
      pick = $urandom_range(99);
      if (pick < 25) begin
        u = previous_u;
        v = previous_v;
      end else if (pick < 65) begin
        u = previous_u + 4;
        v = previous_v + between(5, 7);
      end else if (pick < 80) begin
        u = previous_u + between(-2, 2);
        v = previous_v + between(-2, 2);
      end else begin
        u = between(-4, 28);
        v = between(-4, 28);
      end
      if (u > 26 || u < -4) u = between(-3, 10);
      if (v > 26 || v < -4) v = between(-3, 10);
    endfunction

    static function bit [127:0] visibility(placement_t placement);
      int u;
      int v;
      case (placement)
        PLACE_INSIDE: begin
          u = between(0, 24);
          v = between(0, 24);
        end
        PLACE_EDGE: begin
          case ($urandom_range(2))
            0: begin
              u = overhang();
              v = between(0, 24);
            end
            1: begin
              u = between(0, 24);
              v = overhang();
            end
            default: begin
              u = overhang();
              v = overhang();
            end
          endcase
        end
        PLACE_OUTSIDE: begin
          if ($urandom_range(1)) begin
            u = outside();
            v = between(-128, 127);
          end else begin
            u = between(-128, 127);
            v = outside();
          end
        end
        PLACE_WIDE: begin
          u = between(-128, 127);
          v = between(-128, 127);
        end
        PLACE_HITS: next_hit(u, v);
        default: begin
          u = between(-8, 31);
          v = between(-8, 31);
        end
      endcase
      previous_u = u;
      previous_v = v;
      return visibility_at(u, v);
    endfunction

    static function void push_visibility(bit [127:0] record, bit last, int gap = 0);
      vis_beat_t beat;
      beat.data = record;
      beat.last = last;
      beat.gap = gap;
      vis_queue.push_back(beat);
    endfunction

    // a subgrid of count visibilities, the last with TLAST unless open
    static function void push_subgrid(int count, placement_t placement, bit open = 0);
      for (int k = 0; k < count; k++) begin
        push_visibility(visibility(placement), !open && k == count - 1);
      end
    endfunction

    // Fabric-side registers answer at once, core-side ones within 24 cycles in service, and
    // by 8 cycles after a loss of service at the pins.
    static function void check_response(ahb_response_t response);
      if (response.aborted) return;
      if (!response.error && response.end_cycle - response.address_cycle > ahb_max_core_cycles) begin
        ahb_max_core_cycles = response.end_cycle - response.address_cycle;
      end
      if (loss_seen && loss_cycle > response.address_cycle && response.end_cycle >= loss_cycle) begin
        if (response.end_cycle > loss_cycle + LOSS_ERROR_LIMIT - 1) begin
          fail($sformatf("AHB transfer ended %0d cycles after the loss of core service at the pins",
                         response.end_cycle - loss_cycle + 1));
        end
        if (!response.error && response.end_cycle > loss_cycle + 2) begin
          fail("AHB transfer waiting at a loss of core service ended with OKAY");
        end
      end else if (response.end_cycle - response.address_cycle > CORE_ACCESS_LIMIT) begin
        fail($sformatf("AHB transfer took %0d cycles", response.end_cycle - response.address_cycle));
      end
    endfunction

    static function string address_text(bit [13:0] addr);
      return $sformatf("0x%04h", addr);
    endfunction

    // an OKAY, with no wait state on the fabric side
    static function void check_okay(bit write, bit [13:0] addr, ahb_response_t response);
      if (response.error || response.aborted) begin
        fail($sformatf("%s of %s ended with ERROR", write ? "write" : "read", address_text(addr)));
      end
      if (addr < ADDR_DROPPED && response.waits != 0) begin
        fail($sformatf("%s of %s had %0d wait states", write ? "write" : "read", address_text(addr), response.waits));
      end
    endfunction

    // tile tap position of broadcast cycle c of a record, or -1 when dropped
    static function int tap_point(bit [127:0] record, int k, int c);
      int u_origin;
      int v_origin;
      int column;
      int row;
      u_origin = int'(signed'(record[55:48]));
      v_origin = int'(signed'(record[71:64]));
      column = u_origin + ((k - u_origin) % 4 + 4) % 4 + 4 * (c / 8);
      row = v_origin + c % 8;
      if (column < 0 || column >= GRID || row < 0 || row >= GRID) return -1;
      return row * GRID + column;
    endfunction

    // taps of record b that meet a tap of the record a before it, within three cycles in a tile
    static function int close_hits(bit [127:0] a, bit [127:0] b);
      int hits;
      hits = 0;
      for (int k = 0; k < TILES; k++) begin
        for (int later = 0; later < 3; later++) begin
          for (int earlier = 13 + later; earlier < 16; earlier++) begin
            if (tap_point(b, k, later) >= 0 && tap_point(b, k, later) == tap_point(a, k, earlier)) hits++;
          end
        end
      end
      return hits;
    endfunction

    static function int ahb_push(bit write, bit [13:0] addr, bit [31:0] wdata, bit [2:0] size = SIZE_WORD,
                                 int idle = 1);
      ahb_request_t request;
      request.id = ahb_next_id;
      request.write = write;
      request.addr = addr;
      request.size = size;
      request.wdata = wdata;
      request.idle_before = idle;
      ahb_next_id++;
      ahb_requests.push_back(request);
      return request.id;
    endfunction

  endclass

endpackage
