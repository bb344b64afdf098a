// Scoreboard: accepted visibilities into the model, drain beats against its packets
package gridder_tb_scoreboard;

  import gridder_pkg::*;
  import gridder_tb_pkg::*;

  // Beats taken within this many fabric cycles of a loss of core service at the pins may
  // still have reached the input FIFO before the hold, and are lost with it.
  localparam int LOSS_GRACE = 8;

  // An output packet may go on with real data this long after the loss before it closes.
  localparam int CLOSE_GRACE = 16;

  class packet_t;
    gridder_model::beat_t beats [DRAIN_BEATS];
    int number;
    int visibilities;
    bit lost;
    int lost_cycle;
    int close_cycle;
    int held_index;
    bit forced;

    function new();
      lost = 0;
      lost_cycle = 0;
      close_cycle = -1;
      held_index = -1;
      forced = 0;
    endfunction
  endclass

  // input side
  bit tracking = 0;
  bit input_open = 0;
  bit discarding = 0;
  bit loss_window = 0;
  int unsigned loss_window_end = 0;
  int subgrid_size = 0;
  int gridded_total = 0;
  int discarded_total = 0;
  int packets_made = 0;
  bit lost_since_check = 0;

  // output side
  packet_t expected[$];
  packet_t current = null;
  int beat_index = 0;
  int packets_checked = 0;
  int packets_closed = 0;
  int nonzero_beats = 0;
  bit fabric_reset_active = 0;
  int unsigned first_beat_cycle = 0;
  int unsigned last_beat_cycle = 0;
  int unsigned packet_start_cycle = 0;

  // core counters: known base and visibilities accepted since, in segments that a fabric
  // reset closes (a closed segment may have been issued only in part)
  bit [31:0] base_dropped = 0;
  bit [31:0] base_visibilities = 0;
  int pending_dropped[$];
  int pending_segment[$];
  int segment = 0;

  // Static methods, so that Verilator calls them rather than inlining them at every use.
  class tracker;

    // input edge
    static function void vis_edge(bit valid, bit ready, bit [127:0] data, bit last, bit fabric_low);
      if (!tracking) return;

      if (loss_window && cycle >= loss_window_end) begin
        loss_window = 0;
        discarding = input_open;
      end

      if (!(valid && ready)) return;

      if (fabric_low || fabric_reset_active) begin
        discarded_total++;
        return;
      end

      if (loss_window) begin
        discarded_total++;
        input_open = !last;
        return;
      end

      if (discarding) begin
        discarded_total++;
        if (last) begin
          discarding = 0;
          input_open = 0;
        end
        return;
      end

      gridder_model::grid_visibility(data[RECORD_BITS-1:0]);
      pending_dropped.push_back(gridder_model::dropped_taps(data[RECORD_BITS-1:0]));
      pending_segment.push_back(segment);
      subgrid_size++;
      gridded_total++;
      input_open = !last;

      if (last) begin
        packet_t packet;
        packet = new();
        for (int b = 0; b < DRAIN_BEATS; b++) begin
          packet.beats[b] = gridder_model::drain_beat(b);
        end
        gridder_model::clear_grid();
        packet.number = packets_made;
        packet.visibilities = subgrid_size;
        packets_made++;
        subgrid_size = 0;
        expected.push_back(packet);
      end
    endfunction

    // loss of core service seen at the pins (core_rst_n or lock), in the cycle before the first
    // edge that sees it
    static function void core_loss();
      int unsigned event_cycle;
      event_cycle = cycle + 1;

      if (subgrid_size > 0) lost_since_check = 1;
      gridder_model::clear_grid();
      subgrid_size = 0;

      if (current != null && current.close_cycle < 0) begin
        current.close_cycle = event_cycle + CLOSE_GRACE;
      end
      foreach (expected[k]) begin
        if (!expected[k].lost) begin
          expected[k].lost = 1;
          expected[k].lost_cycle = event_cycle + CLOSE_GRACE;
        end
      end

      loss_window = 1;
      loss_window_end = event_cycle + LOSS_GRACE;

      gridder_model::reset_counters();
      base_dropped = 0;
      base_visibilities = 0;
      pending_dropped.delete();
      pending_segment.delete();
    endfunction

    static function void fabric_reset_begin();
      fabric_reset_active = 1;
      gridder_model::clear_grid();
      subgrid_size = 0;
      input_open = 0;
      discarding = 0;
      loss_window = 0;
      segment++;
    endfunction

    static function void fabric_reset_end();
      fabric_reset_active = 0;
      current = null;
      beat_index = 0;
      expected.delete();
    endfunction

    // packets lost at a loss of core service and now past their grace
    static function void drop_lost();
      while (expected.size() > 0 && expected[0].lost && cycle >= expected[0].lost_cycle) begin
        void'(expected.pop_front());
      end
    endfunction

    // first beat of a packet: the oldest that is still due
    static function void start_packet(bit fabric_low);
      drop_lost();
      if (expected.size() == 0) begin
        if (!(fabric_low || fabric_reset_active)) begin
          fail("drain_tvalid rose with no packet due");
        end
        return;
      end
      current = expected.pop_front();
      if (current.lost) begin
        current.close_cycle = current.lost_cycle;
      end
      beat_index = 0;
      packet_start_cycle = cycle;
    endfunction

    static function string beat_text(int b, gridder_model::beat_t beat);
      string text;
      text = $sformatf("beat %0d (term %0d row %0d group %0d):", b, b / (GRID * 8), (b / 8) % GRID, b % 8);
      for (int q = 0; q < 4; q++) begin
        text = {text, $sformatf(" %08h_%08h", beat[64*q+32 +: 32], beat[64*q +: 32])};
      end
      return text;
    endfunction

    // output edge
    static function void drain_edge(bit valid, bit ready, gridder_model::beat_t data, bit last, bit fabric_low);
      gridder_model::beat_t want;
      bit zero_only;

      if (!tracking) return;

      if (current != null && current.close_cycle >= 0 && current.held_index < 0 && cycle >= current.close_cycle) begin
        current.held_index = valid ? beat_index : beat_index - 1;
      end

      if (!valid) return;

      if (current == null) begin
        start_packet(fabric_low);
        if (current == null) return;
      end

      if (!ready) return;

      if (beat_index == 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      want = current.beats[beat_index];

      if (current.close_cycle >= 0) begin
        zero_only = current.forced || (current.held_index >= 0 && beat_index > current.held_index);
        if (zero_only && data != '0) begin
          fail($sformatf("packet %0d closed after a loss of core service, %s expected zero", current.number,
                         beat_text(beat_index, data)));
        end
        if (!zero_only && data != want) begin
          if (data == '0) begin
            current.forced = 1;
          end else begin
            fail($sformatf("packet %0d while closing: got %s, expected %s or zero", current.number,
                           beat_text(beat_index, data), beat_text(beat_index, want)));
          end
        end
      end else if (data != want) begin
        fail($sformatf("packet %0d: got %s, expected %s", current.number, beat_text(beat_index, data),
                       beat_text(beat_index, want)));
      end

      if (data != '0) nonzero_beats++;
      if (last != (beat_index == DRAIN_BEATS - 1)) begin
        fail($sformatf("packet %0d: drain_tlast is %0d on beat %0d", current.number, last, beat_index));
      end

      beat_index++;
      if (beat_index == DRAIN_BEATS) begin
        if (current.close_cycle >= 0) packets_closed++;
        packets_checked++;
        current = null;
        beat_index = 0;
      end
    endfunction

    // nothing left to deliver
    static function bit output_idle();
      return current == null && expected.size() == 0;
    endfunction

    // Matches DROPPED and VISIBILITIES read over the bus against the visibilities accepted.
    // Every closed segment may have been issued in part, the open one must be issued wholly.
    static function bit counters_match(bit [31:0] dropped, bit [31:0] visibilities, output string text);
      int segment_first[$];
      int segment_length[$];
      int choice[$];
      int total;
      bit found;
      int last_segment;

      for (int k = 0; k < pending_segment.size(); k++) begin
        if (k == 0 || pending_segment[k] != pending_segment[k-1]) begin
          segment_first.push_back(k);
          segment_length.push_back(0);
        end
        segment_length[segment_length.size()-1]++;
      end
      last_segment = segment_first.size() - 1;
      if (last_segment >= 0 && pending_segment[pending_segment.size()-1] != segment) begin
        last_segment = -1;
      end

      found = 0;
      foreach (segment_first[s]) choice.push_back(0);

      // every combination of issued prefixes, the open segment last
      forever begin
        bit [31:0] sum_dropped;
        bit [31:0] sum_visibilities;
        bit allowed;
        sum_dropped = base_dropped;
        sum_visibilities = base_visibilities;
        allowed = 1;
        foreach (choice[s]) begin
          for (int k = 0; k < choice[s]; k++) begin
            sum_dropped += 32'(pending_dropped[segment_first[s] + k]);
          end
          sum_visibilities += 32'(choice[s]);
          if (s == last_segment && choice[s] != segment_length[s]) allowed = 0;
        end
        if (allowed && sum_dropped == dropped && sum_visibilities == visibilities) begin
          found = 1;
          break;
        end
        begin
          int s;
          s = 0;
          while (s < choice.size() && choice[s] == segment_length[s]) begin
            choice[s] = 0;
            s++;
          end
          if (s == choice.size()) break;
          choice[s]++;
        end
      end

      total = pending_dropped.size();
      text = $sformatf("DROPPED %0d VISIBILITIES %0d against base %0d/%0d and %0d pending in %0d segments", dropped,
                       visibilities, base_dropped, base_visibilities, total, segment_first.size());
      if (found) begin
        base_dropped = dropped;
        base_visibilities = visibilities;
        pending_dropped.delete();
        pending_segment.delete();
      end
      return found;
    endfunction

  endclass

endpackage
