// Models, checks and tests of the sardonyx_are testbench
package are_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ADDRESS_ID        = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL   = 16'h0004;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS    = 16'h000C;
  localparam logic [15:0] ADDRESS_ERRORS    = 16'h0010;
  localparam logic [15:0] ADDRESS_STEPS     = 16'h0014;
  localparam logic [15:0] ADDRESS_DENSE     = 16'h0018;
  localparam logic [15:0] ADDRESS_SPARSE    = 16'h001C;
  localparam logic [15:0] ADDRESS_ENTRIES   = 16'h0020;
  localparam logic [31:0] BLOCK_ID          = 32'h53415201;

  localparam int COUNTER_ENTRIES  = 0;
  localparam int COUNTER_STEPS    = 1;
  localparam int COUNTER_DENSE    = 2;
  localparam int COUNTER_SPARSE   = 3;
  localparam int COUNTER_STEPS_IN = 4;
  localparam int COUNTERS         = 5;

  localparam int ERROR_CREDIT = 0;
  localparam int ERROR_LENGTH = 1;
  localparam int ERROR_ORDER  = 2;
  localparam int ERROR_FORMAT = 4;

  localparam int SEND_CHUNKWISE = 0;
  localparam int SEND_RANDOM    = 1;

  localparam int CHUNK_FULL   = 0;
  localparam int CHUNK_RANDOM = 1;
  localparam int CHUNK_SMALL  = 2;

  localparam int READY_ALWAYS   = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_SEGMENTS = 2;

  localparam real MGMT_PERIOD = 4.0;
  localparam real NEVER       = -1.0;
  localparam real PENDING     = 1.0e15;

  typedef struct packed {
    logic         force_send;
    logic [3:0]   keep;
    logic         last;
    logic         eol;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic         dense;
    logic [28:0]  group;
    logic [2:0]   count;
    logic         step_end;
  } egress_beat_t;

  // One peer's accepted list for one step
  class peer_list;
    logic [31:0] index[$];
    logic [31:0] value[$];
    realtime     arrival[$];
    realtime     end_arrival;
  endclass

  // Summed output of one step, cut into windows
  class step_expect;
    int          number;
    logic [31:0] index[$];
    logic [31:0] value[$];
    int          contributions[$];
    realtime     arrival[$];
    int          window_of[$];
    int          window_start[$];
    int          window_end[$];
    int          window_fill[$];
    int          window_inputs[$];
    int          decision[$];
    int          input_entries;

  endclass

  function automatic int keep_lanes(logic [3:0] keep);
    case (keep)
      4'b0000: return 0;
      4'b0001: return 1;
      4'b0011: return 2;
      4'b0111: return 3;
      4'b1111: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic logic [3:0] lanes_keep(int lanes);
    case (lanes)
      0:       return 4'b0000;
      1:       return 4'b0001;
      2:       return 4'b0011;
      3:       return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  // Merge eight sorted lists, sum equal indices, mark windows
  function automatic step_expect build_step(peer_list lists[$]);
    step_expect step;
    int position[8];
    logic [31:0] smallest;
    logic [31:0] sum;
    int count;
    realtime first;
    bit found;
    int window;

    step = new();
    step.input_entries = 0;
    for (int p = 0; p < 8; p++) begin
      position[p] = 0;
    end

    forever begin
      found = 0;
      smallest = '0;
      for (int p = 0; p < 8; p++) begin
        if (position[p] < lists[p].index.size()) begin
          if (!found || lists[p].index[position[p]] < smallest) begin
            smallest = lists[p].index[position[p]];
            found = 1;
          end
        end
      end
      if (!found) break;

      // The tree passes an index only once every peer has shown a larger one or its end
      first = 0.0;
      for (int p = 0; p < 8; p++) begin
        if (position[p] < lists[p].index.size()) begin
          if (lists[p].arrival[position[p]] > first) first = lists[p].arrival[position[p]];
        end else if (lists[p].end_arrival > first) begin
          first = lists[p].end_arrival;
        end
      end

      sum = '0;
      count = 0;
      for (int p = 0; p < 8; p++) begin
        if (position[p] < lists[p].index.size() && lists[p].index[position[p]] == smallest) begin
          sum = sum + lists[p].value[position[p]];
          count++;
          position[p]++;
        end
      end
      step.index.push_back(smallest);
      step.value.push_back(sum);
      step.contributions.push_back(count);
      step.arrival.push_back(first);
      step.input_entries += count;
    end

    // Windows share index bits 31 to 8
    window = -1;
    for (int i = 0; i < step.index.size(); i++) begin
      if (i == 0 || step.index[i][31:8] != step.index[i-1][31:8]) begin
        if (window >= 0) step.window_end.push_back(i);
        window++;
        step.window_start.push_back(i);
        step.window_fill.push_back(0);
        step.window_inputs.push_back(0);
        step.decision.push_back(-1);
      end
      step.window_of.push_back(window);
      step.window_fill[window] = step.window_fill[window] + 1;
      step.window_inputs[window] = step.window_inputs[window] + step.contributions[i];
    end
    if (window >= 0) step.window_end.push_back(step.index.size());
    return step;
  endfunction

  // Bench state, models and tests, stepped once a clk cycle by the top module
  class are_bench;

    // Settings and pin images, copied in and out by the top module
    string        test_name = "";
    real          clk_period = 0.94118;
    real          lag_ns = 24.0;
    longint       cycle = 0;
    logic         rst_n = 1'b0;
    logic         mgmt_rst_n = 1'b0;
    logic [7:0]   rx_credit = '0;
    logic         tx_valid = 1'b0;
    logic [255:0] tx_data = '0;
    logic         tx_dense = 1'b0;
    logic [28:0]  tx_group = '0;
    logic [2:0]   tx_count = '0;
    logic         tx_end = 1'b0;
    logic         rx_valid = 1'b0;
    logic [2:0]   rx_peer = '0;
    logic [3:0]   rx_keep = '0;
    logic         rx_last = 1'b0;
    logic         rx_eol = 1'b0;
    logic [255:0] rx_data = '0;
    logic         tx_ready = 1'b0;

    function new();
      reset_bookkeeping();
      void'(add_epoch(128, 0.0));
      epoch_end[0] = 0.0;
      for (int p = 0; p < 8; p++) begin
        open_list[p] = new();
        peer_enable[p] = 1'b1;
        credits[p] = 0;
        chunk_open[p] = 1'b0;
        list_started[p] = 1'b0;
      end
    endfunction

    // Verdict
    int    error_count = 0;
    bit    finished = 1'b0;
    string figure_lines[$];

    function void end_run();
      if (finished) return;
      finished = 1'b1;
      foreach (figure_lines[i]) $display("%s", figure_lines[i]);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors in %s", error_count, test_name);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    function void fail(string message);
      if (finished) return;
      error_count++;
      if (error_count <= 30) $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
      if (error_count >= 30) end_run();
    endfunction

    function void report(string message);
      if (!finished) $display("%s", message);
    endfunction

    function void figure(string message);
      figure_lines.push_back(message);
    endfunction

    // Counter history, so that a read can be bounded by the events around it
    longint  counter_total[COUNTERS];
    // Arrays of queues are sized to a power of two: Verilator 5.046 loses a push_back through a
    // bounds-checked index
    realtime counter_time[8][$];
    longint  counter_value[8][$];
    realtime clear_request[COUNTERS];
    realtime clear_acknowledge[COUNTERS];

    function void count_event(int counter, int amount, realtime moment);
      counter_total[counter] += amount;
      counter_time[counter].push_back(moment);
      counter_value[counter].push_back(counter_total[counter]);
    endfunction

    function longint counter_at(int counter, realtime moment);
      for (int i = counter_time[counter].size() - 1; i >= 0; i--) begin
        if (counter_time[counter][i] <= moment) return counter_value[counter][i];
      end
      return 0;
    endfunction

    // Error bit history
    realtime error_time[5];
    realtime error_maybe_time[5];
    realtime error_clear_request[5];
    realtime error_clear_acknowledge[5];

    function void error_event(int error_bit);
      error_time[error_bit] = $realtime;
    endfunction

    function void reset_bookkeeping();
      for (int c = 0; c < COUNTERS; c++) begin
        counter_total[c] = 0;
        counter_time[c].delete();
        counter_value[c].delete();
        clear_request[c] = NEVER;
        clear_acknowledge[c] = NEVER;
      end
      for (int b = 0; b < 5; b++) begin
        error_time[b] = NEVER;
        error_maybe_time[b] = NEVER;
        error_clear_request[b] = NEVER;
        error_clear_acknowledge[b] = NEVER;
      end
    endfunction

    // 0 must read clear, 1 must read set, 2 either
    function int error_expectation(int error_bit, realtime request_time);
      int definite;
      realtime event_time;
      bit cleared;
      cleared = error_clear_acknowledge[error_bit] != NEVER;
      event_time = error_time[error_bit];
      if (event_time == NEVER) begin
        definite = 0;
      end else if (cleared && event_time <= error_clear_acknowledge[error_bit]) begin
        definite = (event_time >= error_clear_request[error_bit] - lag_ns) ? 2 : 0;
      end else begin
        definite = (event_time > request_time - lag_ns) ? 2 : 1;
      end
      if (definite == 1) return 1;
      if (error_maybe_time[error_bit] != NEVER) begin
        if (!cleared || error_maybe_time[error_bit] >= error_clear_request[error_bit] - lag_ns) return 2;
      end
      return definite;
    endfunction

    // Threshold history: epoch j starts being possible when its write is requested and is
    // certain once acknowledged
    int      epoch_value[$];
    realtime epoch_start[$];
    realtime epoch_end[$];
    int      epoch_floor = 0;
    int      threshold_register = 128;
    int      watch_low = -1;
    int      watch_high = -1;
    int      watched_low = 0;
    int      watched_high = 0;

    function int add_epoch(int value, realtime start);
      epoch_value.push_back(value);
      epoch_start.push_back(start);
      epoch_end.push_back(PENDING);
      return epoch_value.size() - 1;
    endfunction

    function void watch_thresholds(int low, int high);
      watch_low = low;
      watch_high = high;
      watched_low = 0;
      watched_high = 0;
    endfunction

    function void lock_window(step_expect step, int window, bit dense, realtime moment, string where);
      realtime opened_after;
      realtime opened_before;
      int chosen;
      int first_possible;
      int last_possible;
      int fill;
      bit possible;
      bit all_low;
      bit all_high;
      string values;

      if (step.decision[window] >= 0) begin
        if (step.decision[window] != int'(dense)) begin
          fail($sformatf("%s: window 0x%06h (fill %0d) mixes dense and sparse beats", where,
                         step.index[step.window_start[window]][31:8], step.window_fill[window]));
        end
        return;
      end

      opened_after = step.arrival[step.window_start[window]];
      opened_before = moment;
      fill = step.window_fill[window];
      chosen = -1;
      first_possible = -1;
      last_possible = -1;
      values = "";
      for (int j = 0; j < epoch_value.size(); j++) begin
        possible = (epoch_start[j] <= opened_before) &&
                   (j == epoch_value.size() - 1 || opened_after <= epoch_end[j+1]);
        if (!possible) continue;
        if (first_possible < 0) first_possible = j;
        last_possible = j;
        values = {values, $sformatf(" %0d", epoch_value[j])};
        if (chosen < 0 && j >= epoch_floor && ((fill > epoch_value[j]) == dense)) chosen = j;
      end

      if (watch_low >= 0 && fill > watch_low && fill <= watch_high && first_possible >= 0) begin
        all_low = 1'b1;
        all_high = 1'b1;
        for (int j = first_possible; j <= last_possible; j++) begin
          if (epoch_value[j] != watch_low) all_low = 1'b0;
          if (epoch_value[j] != watch_high) all_high = 1'b0;
        end
        if (all_low) watched_low++;
        if (all_high) watched_high++;
      end

      step.decision[window] = dense;
      if (chosen < 0) begin
        fail($sformatf("%s: window 0x%06h with fill %0d went %s, but the threshold in effect could only be%s (earlier windows used epoch %0d)",
                       where, step.index[step.window_start[window]][31:8], fill, dense ? "dense" : "sparse",
                       values, epoch_floor));
        return;
      end
      epoch_floor = chosen;
    endfunction

    // Reset state as the bench sees it
    bit core_reset_active = 1'b1;
    int cycles_in_reset = 0;
    bit mgmt_low_seen = 1'b1;

    // Ingress model: applies the interface's error rules to what the sender delivered
    int          credits[8];
    realtime     credit_arrival[8][$];
    bit          chunk_open[8];
    int          chunk_entries[8];
    bit          list_started[8];
    logic [31:0] list_last_index[8];
    peer_list    open_list[8];
    peer_list    done_list[8][$];
    step_expect  expected_steps[$];
    int          steps_built = 0;
    longint      share_total = 0;
    longint      share_sparse_small = 0;
    longint      share_dense = 0;

    function void complete_steps();
      peer_list lists[$];
      step_expect step;
      bit ready;
      forever begin
        ready = 1'b1;
        for (int p = 0; p < 8; p++) begin
          if (done_list[p].size() == 0) ready = 1'b0;
        end
        if (!ready) return;
        lists.delete();
        for (int p = 0; p < 8; p++) begin
          lists.push_back(done_list[p].pop_front());
        end
        step = build_step(lists);
        step.number = steps_built;
        steps_built++;
        expected_steps.push_back(step);
        match_pending();
        count_event(COUNTER_STEPS_IN, 1, $realtime);
        for (int w = 0; w < step.window_fill.size(); w++) begin
          share_total += step.window_inputs[w];
          if (step.window_fill[w] > threshold_register) begin
            share_dense += step.window_inputs[w];
          end else if (step.window_fill[w] < 64) begin
            share_sparse_small += step.window_inputs[w];
          end
        end
      end
    endfunction

    function void ingress_beat(int peer, beat_t beat);
      int lanes;
      logic [31:0] index;
      logic [31:0] value;

      if (!chunk_open[peer]) begin
        if (credits[peer] == 0) begin
          error_event(ERROR_CREDIT);
          return;
        end
        credits[peer]--;
        void'(credit_arrival[peer].pop_front());
        chunk_open[peer] = 1'b1;
        chunk_entries[peer] = 0;
      end

      lanes = keep_lanes(beat.keep);
      if (lanes < 0 || (!beat.last && lanes != 4) || (beat.eol && !beat.last)) begin
        error_event(ERROR_FORMAT);
      end else if (lanes > 0 && chunk_entries[peer] + lanes > 256) begin
        error_event(ERROR_LENGTH);
      end else begin
        for (int e = 0; e < lanes; e++) begin
          index = beat.data[64*e+32 +: 32];
          value = beat.data[64*e +: 32];
          if (list_started[peer] && index <= list_last_index[peer]) begin
            error_event(ERROR_ORDER);
          end else begin
            open_list[peer].index.push_back(index);
            open_list[peer].value.push_back(value);
            open_list[peer].arrival.push_back($realtime);
            list_started[peer] = 1'b1;
            list_last_index[peer] = index;
            count_event(COUNTER_ENTRIES, 1, $realtime);
          end
        end
        chunk_entries[peer] += lanes;
      end

      if (beat.last) begin
        chunk_open[peer] = 1'b0;
        if (beat.eol) begin
          open_list[peer].end_arrival = $realtime;
          done_list[peer].push_back(open_list[peer]);
          open_list[peer] = new();
          list_started[peer] = 1'b0;
          complete_steps();
        end
      end
    endfunction

    // Sender model of the packet processor
    beat_t   peer_queue[8][$];
    bit      peer_enable[8];
    logic [7:0] credit_seen = '0;
    int      send_mode = SEND_CHUNKWISE;
    int      idle_percent = 0;
    int      chunk_peer = -1;
    int      round_robin = 0;
    int      release_priority_peer = -1;
    bit      release_priority_sent = 1'b0;
    bit      junk_in_reset = 1'b0;
    bit      junk_when_idle = 1'b0;
    bit      first_beat_after_core_reset = 1'b0;
    int      first_beats_sent = 0;
    longint  last_send_cycle = 0;
    int      initial_credit_state = 0;
    realtime initial_credit_deadline = 0.0;
    bit      initial_credit_late = 1'b0;

    function bit eligible(int p);
      if (!peer_enable[p] || peer_queue[p].size() == 0) return 1'b0;
      if (chunk_open[p]) return 1'b1;
      if (peer_queue[p][0].force_send) return credits[p] == 0;
      return credits[p] > 0;
    endfunction

    function void drive_idle();
      rx_valid = 1'b0;
      if (junk_when_idle) begin
        rx_peer = 3'($urandom());
        rx_keep = 4'($urandom());
        rx_last = 1'($urandom());
        rx_eol = 1'($urandom());
        for (int w = 0; w < 8; w++) rx_data[32*w +: 32] = $urandom();
      end else begin
        rx_peer = '0;
        rx_keep = '0;
        rx_last = 1'b0;
        rx_eol = 1'b0;
        rx_data = '0;
      end
    endfunction

    function void drive_beat(int p, beat_t beat);
      rx_valid = 1'b1;
      rx_peer = 3'(p);
      rx_keep = beat.keep;
      rx_last = beat.last;
      rx_eol = beat.eol;
      rx_data = beat.data;
    endfunction

    function void drive_junk();
      rx_valid = 1'($urandom());
      rx_peer = 3'($urandom());
      rx_keep = 4'($urandom());
      rx_last = 1'($urandom());
      rx_eol = 1'($urandom());
      for (int w = 0; w < 8; w++) rx_data[32*w +: 32] = $urandom();
    endfunction

    function int choose_peer();
      int chosen;
      int candidates[$];
      realtime oldest;
      int p;
      chosen = -1;
      if (send_mode == SEND_CHUNKWISE) begin
        if (chunk_peer >= 0 && chunk_open[chunk_peer] && eligible(chunk_peer)) return chunk_peer;
        oldest = 0.0;
        for (int k = 0; k < 8; k++) begin
          p = (round_robin + k) % 8;
          if (eligible(p) && credit_arrival[p].size() > 0) begin
            if (chosen < 0 || credit_arrival[p][0] < oldest) begin
              chosen = p;
              oldest = credit_arrival[p][0];
            end
          end
        end
        if (chosen >= 0) round_robin = (chosen + 1) % 8;
        return chosen;
      end
      if ($urandom_range(99, 0) < idle_percent) return -1;
      for (int k = 0; k < 8; k++) begin
        if (eligible(k)) candidates.push_back(k);
      end
      if (candidates.size() == 0) return -1;
      return candidates[$urandom_range(candidates.size() - 1, 0)];
    endfunction

    function void sender_cycle(bit core_released_now, bit mgmt_released_now);
      int chosen;
      beat_t beat;

      if (core_reset_active) begin
        if (junk_in_reset && cycles_in_reset >= 3 && cycles_in_reset <= 12) drive_junk();
        else drive_idle();
        return;
      end

      // Nothing is credited yet, so this beat must be dropped
      if (core_released_now && first_beat_after_core_reset) begin
        first_beat_after_core_reset = 1'b0;
        beat.force_send = 1'b1;
        beat.keep = 4'b1111;
        beat.last = 1'b1;
        beat.eol = 1'b0;
        for (int e = 0; e < 4; e++) beat.data[64*e +: 64] = {32'(100 + e), $urandom()};
        drive_beat($urandom_range(7, 0), beat);
        error_maybe_time[ERROR_CREDIT] = $realtime;
        first_beats_sent++;
        return;
      end

      chosen = -1;
      if (mgmt_released_now && release_priority_peer >= 0) begin
        peer_enable[release_priority_peer] = 1'b1;
        if (eligible(release_priority_peer)) begin
          chosen = release_priority_peer;
          release_priority_sent = 1'b1;
        end
        release_priority_peer = -1;
      end
      if (chosen < 0) chosen = choose_peer();
      if (chosen < 0) begin
        drive_idle();
        return;
      end

      beat = peer_queue[chosen].pop_front();
      drive_beat(chosen, beat);
      ingress_beat(chosen, beat);
      chunk_peer = beat.last ? -1 : chosen;
      last_send_cycle = cycle;
      sent_cycle.push_back(cycle);
      sent_lanes.push_back(keep_lanes(beat.keep));
    endfunction

    function void credit_cycle();
      logic [7:0] now_credit;
      now_credit = rx_credit;

      for (int p = 0; p < 8; p++) begin
        if (credit_seen[p]) begin
          credits[p]++;
          credit_arrival[p].push_back($realtime);
          if (credits[p] > 2) fail($sformatf("peer %0d holds %0d credits", p, credits[p]));
        end
      end
      credit_seen = '0;

      if (core_reset_active) begin
        if (cycles_in_reset >= 3 && now_credit != 0) fail($sformatf("rx_credit 0x%02h during core reset", now_credit));
        return;
      end

      case (initial_credit_state)
        0: begin
          if (now_credit == 8'hFF) begin
            initial_credit_state = 1;
            credit_seen = now_credit;
          end else if (now_credit != 0) begin
            fail($sformatf("first credits after core reset are 0x%02h, not 0xFF", now_credit));
            credit_seen = now_credit;
            initial_credit_state = 2;
          end else if (!mgmt_rst_n) begin
            initial_credit_deadline = $realtime + 64.0 * clk_period + 16.0 * MGMT_PERIOD;
          end else if ($realtime > initial_credit_deadline && !initial_credit_late) begin
            fail("initial credits not returned within 64 clk and 16 mgmt_clk cycles of the resets ending");
            initial_credit_late = 1'b1;
          end
        end
        1: begin
          if (now_credit != 8'hFF) fail($sformatf("second initial credit cycle shows 0x%02h, not 0xFF", now_credit));
          credit_seen = now_credit;
          initial_credit_state = 2;
          // The core credits only after the configuration has landed
          if (epoch_end[epoch_end.size() - 1] > $realtime) epoch_end[epoch_end.size() - 1] = $realtime;
        end
        default: begin
          credit_seen = now_credit;
        end
      endcase
    endfunction

    // Egress checker and scoreboard
    int           ready_mode = READY_ALWAYS;
    int           ready_percent = 100;
    int           ready_segment_left = 0;
    bit           hold_pending = 1'b0;
    egress_beat_t held = '0;
    longint       last_transfer_cycle = 0;
    longint       egress_beats = 0;
    int           match_position = 0;
    longint       retired_total = 0;
    longint       retire_cycle[$];
    longint       retire_value[$];

    function bit next_ready();
      case (ready_mode)
        READY_ALWAYS: return 1'b1;
        READY_RANDOM: return $urandom_range(99, 0) < ready_percent;
        default: begin
          if (ready_segment_left == 0) begin
            ready_segment_left = $urandom_range(300, 20);
            case ($urandom_range(4, 0))
              0: ready_percent = 0;
              1: ready_percent = 10;
              2: ready_percent = 50;
              3: ready_percent = 90;
              default: ready_percent = 100;
            endcase
          end
          ready_segment_left--;
          return $urandom_range(99, 0) < ready_percent;
        end
      endcase
    endfunction

    // Beats wait here until every peer has finished the step they belong to
    egress_beat_t pending_beats[$];
    realtime      pending_time[$];
    longint       pending_cycle[$];

    function string beat_text(egress_beat_t beat);
      return $sformatf("dense %0b group 0x%07h count %0d end %0b data %064h", beat.dense, beat.group, beat.count,
                       beat.step_end, beat.data);
    endfunction

    function void finish_step(realtime moment);
      void'(expected_steps.pop_front());
      match_position = 0;
      count_event(COUNTER_STEPS, 1, moment);
    endfunction

    function void match_pending();
      while (pending_beats.size() > 0 && expected_steps.size() > 0) begin
        match_beat(pending_beats.pop_front(), pending_time.pop_front(), pending_cycle.pop_front());
      end
    endfunction

    function void match_beat(egress_beat_t beat, realtime moment, longint beat_cycle);
      step_expect step;
      logic [255:0] expected;
      logic [28:0] group;
      int position;
      int window;
      int lanes;
      longint retired;
      string where;

      step = expected_steps[0];
      where = $sformatf("step %0d, egress beat at %0.3f ns", step.number, moment);
      position = match_position;
      retired = 0;
      expected = '0;

      if (step.index.size() == 0) begin
        if (beat.dense || beat.count != 0 || !beat.step_end || beat.data != 0 || beat.group != 0) begin
          fail($sformatf("%s: empty step needs one sparse beat with count 0 and tx_end, got %s", where, beat_text(beat)));
        end
        finish_step(moment);
        return;
      end

      if (beat.dense) begin
        window = step.window_of[position];
        lock_window(step, window, 1'b1, moment, where);
        group = step.index[position][31:3];
        if (beat.count != 0) fail($sformatf("%s: dense beat with tx_count %0d", where, beat.count));
        if (beat.group != group) fail($sformatf("%s: dense beat for group 0x%07h, expected group 0x%07h", where, beat.group, group));
        while (position < step.index.size() && step.index[position][31:3] == group) begin
          expected[32*step.index[position][2:0] +: 32] = step.value[position];
          retired += step.contributions[position];
          position++;
        end
        if (beat.data != expected) fail($sformatf("%s: dense data %064h, expected %064h", where, beat.data, expected));
        if (position == step.window_end[window]) count_event(COUNTER_DENSE, 1, moment);
      end else begin
        if (beat.group != 0) fail($sformatf("%s: sparse beat with tx_group 0x%07h", where, beat.group));
        lanes = beat.count;
        if (lanes == 0 || lanes > 4) fail($sformatf("%s: sparse beat with tx_count %0d", where, beat.count));
        if (lanes > 4) lanes = 4;
        for (int e = 0; e < lanes; e++) begin
          if (position >= step.index.size()) begin
            fail($sformatf("%s: sparse beat carries %0d entries past the step's last", where, lanes - e));
            break;
          end
          window = step.window_of[position];
          lock_window(step, window, 1'b0, moment, where);
          expected[64*e +: 64] = {step.index[position], step.value[position]};
          retired += step.contributions[position];
          position++;
          if (position == step.window_end[window]) count_event(COUNTER_SPARSE, 1, moment);
        end
        if (beat.data != expected) fail($sformatf("%s: sparse data %064h, expected %064h", where, beat.data, expected));
        if (lanes < 4 && position < step.index.size()) begin
          window = step.window_of[position];
          if (position != step.window_start[window]) begin
            fail($sformatf("%s: sparse beat of %0d entries inside window 0x%06h", where, lanes, step.index[position][31:8]));
          end else begin
            lock_window(step, window, 1'b1, moment, {where, " (short sparse beat ahead of it)"});
          end
        end
      end

      if (beat.step_end != (position == step.index.size())) begin
        fail($sformatf("%s: tx_end %0b, expected %0b (%0d of %0d entries sent)", where, beat.step_end,
                       position == step.index.size(), position, step.index.size()));
      end
      retired_total += retired;
      retire_cycle.push_back(beat_cycle);
      retire_value.push_back(retired_total);
      match_position = position;
      if (position >= step.index.size()) finish_step(moment);
    endfunction

    function void egress_cycle();
      bit ready;
      egress_beat_t beat;
      beat.data = tx_data;
      beat.dense = tx_dense;
      beat.group = tx_group;
      beat.count = tx_count;
      beat.step_end = tx_end;
      if (core_reset_active) begin
        if (cycles_in_reset >= 3 && tx_valid) fail("tx_valid high during core reset");
        tx_ready = 1'($urandom());
        hold_pending = 1'b0;
        return;
      end
      if (hold_pending && (!tx_valid || beat != held)) begin
        fail($sformatf("tx outputs changed while tx_ready was low: held %s, now valid %0b %s", beat_text(held), tx_valid,
                       beat_text(beat)));
      end
      ready = next_ready();
      tx_ready = ready;
      if (tx_valid && ready) begin
        egress_beats++;
        last_transfer_cycle = cycle;
        pending_beats.push_back(beat);
        pending_time.push_back($realtime);
        pending_cycle.push_back(cycle);
        match_pending();
      end
      hold_pending = tx_valid && !ready;
      held = beat;
    endfunction

    // Core reset: the sender loses its credits and abandons everything in flight
    function void lose_core_state();
      for (int p = 0; p < 8; p++) begin
        peer_queue[p].delete();
        credits[p] = 0;
        credit_arrival[p].delete();
        chunk_open[p] = 1'b0;
        chunk_entries[p] = 0;
        list_started[p] = 1'b0;
        open_list[p] = new();
        done_list[p].delete();
      end
      credit_seen = '0;
      chunk_peer = -1;
      expected_steps.delete();
      pending_beats.delete();
      pending_time.delete();
      pending_cycle.delete();
      judge_counter_id.delete();
      judge_value.delete();
      judge_request.delete();
      judge_acknowledge.delete();
      judge_clear_request.delete();
      judge_clear_acknowledge.delete();
      match_position = 0;
      hold_pending = 1'b0;
      initial_credit_state = 0;
      initial_credit_late = 1'b0;
      reset_bookkeeping();
    endfunction

    function void core_cycle();
      bit core_released_now;
      bit mgmt_released_now;
      core_released_now = 1'b0;
      mgmt_released_now = 1'b0;

      if (!rst_n) begin
        if (!core_reset_active) begin
          core_reset_active = 1'b1;
          cycles_in_reset = 0;
          lose_core_state();
        end else begin
          cycles_in_reset++;
        end
      end else if (core_reset_active) begin
        core_reset_active = 1'b0;
        core_released_now = 1'b1;
        initial_credit_deadline = $realtime + 64.0 * clk_period + 16.0 * MGMT_PERIOD;
      end

      if (!mgmt_rst_n) begin
        mgmt_low_seen = 1'b1;
      end else if (mgmt_low_seen) begin
        mgmt_low_seen = 1'b0;
        mgmt_released_now = 1'b1;
      end

      egress_cycle();
      credit_cycle();
      sender_cycle(core_released_now, mgmt_released_now);

      if (!core_reset_active && expected_steps.size() > 0 && cycle - last_transfer_cycle > 20000) begin
        fail($sformatf("no egress beat for 20000 cycles with %0d steps pending", expected_steps.size()));
        end_run();
      end
      if (!core_reset_active && traffic_queued() && cycle - last_send_cycle > 20000) begin
        fail("no ingress beat for 20000 cycles with beats queued (credits stopped)");
        end_run();
      end
    endfunction

    function string counter_name(int counter);
      case (counter)
        COUNTER_ENTRIES: return "ENTRIES";
        COUNTER_STEPS:   return "STEPS";
        COUNTER_DENSE:   return "DENSE";
        COUNTER_SPARSE:  return "SPARSE";
        default:         return "STATUS steps";
      endcase
    endfunction

    function logic [15:0] counter_address(int counter);
      case (counter)
        COUNTER_ENTRIES: return ADDRESS_ENTRIES;
        COUNTER_STEPS:   return ADDRESS_STEPS;
        COUNTER_DENSE:   return ADDRESS_DENSE;
        COUNTER_SPARSE:  return ADDRESS_SPARSE;
        default:         return ADDRESS_STATUS;
      endcase
    endfunction

    function bit steps_field_within(longint value, longint low, longint high);
      if (low <= high) return value >= low && value <= high;
      return value >= low || value <= high;
    endfunction

    // A counter read must lie between the events before its request and those up to its
    // acknowledge. It is judged once every beat before it has been matched to its step.
    int      judge_counter_id[$];
    longint  judge_value[$];
    realtime judge_request[$];
    realtime judge_acknowledge[$];
    realtime judge_clear_request[$];
    realtime judge_clear_acknowledge[$];

    function void judge_counter(int counter, longint value, realtime request_time, realtime acknowledge_time);
      judge_counter_id.push_back(counter);
      judge_value.push_back(value);
      judge_request.push_back(request_time);
      judge_acknowledge.push_back(acknowledge_time);
      judge_clear_request.push_back(clear_request[counter]);
      judge_clear_acknowledge.push_back(clear_acknowledge[counter]);
    endfunction

    function void judge_deferred();
      int counter;
      longint value;
      longint low;
      longint high;
      while (judge_counter_id.size() > 0) begin
        counter = judge_counter_id.pop_front();
        value = judge_value.pop_front();
        low = counter_at(counter, judge_request[0] - lag_ns);
        high = counter_at(counter, judge_acknowledge[0]);
        if (judge_clear_acknowledge[0] != NEVER) begin
          low -= counter_at(counter, judge_clear_acknowledge[0]);
          high -= counter_at(counter, judge_clear_request[0] - lag_ns);
        end
        if (low < 0) low = 0;
        if (counter == COUNTER_STEPS_IN) begin
          if (high - low < 65536 && !steps_field_within(value, low % 65536, high % 65536)) begin
            fail($sformatf("STATUS steps completed read at %0.3f ns is %0d, expected %0d to %0d", judge_acknowledge[0], value,
                           low % 65536, high % 65536));
          end
        end else if (value < low || value > high) begin
          fail($sformatf("%s read at %0.3f ns is %0d, expected %0d to %0d", counter_name(counter), judge_acknowledge[0], value,
                         low, high));
        end
        void'(judge_request.pop_front());
        void'(judge_acknowledge.pop_front());
        void'(judge_clear_request.pop_front());
        void'(judge_clear_acknowledge.pop_front());
      end
    endfunction

    // Traffic state
    function bit traffic_queued();
      for (int p = 0; p < 8; p++) begin
        if (peer_enable[p] && peer_queue[p].size() > 0) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit sender_idle();
      for (int p = 0; p < 8; p++) begin
        if (peer_queue[p].size() > 0 || chunk_open[p] || done_list[p].size() > 0) return 1'b0;
        if (open_list[p].index.size() > 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit traffic_done();
      for (int p = 0; p < 8; p++) begin
        if (peer_queue[p].size() > 0 || chunk_open[p] || done_list[p].size() > 0) return 1'b0;
        if (open_list[p].index.size() > 0) return 1'b0;
      end
      return expected_steps.size() == 0 && pending_beats.size() == 0;
    endfunction

    function bit credits_home();
      if (initial_credit_state != 2) return 1'b0;
      for (int p = 0; p < 8; p++) begin
        if (credits[p] != 2) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Stimulus lists, one per peer, filled in index order
    logic [31:0] build_index[8][$];
    logic [31:0] build_value[8][$];

    function void build_add(int p, logic [31:0] index, logic [31:0] value);
      build_index[p].push_back(index);
      build_value[p].push_back(value);
    endfunction

    function void build_window_density(logic [23:0] window, int per_ten_thousand);
      for (int o = 0; o < 256; o++) begin
        for (int p = 0; p < 8; p++) begin
          if ($urandom_range(9999, 0) < per_ten_thousand) build_add(p, {window, 8'(o)}, $urandom());
        end
      end
    endfunction

    // Exactly fill distinct indices, each from a random peer and others with overlap_percent
    function void build_window_fill(logic [23:0] window, int fill, int overlap_percent);
      int order[256];
      bit chosen[256];
      int swap;
      int k;
      int first;
      for (int o = 0; o < 256; o++) begin
        order[o] = o;
        chosen[o] = 1'b0;
      end
      for (int o = 255; o > 0; o--) begin
        k = $urandom_range(o, 0);
        swap = order[o];
        order[o] = order[k];
        order[k] = swap;
      end
      for (int o = 0; o < fill && o < 256; o++) chosen[order[o]] = 1'b1;
      for (int o = 0; o < 256; o++) begin
        if (!chosen[o]) continue;
        first = $urandom_range(7, 0);
        for (int p = 0; p < 8; p++) begin
          if (p == first || $urandom_range(99, 0) < overlap_percent) build_add(p, {window, 8'(o)}, $urandom());
        end
      end
    endfunction

    // Contiguous offsets, offset o from peer o mod 8
    function void build_window_interleaved(logic [23:0] window, int first, int count);
      for (int o = first; o < first + count; o++) begin
        build_add(o % 8, {window, 8'(o)}, $urandom());
      end
    endfunction

    // Exactly fill distinct random offsets, dealt to the peers in turn across windows
    int deal_peer = 0;

    function void build_window_dealt(logic [23:0] window, int fill);
      bit chosen[256];
      int placed;
      int offset;
      for (int o = 0; o < 256; o++) chosen[o] = 1'b0;
      placed = 0;
      while (placed < fill && placed < 256) begin
        offset = $urandom_range(255, 0);
        if (!chosen[offset]) begin
          chosen[offset] = 1'b1;
          placed++;
        end
      end
      for (int o = 0; o < 256; o++) begin
        if (!chosen[o]) continue;
        build_add(deal_peer, {window, 8'(o)}, $urandom());
        deal_peer = (deal_peer + 1) % 8;
      end
    endfunction

    function void push_beat(int p, logic [3:0] keep, bit last, bit eol, logic [255:0] data, bit force_send);
      beat_t beat;
      beat.force_send = force_send;
      beat.keep = keep;
      beat.last = last;
      beat.eol = eol;
      beat.data = data;
      peer_queue[p].push_back(beat);
    endfunction

    // Lanes past keep carry junk that the block must ignore
    function void push_raw_beat(int p, logic [3:0] keep, bit last, bit eol, logic [31:0] first_index, int stride);
      logic [255:0] data;
      for (int e = 0; e < 4; e++) data[64*e +: 64] = {first_index + 32'(stride * e), $urandom()};
      push_beat(p, keep, last, eol, data, 1'b0);
    endfunction

    function void push_chunk(int p, int first, int size, bit eol);
      logic [255:0] data;
      int lanes;
      bit last;
      if (size == 0) begin
        push_beat(p, 4'b0000, 1'b1, eol, '0, 1'b0);
        return;
      end
      for (int b = 0; b < size; b += 4) begin
        lanes = (size - b < 4) ? size - b : 4;
        data = '0;
        for (int e = 0; e < lanes; e++) data[64*e +: 64] = {build_index[p][first+b+e], build_value[p][first+b+e]};
        last = b + 4 >= size;
        push_beat(p, lanes_keep(lanes), last, last && eol, data, 1'b0);
      end
    endfunction

    function void enqueue_peer(int p, int policy);
      int total;
      int position;
      int size;
      total = build_index[p].size();
      position = 0;
      if (total == 0) push_chunk(p, 0, 0, 1'b1);
      while (position < total) begin
        case (policy)
          CHUNK_FULL: size = 256;
          CHUNK_SMALL: size = $urandom_range(12, 1);
          default: begin
            if ($urandom_range(99, 0) < 4) begin
              push_chunk(p, position, 0, 1'b0);
              continue;
            end
            size = $urandom_range(256, 1);
          end
        endcase
        if (size > total - position) size = total - position;
        push_chunk(p, position, size, position + size == total);
        position += size;
      end
      build_index[p].delete();
      build_value[p].delete();
    endfunction

    function void enqueue_step(int policy);
      for (int p = 0; p < 8; p++) enqueue_peer(p, policy);
    endfunction

    function logic [23:0] random_window_base(int span);
      return 24'($urandom_range(32'h00FF_FFFF - span, 0));
    endfunction

    // Ingress beats sent and the span of the last rate
    longint  sent_cycle[$];
    int      sent_lanes[$];
    longint  rate_first_cycle = 0;
    longint  rate_last_cycle = 0;

    // Ingress and egress beats a cycle over the span that the last rate measured
    function string span_text();
      longint beats;
      longint lanes;
      longint sent;
      real cycles;
      beats = 0;
      lanes = 0;
      sent = 0;
      foreach (sent_cycle[i]) begin
        if (sent_cycle[i] >= rate_first_cycle && sent_cycle[i] < rate_last_cycle) begin
          beats++;
          if (sent_lanes[i] > 0) lanes += sent_lanes[i];
        end
      end
      foreach (retire_cycle[i]) begin
        if (retire_cycle[i] >= rate_first_cycle && retire_cycle[i] < rate_last_cycle) sent++;
      end
      cycles = real'(rate_last_cycle - rate_first_cycle);
      if (cycles <= 0.0) return "no span measured";
      return $sformatf("over the span: ingress %0.3f beats and %0.3f entries a cycle, egress %0.3f beats a cycle",
                       real'(beats) / cycles, real'(lanes) / cycles, real'(sent) / cycles);
    endfunction

    // Input entries retired per cycle between the first and the last quarter of a section
    function real section_rate(int first_record);
      longint base;
      longint total;
      longint first_quarter;
      longint last_quarter;
      int first_point;
      int last_point;
      if (retire_value.size() <= first_record) return 0.0;
      base = (first_record > 0) ? retire_value[first_record - 1] : 0;
      total = retire_value[retire_value.size() - 1] - base;
      first_quarter = base + total / 4;
      last_quarter = base + (3 * total) / 4;
      first_point = -1;
      last_point = -1;
      for (int i = first_record; i < retire_value.size(); i++) begin
        if (first_point < 0 && retire_value[i] >= first_quarter) first_point = i;
        if (last_point < 0 && retire_value[i] >= last_quarter) last_point = i;
      end
      if (first_point < 0 || last_point <= first_point || retire_cycle[last_point] == retire_cycle[first_point]) return 0.0;
      rate_first_cycle = retire_cycle[first_point];
      rate_last_cycle = retire_cycle[last_point];
      return real'(retire_value[last_point] - retire_value[first_point]) /
             real'(retire_cycle[last_point] - retire_cycle[first_point]);
    endfunction

    function void set_traffic(int mode, int idle, int ready, bit junk);
      send_mode = mode;
      idle_percent = idle;
      ready_mode = ready;
      junk_when_idle = junk;
      for (int p = 0; p < 8; p++) peer_enable[p] = 1'b1;
    endfunction


    // Register port agent and reset drivers of the top module
    event        cycle_event;
    event        agent_start;
    event        agent_raised;
    event        agent_done;
    event        reset_change;
    bit          agent_request = 1'b0;
    bit          agent_write = 1'b0;
    logic [15:0] agent_address = '0;
    logic [31:0] agent_data = '0;
    logic [31:0] agent_read_data = '0;
    bit          agent_completed = 1'b0;
    realtime     agent_request_time = 0.0;
    realtime     agent_acknowledge_time = 0.0;
    bit          core_reset_level = 1'b1;
    bit          mgmt_reset_level = 1'b1;
    real         reset_min_ns = 16.0;

    task drive_core_reset(bit level);
      core_reset_level = level;
      -> reset_change;
      #0;
    endtask

    task drive_mgmt_reset(bit level);
      mgmt_reset_level = level;
      -> reset_change;
      #0;
    endtask

    task register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit completed,
                         output realtime request_time, output realtime acknowledge_time);
      agent_write = write;
      agent_address = address;
      agent_data = data;
      agent_request = 1'b1;
      -> agent_start;
      while (agent_request) @(agent_done);
      read_data = agent_read_data;
      completed = agent_completed;
      request_time = agent_request_time;
      acknowledge_time = agent_acknowledge_time;
    endtask

    task register_read(input logic [15:0] address, output logic [31:0] value,
                                 output realtime request_time, output realtime acknowledge_time);
      bit completed;
      register_access(1'b0, address, '0, value, completed, request_time, acknowledge_time);
      if (!completed) fail($sformatf("read of 0x%04h not completed", address));
    endtask

    task register_write(input logic [15:0] address, input logic [31:0] value);
      logic [31:0] unused;
      bit completed;
      realtime request_time;
      realtime acknowledge_time;
      register_access(1'b1, address, value, unused, completed, request_time, acknowledge_time);
      if (!completed) fail($sformatf("write of 0x%04h not completed", address));
    endtask

    task read_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
      logic [31:0] value;
      realtime request_time;
      realtime acknowledge_time;
      register_read(address, value, request_time, acknowledge_time);
      if (value !== expected) fail($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h", name, address, value, expected));
    endtask

    task write_threshold(input int value);
      register_write(ADDRESS_THRESHOLD, 32'(value));
    endtask

    task check_counter(int counter);
      logic [31:0] value;
      realtime request_time;
      realtime acknowledge_time;
      register_read(counter_address(counter), value, request_time, acknowledge_time);
      judge_counter(counter, longint'(value), request_time, acknowledge_time);
    endtask

    task check_errors();
      logic [31:0] value;
      realtime request_time;
      realtime acknowledge_time;
      int expectation;
      register_read(ADDRESS_ERRORS, value, request_time, acknowledge_time);
      if (value[31:5] != 0 || value[3]) fail($sformatf("ERRORS reads 0x%08h with reserved bits set", value));
      for (int b = 0; b < 5; b++) begin
        if (b == 3) continue;
        expectation = error_expectation(b, request_time);
        if (expectation != 2 && value[b] != expectation[0]) begin
          fail($sformatf("ERRORS bit %0d reads %0b, expected %0d (ERRORS 0x%08h)", b, value[b], expectation, value));
        end
      end
    endtask

    task clear_errors(input logic [31:0] bits);
      register_write(ADDRESS_ERRORS, bits);
    endtask

    // STATUS read twice, the second one surely with the core
    task check_status_quiet();
      logic [31:0] value;
      logic [31:0] expected;
      realtime request_time;
      realtime acknowledge_time;
      register_read(ADDRESS_STATUS, value, request_time, acknowledge_time);
      register_read(ADDRESS_STATUS, value, request_time, acknowledge_time);
      expected = {16'(counter_total[COUNTER_STEPS_IN]), 13'b0, 1'b0, 1'b1, 1'b0};
      if (value[15:0] !== expected[15:0]) fail($sformatf("STATUS in a quiet core reads 0x%08h, expected 0x%08h", value, expected));
      judge_counter(COUNTER_STEPS_IN, longint'(value[31:16]), request_time, acknowledge_time);
    endtask

    task check_quiet();
      check_status_quiet();
      check_errors();
      for (int c = COUNTER_ENTRIES; c <= COUNTER_SPARSE; c++) check_counter(c);
      judge_deferred();
    endtask

    task wait_cycles(int count);
      repeat (count) @(cycle_event);
    endtask

    task wait_credits_home(int limit);
      int waited;
      waited = 0;
      while (!credits_home()) begin
        @(cycle_event);
        waited++;
        if (waited > limit) begin
          fail($sformatf("credits not all returned after %0d cycles (peer credits %0d %0d %0d %0d %0d %0d %0d %0d)", limit,
                         credits[0], credits[1], credits[2], credits[3], credits[4], credits[5], credits[6], credits[7]));
          return;
        end
      end
    endtask

    task drain(int limit);
      int waited;
      waited = 0;
      while (!traffic_done()) begin
        @(cycle_event);
        waited++;
        if (sender_idle() && expected_steps.size() == 0 && pending_beats.size() > 0) begin
          fail($sformatf("%0d egress beats belong to no step, the first %s", pending_beats.size(), beat_text(pending_beats[0])));
          end_run();
        end
        if (waited > limit) begin
          fail($sformatf("traffic not drained after %0d cycles: %0d steps expected, queued beats %0d %0d %0d %0d %0d %0d %0d %0d",
                         limit, expected_steps.size(), peer_queue[0].size(), peer_queue[1].size(), peer_queue[2].size(),
                         peer_queue[3].size(), peer_queue[4].size(), peer_queue[5].size(), peer_queue[6].size(),
                         peer_queue[7].size()));
          end_run();
        end
      end
      wait_credits_home(2000);
      wait_cycles(16);
      judge_deferred();
    endtask

    task wait_egress_beats(longint count, int limit);
      int waited;
      waited = 0;
      while (egress_beats < count && waited < limit) begin
        @(cycle_event);
        waited++;
      end
    endtask

    // Resets
    task core_reset_pulse(real length);
      #(real'($urandom_range(999, 0)) / 1000.0);
      drive_core_reset(1'b0);
      #(length);
      drive_core_reset(1'b1);
    endtask

    task mgmt_reset_pulse(real length);
      int epoch;
      #(real'($urandom_range(999, 0)) / 1000.0);
      drive_mgmt_reset(1'b0);
      epoch = add_epoch(128, $realtime);
      #(length);
      drive_mgmt_reset(1'b1);
      epoch_end[epoch] = $realtime + 16.0 * MGMT_PERIOD;
      threshold_register = 128;
    endtask

    task both_reset_pulse(real length);
      int epoch;
      #(real'($urandom_range(999, 0)) / 1000.0);
      drive_core_reset(1'b0);
      drive_mgmt_reset(1'b0);
      epoch = add_epoch(128, $realtime);
      #(length);
      drive_core_reset(1'b1);
      drive_mgmt_reset(1'b1);
      epoch_end[epoch] = $realtime + 64.0 * clk_period + 16.0 * MGMT_PERIOD;
      threshold_register = 128;
    endtask

    // First register access after a core reset may or may not find the core
    task check_status_after_core_reset();
      logic [31:0] value;
      realtime request_time;
      realtime acknowledge_time;
      register_read(ADDRESS_STATUS, value, request_time, acknowledge_time);
      if (value != 32'h5 && value != 32'h4 && value != 32'h2) begin
        fail($sformatf("STATUS in the first cycle after a core reset reads 0x%08h, expected 0x5, 0x4 or 0x2", value));
      end
      report($sformatf("first access after core reset: STATUS 0x%08h", value));
    endtask

    // Mixed traffic with windows whose fill lies between two thresholds
    function void build_between_step(int windows, int between_fill);
      logic [23:0] base;
      base = random_window_base(windows * 2);
      for (int w = 0; w < windows; w++) begin
        case (w % 4)
          0, 2: build_window_fill(base + 24'(2 * w), between_fill, 25);
          1: build_window_fill(base + 24'(2 * w), $urandom_range(40, 1), 20);
          default: build_window_fill(base + 24'(2 * w), $urandom_range(256, 210), 30);
        endcase
      end
    endfunction

    function void send_small_step();
      for (int p = 0; p < 8; p++) build_add(p, 32'(1000 + p * 3), $urandom());
      enqueue_step(CHUNK_FULL);
    endfunction

    // Sweep a core reset across every cycle of a read that needs the core
    task sweep_core_reset();
      logic [31:0] value;
      bit completed;
      realtime request_time;
      realtime acknowledge_time;
      realtime duration;
      longint entries_before;
      int points;
      int none;

      report("CASE rst_n at minimum length asserted in each clk cycle of an ENTRIES read and its handshake");
      send_small_step();
      drain(5000);
      register_read(ADDRESS_ENTRIES, value, request_time, acknowledge_time);
      duration = acknowledge_time - request_time;
      points = int'((duration + 6.0 * MGMT_PERIOD) / clk_period);
      none = 0;
      for (int k = 0; k < points; k++) begin
        entries_before = counter_total[COUNTER_ENTRIES];
        fork
          register_access(1'b0, ADDRESS_ENTRIES, '0, value, completed, request_time, acknowledge_time);
          begin
            @(agent_raised);
            #(real'(k) * clk_period + 0.05);
            drive_core_reset(1'b0);
            #(reset_min_ns);
            drive_core_reset(1'b1);
          end
        join
        if (!completed) fail($sformatf("read of ENTRIES with a core reset %0d cycles in was not acknowledged", k));
        if (value != entries_before && value != 0) fail($sformatf("ENTRIES reads %0d across a core reset, expected %0d or 0", value, entries_before));
        if (value == 0) none++;
        wait_credits_home(400);
        check_status_quiet();
        check_counter(COUNTER_ENTRIES);
        send_small_step();
        drain(5000);
      end
      report($sformatf("SWEEP core reset across a %0.1f ns register read: %0d points, %0d answered without the core",
                       duration, points, none));
      check_quiet();
    endtask

    // Sweep a register port reset across every cycle of a read that needs the core
    task sweep_mgmt_reset();
      logic [31:0] value;
      bit completed;
      realtime request_time;
      realtime acknowledge_time;
      realtime duration;
      longint entries_before;
      int points;
      int abandoned;

      report("CASE mgmt_rst_n at minimum length asserted in each clk cycle of an ENTRIES read and its handshake");
      register_read(ADDRESS_ENTRIES, value, request_time, acknowledge_time);
      duration = acknowledge_time - request_time;
      points = int'((duration + 6.0 * MGMT_PERIOD) / clk_period);
      abandoned = 0;
      for (int k = 0; k < points; k++) begin
        entries_before = counter_total[COUNTER_ENTRIES];
        fork
          register_access(1'b0, ADDRESS_ENTRIES, '0, value, completed, request_time, acknowledge_time);
          begin
            int epoch;
            @(agent_raised);
            #(real'(k) * clk_period + 0.05);
            drive_mgmt_reset(1'b0);
            epoch = add_epoch(128, $realtime);
            #(reset_min_ns);
            drive_mgmt_reset(1'b1);
            epoch_end[epoch] = $realtime + 16.0 * MGMT_PERIOD;
            threshold_register = 128;
          end
        join
        if (completed && value != entries_before) fail($sformatf("ENTRIES reads %0d across a register port reset, expected %0d", value, entries_before));
        if (!completed) abandoned++;
        read_expect(ADDRESS_ENTRIES, 32'(entries_before), "ENTRIES in the first cycle after a register port reset");
        read_expect(ADDRESS_THRESHOLD, 32'd128, "DENSE_THRESHOLD after a register port reset");
        check_status_quiet();
      end
      report($sformatf("SWEEP register port reset across a %0.1f ns register read: %0d points, %0d abandoned",
                       duration, points, abandoned));
      check_quiet();
    endtask

    // Tests
    task test_workload();
      logic [23:0] base;
      bit dense_window[60];
      int placed;
      int slot;
      int steps;
      real rate;
      if (!$value$plusargs("steps=%d", steps)) steps = 12;
      set_traffic(SEND_CHUNKWISE, 0, READY_ALWAYS, 1'b0);
      report($sformatf("CASE %0d steps of eight uniform random lists, 4 dense and 56 sparse windows a step, tx_ready high", steps));
      for (int s = 0; s < steps; s++) begin
        base = random_window_base(80);
        for (int w = 0; w < 60; w++) dense_window[w] = 1'b0;
        placed = 0;
        while (placed < 4) begin
          slot = $urandom_range(59, 0);
          if (!dense_window[slot]) begin
            dense_window[slot] = 1'b1;
            placed++;
          end
        end
        for (int w = 0; w < 60; w++) begin
          if ($urandom_range(7, 0) == 0) base++;
          if (dense_window[w]) build_window_density(base + 24'(w), $urandom_range(3000, 2000));
          else build_window_density(base + 24'(w), $urandom_range(250, 80));
        end
        enqueue_step(CHUNK_FULL);
      end
      drain(200000);
      rate = section_rate(0);
      report($sformatf("SHARE sparse_windows_under_64 %0.3f", real'(share_sparse_small) / real'(share_total)));
      report($sformatf("SHARE dense_windows %0.3f", real'(share_dense) / real'(share_total)));
      if (real'(share_sparse_small) < 0.30 * real'(share_total)) fail("workload has under 30% of its entries in sparse windows of fewer than 64");
      if (real'(share_dense) < 0.30 * real'(share_total)) fail("workload has under 30% of its entries in dense windows");
      report($sformatf("workload: %0d steps, %0d input entries, %0d egress beats", steps, share_total, egress_beats));
      figure($sformatf("FIGURE entries_per_cycle %0.3f", rate));
      report(span_text());
      check_quiet();
    endtask

    task test_peak();
      logic [23:0] base;
      int steps;
      real rate;
      if (!$value$plusargs("steps=%d", steps)) steps = 2;
      set_traffic(SEND_CHUNKWISE, 0, READY_ALWAYS, 1'b0);
      report($sformatf("CASE %0d steps in which peer p holds the indices equal to p modulo 8, tx_ready high", steps));
      for (int s = 0; s < steps; s++) begin
        base = random_window_base(80);
        for (int k = 0; k < 2048; k++) begin
          for (int p = 0; p < 8; p++) build_add(p, {base, 8'h00} + 32'(8 * k + p), $urandom());
        end
        enqueue_step(CHUNK_FULL);
      end
      drain(200000);
      rate = section_rate(0);
      report($sformatf("peak: %0d steps, %0d input entries, %0d egress beats", steps, share_total, egress_beats));
      figure($sformatf("FIGURE peak_entries_per_cycle %0.3f", rate));
      report(span_text());
      check_quiet();
    endtask

    task test_reset_core_alone();
      report("CASE rst_n alone at minimum length in mid-traffic, DENSE_THRESHOLD 200 and windows of fill 150 (design review R5)");
      write_threshold(200);
      read_expect(ADDRESS_THRESHOLD, 32'd200, "DENSE_THRESHOLD");
      set_traffic(SEND_RANDOM, 10, READY_RANDOM, 1'b1);
      ready_percent = 90;
      for (int s = 0; s < 4; s++) begin
        build_between_step(12, 150);
        enqueue_step(CHUNK_RANDOM);
      end
      wait_egress_beats(60, 20000);
      wait_cycles($urandom_range(40, 0));
      junk_in_reset = 1'b1;
      first_beat_after_core_reset = 1'b1;
      core_reset_pulse(reset_min_ns);
      report("CASE register and ingress access in the first cycle after rst_n rises");
      check_status_after_core_reset();
      read_expect(ADDRESS_THRESHOLD, 32'd200, "DENSE_THRESHOLD after a core reset");
      if (first_beats_sent != 1) fail("no ingress beat in the first cycle after the core reset");
      wait_credits_home(400);
      check_errors();
      clear_errors(32'h1F);
      check_errors();

      report("CASE traffic after the core reset uses the threshold kept in the register port");
      watch_thresholds(128, 200);
      for (int s = 0; s < 3; s++) begin
        build_between_step(12, 150);
        enqueue_step(CHUNK_RANDOM);
      end
      drain(100000);
      report($sformatf("windows between 128 and 200 after the core reset: %0d under 200, %0d under 128", watched_high, watched_low));
      if (watched_high == 0) fail("no window tested the threshold kept across the core reset");
      check_quiet();
      sweep_core_reset();
    endtask

    task test_reset_mgmt_alone();
      int waited;
      report("CASE mgmt_rst_n alone at minimum length in mid-traffic, DENSE_THRESHOLD 200 and windows of fill 150 (design review R5)");
      write_threshold(200);
      set_traffic(SEND_RANDOM, 5, READY_ALWAYS, 1'b1);
      watch_thresholds(128, 200);
      for (int s = 0; s < 5; s++) begin
        build_between_step(12, 150);
        enqueue_step(CHUNK_RANDOM);
      end
      wait_egress_beats(150, 20000);
      waited = 0;
      while (!(chunk_open[0] && peer_queue[0].size() > 0) && waited < 20000) begin
        @(cycle_event);
        waited++;
      end
      if (!chunk_open[0]) fail("peer 0 never had an open chunk to hold across the register port reset");
      peer_enable[0] = 1'b0;
      wait_cycles($urandom_range(8, 1));
      release_priority_peer = 0;
      release_priority_sent = 1'b0;
      report("CASE register and ingress access in the first cycle after mgmt_rst_n rises");
      mgmt_reset_pulse(reset_min_ns);
      read_expect(ADDRESS_THRESHOLD, 32'd128, "DENSE_THRESHOLD in the first cycle after a register port reset");
      if (!release_priority_sent) fail("no ingress beat in the first cycle after the register port reset");
      drain(100000);
      report($sformatf("windows between 128 and 200 around the register port reset: %0d under 200, %0d under 128",
                       watched_high, watched_low));
      if (watched_high == 0 || watched_low == 0) fail("the register port reset did not fall between windows of both thresholds");
      check_quiet();
      sweep_mgmt_reset();
    endtask

    task test_reset_both_random_start();
      report("CASE reset values after both resets at minimum length from the start state");
      read_expect(ADDRESS_ID, BLOCK_ID, "ID after reset");
      read_expect(ADDRESS_THRESHOLD, 32'd128, "DENSE_THRESHOLD after reset");
      check_quiet();

      report("CASE both resets together at minimum length in mid-traffic, first-cycle accesses, then windows of fill 150 at threshold 128");
      write_threshold(200);
      set_traffic(SEND_RANDOM, 10, READY_RANDOM, 1'b1);
      ready_percent = 80;
      for (int s = 0; s < 3; s++) begin
        build_between_step(12, 150);
        enqueue_step(CHUNK_RANDOM);
      end
      wait_egress_beats(50, 20000);
      wait_cycles($urandom_range(30, 0));
      junk_in_reset = 1'b1;
      first_beat_after_core_reset = 1'b1;
      both_reset_pulse(reset_min_ns);
      read_expect(ADDRESS_THRESHOLD, 32'd128, "DENSE_THRESHOLD in the first cycle after both resets");
      if (first_beats_sent != 1) fail("no ingress beat in the first cycle after both resets");
      wait_credits_home(400);
      check_errors();
      clear_errors(32'h1F);

      watch_thresholds(128, 200);
      for (int s = 0; s < 3; s++) begin
        build_between_step(12, 150);
        enqueue_step(CHUNK_RANDOM);
      end
      drain(100000);
      report($sformatf("windows between 128 and 200 after both resets: %0d under 128, %0d under 200", watched_low, watched_high));
      if (watched_low == 0) fail("no window tested the threshold after both resets");
      check_quiet();

      report("CASE both resets at minimum length with egress stalled and every chunk buffer full, then traffic at threshold 128");
      write_threshold(200);
      ready_mode = READY_RANDOM;
      ready_percent = 0;
      for (int s = 0; s < 4; s++) begin
        build_between_step(12, 150);
        enqueue_step(CHUNK_FULL);
      end
      wait_cycles(600);
      first_beat_after_core_reset = 1'b1;
      both_reset_pulse(reset_min_ns);
      read_expect(ADDRESS_THRESHOLD, 32'd128, "DENSE_THRESHOLD in the first cycle after both resets");
      ready_percent = 70;
      wait_credits_home(400);
      clear_errors(32'h1F);
      watch_thresholds(128, 200);
      for (int s = 0; s < 2; s++) begin
        build_between_step(12, 150);
        enqueue_step(CHUNK_RANDOM);
      end
      drain(100000);
      if (watched_low == 0) fail("no window tested the threshold after the second pair of resets");
      check_quiet();
    endtask

    task test_registers();
      logic [31:0] value;
      realtime request_time;
      realtime acknowledge_time;
      logic [15:0] unmapped[$];
      int toggles;
      bit high;

      report("CASE reset value of every register, address bits 1 and 0 ignored, unmapped addresses read zero and ignore writes");
      read_expect(ADDRESS_ID, BLOCK_ID, "ID");
      read_expect(ADDRESS_CONTROL, 32'd0, "CONTROL");
      read_expect(ADDRESS_THRESHOLD, 32'd128, "DENSE_THRESHOLD");
      check_status_quiet();
      check_errors();
      for (int c = COUNTER_ENTRIES; c <= COUNTER_SPARSE; c++) check_counter(c);
      read_expect(16'h0003, BLOCK_ID, "ID with address bits 1 and 0 set");
      read_expect(16'h000A, 32'd128, "DENSE_THRESHOLD with address bit 1 set");
      unmapped = '{16'h0024, 16'h0028, 16'h0040, 16'h0108, 16'h1000, 16'h8008, 16'hFFFC};
      foreach (unmapped[i]) begin
        read_expect(unmapped[i], 32'd0, "unmapped address");
        register_write(unmapped[i], 32'hFFFF_FFFF);
      end
      read_expect(ADDRESS_THRESHOLD, 32'd128, "DENSE_THRESHOLD after writes to unmapped addresses");
      foreach (unmapped[i]) read_expect(unmapped[i], 32'd0, "unmapped address after a write");

      report("CASE writes to read-only registers");
      register_write(ADDRESS_ID, 32'h0);
      register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
      for (int c = COUNTER_ENTRIES; c <= COUNTER_SPARSE; c++) register_write(counter_address(c), 32'hFFFF_FFFF);
      read_expect(ADDRESS_ID, BLOCK_ID, "ID after a write");
      check_status_quiet();
      for (int c = COUNTER_ENTRIES; c <= COUNTER_SPARSE; c++) check_counter(c);

      report("CASE DENSE_THRESHOLD keeps bits 8 to 0");
      write_threshold(32'hFFFF_FFFF);
      read_expect(ADDRESS_THRESHOLD, 32'h1FF, "DENSE_THRESHOLD after writing all ones");
      write_threshold(100);
      read_expect(ADDRESS_THRESHOLD, 32'd100, "DENSE_THRESHOLD");

      report("CASE counter reads and CONTROL clears while the counters count");
      set_traffic(SEND_RANDOM, 5, READY_RANDOM, 1'b1);
      ready_percent = 85;
      for (int s = 0; s < 6; s++) begin
        build_between_step(8, 110);
        enqueue_step(CHUNK_RANDOM);
      end
      for (int i = 0; i < 10; i++) begin
        wait_cycles($urandom_range(150, 20));
        check_counter($urandom_range(COUNTER_SPARSE, COUNTER_ENTRIES));
        if (i % 3 == 1) register_write(ADDRESS_CONTROL, 32'h1);
      end
      drain(100000);
      read_expect(ADDRESS_CONTROL, 32'd0, "CONTROL");
      check_quiet();
      register_write(ADDRESS_CONTROL, 32'h0);
      check_quiet();
      register_write(ADDRESS_CONTROL, 32'h1);
      check_quiet();

      report("CASE ERRORS bits set by errors, cleared by writing 1, reserved bit 3");
      build_add(2, 32'd10, 32'd1);
      build_add(2, 32'd20, 32'd1);
      build_add(2, 32'd20, 32'd5);
      build_add(2, 32'd30, 32'd1);
      for (int i = 0; i < 257; i++) build_add(3, 32'(100 + i), 32'(i));
      for (int p = 0; p < 8; p++) begin
        if (p == 2 || p == 3) continue;
        build_add(p, 32'(50 + p), 32'(p));
      end
      for (int p = 0; p < 8; p++) begin
        if (p == 3) begin
          push_chunk(3, 0, 257, 1'b1);
          build_index[3].delete();
          build_value[3].delete();
        end else if (p == 4) begin
          push_raw_beat(4, 4'b0011, 1'b0, 1'b0, 32'd60, 1);
          enqueue_peer(4, CHUNK_FULL);
        end else begin
          enqueue_peer(p, CHUNK_FULL);
        end
      end
      drain(20000);
      check_errors();
      clear_errors(32'h4);
      check_errors();
      clear_errors(32'h8);
      check_errors();
      clear_errors(32'h0);
      check_errors();
      clear_errors(32'h12);
      check_errors();
      check_quiet();

      report("CASE ERRORS clear while the same error keeps occurring");
      for (int s = 0; s < 6; s++) begin
        for (int p = 0; p < 8; p++) begin
          for (int i = 0; i < 40; i++) build_add(p, 32'(s * 1000 + i * 3 + ((i % 9 == 8) ? -4 : 0)), $urandom());
        end
        enqueue_step(CHUNK_SMALL);
      end
      for (int i = 0; i < 6; i++) begin
        wait_cycles($urandom_range(60, 5));
        clear_errors(32'h4);
      end
      drain(50000);
      check_errors();
      clear_errors(32'h1F);
      check_errors();

      report("CASE DENSE_THRESHOLD writes as windows of fill 150 open and close, 100 and 200 alternating");
      set_traffic(SEND_RANDOM, 0, READY_ALWAYS, 1'b0);
      watch_thresholds(100, 200);
      for (int s = 0; s < 3; s++) begin
        for (int w = 0; w < 24; w++) build_window_fill(24'(s * 64 + w), 150, 20);
        enqueue_step(CHUNK_SMALL);
      end
      toggles = 0;
      high = 1'b1;
      while (!traffic_done()) begin
        wait_cycles(($urandom_range(1, 0) == 1) ? $urandom_range(40, 5) : $urandom_range(400, 150));
        write_threshold(high ? 200 : 100);
        high = !high;
        toggles++;
      end
      drain(50000);
      report($sformatf("threshold writes during traffic: %0d writes, %0d windows surely under 100, %0d surely under 200",
                       toggles, watched_low, watched_high));
      if (watched_low == 0 || watched_high == 0) fail("threshold writes left no window surely under one of the two values");
      write_threshold(100);
      check_quiet();

      report("CASE every register read during a core reset, CONTROL and DENSE_THRESHOLD written during it");
      drive_core_reset(1'b0);
      wait_cycles(20);
      register_read(ADDRESS_STATUS, value, request_time, acknowledge_time);
      if (value != 32'h5) fail($sformatf("STATUS during a core reset reads 0x%08h, expected 0x5", value));
      read_expect(ADDRESS_ID, BLOCK_ID, "ID during a core reset");
      read_expect(ADDRESS_THRESHOLD, 32'd100, "DENSE_THRESHOLD during a core reset");
      read_expect(ADDRESS_ERRORS, 32'd0, "ERRORS during a core reset");
      for (int c = COUNTER_ENTRIES; c <= COUNTER_SPARSE; c++) read_expect(counter_address(c), 32'd0, "counter during a core reset");
      read_expect(ADDRESS_CONTROL, 32'd0, "CONTROL during a core reset");
      read_expect(16'h0024, 32'd0, "unmapped address during a core reset");
      register_write(ADDRESS_CONTROL, 32'h1);
      register_access(1'b1, ADDRESS_THRESHOLD, 32'd200, value, high, request_time, acknowledge_time);
      if (acknowledge_time - request_time > 10.0 * MGMT_PERIOD) begin
        fail($sformatf("DENSE_THRESHOLD write during a core reset took %0.1f ns to acknowledge", acknowledge_time - request_time));
      end
      read_expect(ADDRESS_THRESHOLD, 32'd200, "DENSE_THRESHOLD written during a core reset");
      register_read(ADDRESS_STATUS, value, request_time, acknowledge_time);
      if (value != 32'h5) fail($sformatf("STATUS during a core reset reads 0x%08h, expected 0x5", value));
      drive_core_reset(1'b1);
      wait_credits_home(400);
      check_quiet();
      watch_thresholds(128, 200);
      set_traffic(SEND_RANDOM, 5, READY_ALWAYS, 1'b0);
      for (int s = 0; s < 2; s++) begin
        build_between_step(8, 150);
        enqueue_step(CHUNK_RANDOM);
      end
      drain(50000);
      if (watched_high == 0) fail("no window tested the threshold written during the core reset");
      check_quiet();
    endtask

    task test_protocol_errors();
      logic [31:0] value;
      realtime request_time;
      realtime acknowledge_time;
      set_traffic(SEND_RANDOM, 10, READY_RANDOM, 1'b1);
      ready_percent = 90;

      report("CASE a beat without a credit, while peer 0 holds both buffers and the other peers wait");
      for (int p = 0; p < 8; p++) peer_enable[p] = (p == 0);
      for (int i = 0; i < 700; i++) build_add(0, 32'(1000 + 3 * i), $urandom());
      push_chunk(0, 0, 256, 1'b0);
      push_chunk(0, 256, 256, 1'b0);
      begin
        beat_t beat;
        beat.force_send = 1'b1;
        beat.keep = 4'b1111;
        beat.last = 1'b0;
        beat.eol = 1'b0;
        for (int e = 0; e < 4; e++) beat.data[64*e +: 64] = {32'(1000 + 3 * (512 + e) + 1), $urandom()};
        peer_queue[0].push_back(beat);
      end
      push_chunk(0, 512, 188, 1'b1);
      build_index[0].delete();
      build_value[0].delete();
      while (peer_queue[0].size() > 47) @(cycle_event);
      wait_cycles(30);
      check_errors();
      register_read(ADDRESS_STATUS, value, request_time, acknowledge_time);
      if (value[2:0] != 3'b000) fail($sformatf("STATUS reads 0x%08h while peer 0 holds two chunks, expected IDLE 0", value));
      for (int p = 1; p < 8; p++) begin
        for (int i = 0; i < 60; i++) build_add(p, 32'(900 + 37 * i + p), $urandom());
        enqueue_peer(p, CHUNK_RANDOM);
      end
      for (int p = 0; p < 8; p++) peer_enable[p] = 1'b1;
      drain(50000);
      check_errors();
      clear_errors(32'h1);
      check_errors();

      report("CASE 257-entry chunks, with and without rx_eol on the extra beat");
      for (int i = 0; i < 277; i++) build_add(1, 32'(5000 + 2 * i), $urandom());
      push_chunk(1, 0, 257, 1'b0);
      push_chunk(1, 257, 20, 1'b1);
      build_index[1].delete();
      build_value[1].delete();
      for (int i = 0; i < 260; i++) build_add(2, 32'(5001 + 2 * i), $urandom());
      push_chunk(2, 0, 257, 1'b1);
      build_index[2].delete();
      build_value[2].delete();
      for (int p = 0; p < 8; p++) begin
        if (p == 1 || p == 2) continue;
        for (int i = 0; i < 30; i++) build_add(p, 32'(4990 + 19 * i + p), $urandom());
        enqueue_peer(p, CHUNK_RANDOM);
      end
      drain(50000);
      check_errors();
      clear_errors(32'h2);
      check_errors();

      report("CASE decreasing and repeated indices within a beat, across beats and across chunks (design review R4)");
      build_add(3, 32'd10, 32'd1);
      build_add(3, 32'd20, 32'd2);
      build_add(3, 32'd15, 32'd3);
      build_add(3, 32'd30, 32'd4);
      build_add(3, 32'd30, 32'd5);
      build_add(3, 32'd40, 32'd6);
      build_add(3, 32'd40, 32'd7);
      build_add(3, 32'd50, 32'd8);
      build_add(3, 32'd45, 32'd9);
      build_add(3, 32'd60, 32'd10);
      build_add(3, 32'd5, 32'd11);
      build_add(3, 32'd70, 32'd12);
      build_add(3, 32'd70, 32'd13);
      push_chunk(3, 0, 8, 1'b0);
      push_chunk(3, 8, 5, 1'b1);
      build_index[3].delete();
      build_value[3].delete();
      for (int p = 0; p < 8; p++) begin
        if (p == 3) continue;
        for (int i = 0; i < 20; i++) build_add(p, 32'(7 * i + p), $urandom());
        enqueue_peer(p, CHUNK_SMALL);
      end
      drain(50000);
      check_errors();
      clear_errors(32'h4);
      check_errors();

      report("CASE a short non-last beat, illegal rx_keep on a middle and on a last beat, rx_eol without rx_last");
      push_raw_beat(4, 4'b1111, 1'b0, 1'b0, 32'd100, 1);
      push_raw_beat(4, 4'b0011, 1'b0, 1'b0, 32'd104, 1);
      push_raw_beat(4, 4'b1111, 1'b1, 1'b0, 32'd108, 1);
      push_raw_beat(4, 4'b0111, 1'b1, 1'b1, 32'd112, 1);
      push_raw_beat(5, 4'b1111, 1'b0, 1'b0, 32'd100, 2);
      push_raw_beat(5, 4'b0101, 1'b0, 1'b0, 32'd110, 2);
      push_raw_beat(5, 4'b1000, 1'b1, 1'b0, 32'd120, 2);
      push_raw_beat(5, 4'b0011, 1'b1, 1'b1, 32'd130, 2);
      push_raw_beat(6, 4'b1111, 1'b0, 1'b1, 32'd100, 3);
      push_raw_beat(6, 4'b0001, 1'b1, 1'b1, 32'd120, 3);
      for (int p = 0; p < 8; p++) begin
        if (p >= 4 && p <= 6) continue;
        for (int i = 0; i < 12; i++) build_add(p, 32'(98 + 3 * i + p), $urandom());
        enqueue_peer(p, CHUNK_SMALL);
      end
      drain(50000);
      check_errors();
      clear_errors(32'h10);
      check_errors();

      report("CASE the order check restarts with each list");
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < 30; i++) build_add(p, 32'(2 * i + p % 2), $urandom());
        enqueue_peer(p, CHUNK_RANDOM);
      end
      drain(50000);
      check_errors();
      check_quiet();
    endtask

    // Empty chunks take no ring rows, so only the leaf reader's queue of three chunk entries holds back a peer that
    // sends nothing but empty lists. Peers 0 and 1 meet in the first merge node, so peer 0 cannot pass its first end
    // of list until peer 1 finishes that list.
    task empty_lists_while_sibling_lags(bit sibling_opened);
      int waited;
      int sent;
      string lag;

      lag = sibling_opened ? "after the first chunk of its list" : "before its list";
      report($sformatf("CASE five empty lists from peer 0 while its first-level sibling, peer 1, lags %s (design review S4)", lag));

      // Peer 1 opens its first list and stops
      peer_enable[1] = 1'b0;
      if (sibling_opened) begin
        for (int i = 0; i < 40; i++) build_add(1, 32'(600 + 5 * i), $urandom());
        push_chunk(1, 0, 20, 1'b0);
        peer_enable[1] = 1'b1;
        waited = 0;
        while ((peer_queue[1].size() > 0 || chunk_open[1]) && waited < 2000) begin
          @(cycle_event);
          waited++;
        end
        if (peer_queue[1].size() > 0 || chunk_open[1]) fail("peer 1 did not send the first chunk of its list");
        peer_enable[1] = 1'b0;
        push_chunk(1, 20, 20, 1'b1);
        build_index[1].delete();
        build_value[1].delete();
      end

      // Five steps, peer 0 empty in each
      for (int s = 0; s < 5; s++) begin
        enqueue_peer(0, CHUNK_FULL);
        if (s > 0 || !sibling_opened) begin
          for (int i = 0; i < 30; i++) build_add(1, 32'(4096 * s + 11 * i + 1), $urandom());
          enqueue_peer(1, CHUNK_RANDOM);
        end
        for (int p = 2; p < 8; p++) begin
          for (int i = 0; i < 24; i++) build_add(p, 32'(4096 * s + 37 * i + p), $urandom());
          enqueue_peer(p, CHUNK_SMALL);
        end
      end

      // Two empty chunks hold no rows and two of three chunk entries, so a third credit is owed
      wait_cycles(3000);
      sent = 5 - peer_queue[0].size();
      report($sformatf("peer 0 sent %0d of its five empty lists while peer 1 lagged, credits held %0d", sent, credits[0]));
      if (sent < 3) fail($sformatf("peer 0 sent only %0d empty lists while peer 1 lagged, so no credit came back for the third", sent));

      peer_enable[1] = 1'b1;
      drain(100000);
    endtask

    task test_index_edges();
      logic [23:0] base;
      set_traffic(SEND_RANDOM, 5, READY_RANDOM, 1'b1);
      ready_percent = 80;

      report("CASE index 0xFFFFFFFF from one peer with the next step already arriving (design review R2)");
      build_add(3, 32'hFFFF_FFFF, 32'd7);
      enqueue_step(CHUNK_FULL);
      base = random_window_base(8);
      for (int w = 0; w < 4; w++) build_window_density(base + 24'(w), 400);
      enqueue_step(CHUNK_RANDOM);

      report("CASE indices 0 and 0xFFFFFFFF from every peer, then index 0 from one peer (design review R2)");
      for (int p = 0; p < 8; p++) begin
        build_add(p, 32'h0, $urandom());
        build_add(p, 32'(1000 * p + 1), $urandom());
        build_add(p, 32'hFFFF_FFFF, $urandom());
      end
      enqueue_step(CHUNK_SMALL);
      build_add(0, 32'h0, 32'hDEAD_BEEF);
      enqueue_step(CHUNK_FULL);

      report("CASE an empty step, then a normal one (design review R3)");
      enqueue_step(CHUNK_FULL);
      base = random_window_base(8);
      for (int w = 0; w < 3; w++) build_window_density(base + 24'(w), 300);
      enqueue_step(CHUNK_RANDOM);

      report("CASE dense windows at both ends of the index space");
      build_window_interleaved(24'h000000, 0, 256);
      build_window_interleaved(24'hFFFFFF, 0, 256);
      enqueue_step(CHUNK_RANDOM);

      report("CASE peers ending far apart, one peer with 1,201 entries up to 0xFFFFFFFF");
      build_add(0, 32'd5, 32'd1);
      for (int p = 1; p < 7; p++) begin
        for (int i = 0; i < 50; i++) build_add(p, 32'(i * 40 + p), $urandom());
      end
      for (int i = 0; i < 1200; i++) build_add(7, 32'(i) * 32'h0036_9D03, $urandom());
      build_add(7, 32'hFFFF_FFFF, 32'd9);
      enqueue_step(CHUNK_RANDOM);

      report("CASE two empty steps in a row, then a sparse window at the top with a zero sum");
      enqueue_step(CHUNK_FULL);
      enqueue_step(CHUNK_FULL);
      for (int p = 0; p < 8; p++) build_add(p, 32'hFFFF_FFF0 + 32'(p), $urandom());
      build_add(0, 32'hFFFF_FFFF, 32'h8000_0000);
      build_add(5, 32'hFFFF_FFFF, 32'h8000_0000);
      enqueue_step(CHUNK_SMALL);

      report("CASE sums that wrap and sums of zero");
      for (int p = 0; p < 8; p++) begin
        build_add(p, 32'h0000_1000, 32'h7FFF_FFFF);
        build_add(p, 32'h0000_1001, (p % 2 == 0) ? 32'd5 : -32'sd5);
      end
      enqueue_step(CHUNK_SMALL);
      drain(100000);

      empty_lists_while_sibling_lags(1'b1);
      empty_lists_while_sibling_lags(1'b0);
      check_quiet();
    endtask

    task test_window_edges();
      logic [23:0] base;
      set_traffic(SEND_RANDOM, 5, READY_RANDOM, 1'b0);
      ready_percent = 90;

      report("CASE window fills 1, 2, 128, 129 and 256 at threshold 128, with empty windows between");
      base = random_window_base(40);
      build_window_fill(base + 0, 128, 20);
      build_window_fill(base + 1, 129, 20);
      build_window_fill(base + 3, 256, 20);
      build_window_fill(base + 4, 1, 0);
      build_window_fill(base + 5, 128, 0);
      build_window_fill(base + 6, 129, 0);
      build_window_fill(base + 9, 256, 0);
      build_window_fill(base + 10, 2, 50);
      enqueue_step(CHUNK_RANDOM);
      drain(50000);

      report("CASE threshold 0 with fills 1, 2 and 256, and an empty step");
      write_threshold(0);
      base = random_window_base(40);
      build_window_fill(base + 0, 1, 0);
      build_window_fill(base + 2, 2, 50);
      build_window_fill(base + 3, 256, 10);
      build_window_fill(base + 4, 1, 100);
      enqueue_step(CHUNK_RANDOM);
      enqueue_step(CHUNK_FULL);
      drain(50000);

      report("CASE threshold 256 with fills 1, 255 and 256");
      write_threshold(256);
      base = random_window_base(40);
      build_window_fill(base + 0, 256, 10);
      build_window_fill(base + 1, 255, 0);
      build_window_fill(base + 2, 1, 0);
      build_window_fill(base + 3, 256, 0);
      enqueue_step(CHUNK_RANDOM);
      drain(50000);

      report("CASE threshold 255 with fills 255 and 256, threshold 511");
      write_threshold(255);
      base = random_window_base(40);
      build_window_fill(base + 0, 256, 10);
      build_window_fill(base + 1, 255, 0);
      enqueue_step(CHUNK_RANDOM);
      drain(50000);
      write_threshold(511);
      base = random_window_base(40);
      build_window_fill(base + 0, 256, 10);
      build_window_fill(base + 1, 200, 0);
      enqueue_step(CHUNK_RANDOM);
      drain(50000);

      report("CASE rows that hold two to four windows of different dense decisions, thresholds 1 and 2");
      for (int threshold = 1; threshold <= 2; threshold++) begin
        write_threshold(threshold);
        base = random_window_base(200);
        for (int w = 0; w < 150; w++) begin
          if ($urandom_range(7, 0) == 0) build_window_fill(base + 24'(w), $urandom_range(256, 5), 10);
          else build_window_fill(base + 24'(w), $urandom_range(3, 1), 30);
        end
        enqueue_step(CHUNK_RANDOM);
        drain(50000);
      end
      write_threshold(128);
      check_quiet();
    endtask

    // Steps of consecutive windows of 1 to most_fill survivors, held to the root's full rate
    task sparse_window_rate(string name, int steps, int windows, int most_fill);
      logic [23:0] base;
      int mark;
      real rate;
      mark = retire_value.size();
      for (int s = 0; s < steps; s++) begin
        base = random_window_base(windows);
        deal_peer = 0;
        for (int w = 0; w < windows; w++) build_window_dealt(base + 24'(w), $urandom_range(most_fill, 1));
        enqueue_step(CHUNK_FULL);
      end
      drain(200000);
      rate = section_rate(mark);
      report($sformatf("RATE %s %0.3f entries per cycle", name, rate));
      report(span_text());
      if (rate < 3.95) fail($sformatf("%s: steady rate %0.3f entries per cycle, under the full rate of 3.95", name, rate));
    endtask

    task test_window_rates();
      logic [23:0] base;
      logic [31:0] index;
      int mark;
      set_traffic(SEND_CHUNKWISE, 0, READY_ALWAYS, 1'b0);

      report("CASE back-to-back contiguous windows of 129, just above threshold 128 (design review R7)");
      mark = retire_value.size();
      base = random_window_base(40);
      for (int w = 0; w < 32; w++) build_window_interleaved(base + 24'(w), 0, 129);
      enqueue_step(CHUNK_FULL);
      drain(50000);
      report($sformatf("RATE dense_windows_of_129 %0.3f entries per cycle", section_rate(mark)));
      report(span_text());

      report("CASE one index in 1,024 for every peer (design review R6)");
      mark = retire_value.size();
      for (int p = 0; p < 8; p++) begin
        index = $urandom_range(1023, 0);
        for (int i = 0; i < 400; i++) begin
          build_add(p, index, $urandom());
          index += 32'($urandom_range(2047, 1));
        end
      end
      enqueue_step(CHUNK_FULL);
      drain(50000);
      report($sformatf("RATE one_index_in_1024 %0.3f entries per cycle", section_rate(mark)));
      report(span_text());

      report("CASE windows of 256 and of 4 survivors alternating");
      mark = retire_value.size();
      base = random_window_base(80);
      for (int w = 0; w < 24; w++) begin
        build_window_interleaved(base + 24'(2 * w), 0, 256);
        build_window_fill(base + 24'(2 * w + 1), 4, 0);
      end
      enqueue_step(CHUNK_FULL);
      drain(50000);
      report($sformatf("RATE alternating_256_and_4 %0.3f entries per cycle", section_rate(mark)));
      report(span_text());

      report("CASE 6 steps of 3,000 consecutive windows of one survivor, dealt to the peers in turn, threshold 128");
      sparse_window_rate("sparse_windows_of_1", 6, 3000, 1);

      report("CASE 6 steps of 3,000 consecutive windows of one or two survivors, dealt to the peers in turn, threshold 128");
      sparse_window_rate("sparse_windows_of_1_or_2", 6, 3000, 2);
      check_quiet();
    endtask

    task test_random_ready();
      logic [23:0] base;
      int windows;
      report("CASE 12 random steps, random chunking and interleaving, tx_ready random with stalls of up to 300 cycles, counter reads");
      set_traffic(SEND_RANDOM, 15, READY_SEGMENTS, 1'b1);
      write_threshold($urandom_range(180, 60));
      for (int s = 0; s < 12; s++) begin
        base = random_window_base(60);
        windows = $urandom_range(16, 0);
        for (int w = 0; w < windows; w++) begin
          base += 24'($urandom_range(2, 1));
          case ($urandom_range(5, 0))
            0: build_window_fill(base, $urandom_range(4, 1), $urandom_range(60, 0));
            1: build_window_fill(base, $urandom_range(60, 5), $urandom_range(60, 0));
            2: build_window_fill(base, $urandom_range(200, 50), $urandom_range(60, 0));
            3: build_window_fill(base, $urandom_range(256, 150), $urandom_range(60, 0));
            4: build_window_density(base, $urandom_range(3000, 50));
            default: build_window_interleaved(base, $urandom_range(100, 0), $urandom_range(150, 1));
          endcase
        end
        enqueue_step(($urandom_range(1, 0) == 0) ? CHUNK_RANDOM : CHUNK_SMALL);
      end
      for (int i = 0; i < 6; i++) begin
        wait_cycles($urandom_range(400, 50));
        check_counter($urandom_range(COUNTER_SPARSE, COUNTER_ENTRIES));
      end
      drain(200000);
      report($sformatf("random tx_ready: %0d steps, %0d egress beats", steps_built, egress_beats));
      check_quiet();
    endtask

    task run_test();
      case (test_name)
        "workload":                test_workload();
        "peak":                    test_peak();
        "reset_core_alone":        test_reset_core_alone();
        "reset_mgmt_alone":        test_reset_mgmt_alone();
        "reset_both_random_start": test_reset_both_random_start();
        "registers":               test_registers();
        "protocol_errors":         test_protocol_errors();
        "index_edges":             test_index_edges();
        "window_edges":            test_window_edges();
        "window_rates":            test_window_rates();
        "random_ready":            test_random_ready();
        default:                   fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
