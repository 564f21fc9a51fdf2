// ============================================================================
// tbs_model.sv  Transaction model of the telemetry band selector
// ============================================================================

package tbs_model_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES        = 6;
  localparam int FIFO_DEPTH   = 12;
  localparam int HOLD_CYCLES  = 448;
  localparam int RECORDS      = 2048;
  localparam int BINS         = 256;
  localparam int WIDTHS       = 5;
  localparam int SHOTS        = 200;
  localparam int BAND_LATENCY = 450;

  // A lane whose port discard state changes at a frame open may act on
  // the new state up to this many cycles late, so its ready is not
  // judged and no event may be offered on it in that time.
  localparam int OPEN_SETTLE = 4;

  // ---------------------------------------------------------------- configuration set
  class tbs_config;
    bit [20:0] start [LANES];
    bit [3:0]  shift [LANES];
    bit [7:0]  k     [WIDTHS];
    bit [3:0]  guard;
    bit [5:0]  enable;
    bit [15:0] timeout;

    function new();
      set_reset();
    endfunction

    function void set_reset();
      for (int b = 0; b < LANES; b++) begin
        start[b] = '0;
        shift[b] = '0;
      end
      for (int w = 0; w < WIDTHS; w++)
        k[w] = 8'h30;
      guard   = 4'd1;
      enable  = 6'h3F;
      timeout = '0;
    endfunction

    function void copy(tbs_config other);
      for (int b = 0; b < LANES; b++) begin
        start[b] = other.start[b];
        shift[b] = other.shift[b];
      end
      for (int w = 0; w < WIDTHS; w++)
        k[w] = other.k[w];
      guard   = other.guard;
      enable  = other.enable;
      timeout = other.timeout;
    endfunction

    function bit same(tbs_config other);
      for (int b = 0; b < LANES; b++)
        if (start[b] != other.start[b] || shift[b] != other.shift[b])
          return 0;
      for (int w = 0; w < WIDTHS; w++)
        if (k[w] != other.k[w])
          return 0;
      return guard == other.guard && enable == other.enable && timeout == other.timeout;
    endfunction
  endclass

  // ---------------------------------------------------------------- closed frame
  class tbs_frame;
    int unsigned seq;
    bit [7:0]    number;
    longint      accept_cycle;
    longint      close_cycle;
    bit          held;
    bit [15:0]   m [LANES];
    int unsigned count [LANES][BINS];
    int unsigned band_count [LANES];
    int unsigned band_first [LANES][4];
    int unsigned band_last  [LANES][4];
    bit [63:0]   bands   [$];
    bit [63:0]   events  [$];
    int unsigned records [$];
    bit [3:0]    apply_count;
    int unsigned apply_slack;
    int unsigned stored;
    int unsigned overflow;
    bit [7:0]    merge_drops;
    bit [5:0]    cmd_errors;
    int unsigned bands_seen;
    int unsigned events_seen;
    bit          started;
  endclass

  // ---------------------------------------------------------------- lane FIFO
  // Queue methods stay inside the class, because Verilator 5.046 mishandles
  // queue methods called through an indexed array of handles.
  class tbs_lane;
    bit [31:0] data     [$];
    longint    accepted [$];

    function int unsigned size();
      return data.size();
    endfunction

    function bit [31:0] head();
      return data[0];
    endfunction

    function void push(bit [31:0] word, longint t);
      data.push_back(word);
      accepted.push_back(t);
    endfunction

    function void pop(output bit [31:0] word, output longint t);
      word = data[0];
      t = accepted[0];
      data.delete(0);
      accepted.delete(0);
    endfunction

    function void flush();
      data.delete();
      accepted.delete();
    endfunction
  endclass

  // ---------------------------------------------------------------- arithmetic
  function automatic int unsigned isqrt(int unsigned value);
    int unsigned root;
    int unsigned bit_value;
    int unsigned rest;
    root = 0;
    bit_value = 1 << 20;
    rest = value;
    while (bit_value > rest)
      bit_value >>= 2;
    while (bit_value != 0) begin
      if (rest >= root + bit_value) begin
        rest -= root + bit_value;
        root = (root >> 1) + bit_value;
      end else begin
        root >>= 1;
      end
      bit_value >>= 2;
    end
    return root;
  endfunction

  function automatic int unsigned threshold(int unsigned m, int unsigned k, int unsigned log_width);
    int unsigned mw;
    int unsigned r;
    int unsigned p;
    mw = (m << log_width) & 20'hFFFFF;
    r  = isqrt(mw);
    p  = (k * r) & 18'h3FFFF;
    return (mw + (p >> 2)) & 21'h1FFFFF;
  endfunction

  // ---------------------------------------------------------------- model
  class tbs_model;

    // run record
    int unsigned errors;
    int unsigned shown;
    int unsigned shown_packets;
    bit          verbose;
    string       name;
    longint      cycle;

    // configuration copies
    tbs_config   staged;
    tbs_config   applied;
    tbs_config   frame_cfg;
    bit [3:0]    apply_count;
    int unsigned apply_slack;
    bit [3:0]    frame_apply_count;
    int unsigned frame_apply_slack;

    // lanes and merge
    tbs_lane     lane [LANES];
    int          last_grant;
    bit          ref_valid;
    int unsigned ref_shot;
    bit          clearing;
    bit          pending_close;
    bit          have_close;
    longint      last_close;
    longint      last_legal;
    longint      lane_change [LANES];
    bit          granted_now;
    bit          idle_with_work;
    bit          close_held;

    // frame being accumulated
    bit          frame_open;
    bit [7:0]    frame_number;
    bit [7:0]    next_number;
    int unsigned hist  [LANES][BINS];
    int unsigned total [LANES];
    bit [26:0]   record [RECORDS];
    int unsigned stored;
    int unsigned overflow;
    bit [7:0]    merge_drops;
    bit [5:0]    cmd_errors;

    // command decoder
    bit          decode_active;
    bit [31:0]   decode_header;
    int unsigned decode_length;
    int unsigned decode_count;
    bit [30:0]   decode_payload [8];
    bit [31:0]   inbox [$];
    bit          inbox_uncertain [$];
    longint      last_command;

    // expected downlink
    tbs_frame    frames [$];
    tbs_frame    last_closed;
    int unsigned closes;
    int unsigned packets;
    int unsigned frames_done;
    int unsigned cuts;
    int unsigned grants;
    int unsigned accepted_events;
    int unsigned discarded_events;
    int unsigned held_cycles;
    longint      band_latency_max;
    int unsigned band_latency_count;
    longint      accept_latency_max;
    int unsigned accept_latency_count;
    longint      last_dl_low;

    function new(string run_name);
      name = run_name;
      verbose = 0;
      errors = 0;
      shown = 0;
      shown_packets = 0;
      cycle = 0;
      staged = new();
      applied = new();
      frame_cfg = new();
      for (int i = 0; i < LANES; i++)
        lane[i] = new();
      packets = 0;
      frames_done = 0;
      cuts = 0;
      grants = 0;
      accepted_events = 0;
      discarded_events = 0;
      held_cycles = 0;
      band_latency_max = 0;
      band_latency_count = 0;
      accept_latency_max = 0;
      accept_latency_count = 0;
      core_reset();
    endfunction

    // ---------------------------------------------------------------- reporting
    function void fail(string text);
      errors++;
      if (shown < 10) begin
        $display("MISMATCH %s cycle %0d: %s", name, cycle, text);
        shown++;
      end
    endfunction

    function void packet_fail(string text);
      errors++;
      if (shown_packets < 20) begin
        $display("MISMATCH %s cycle %0d: %s", name, cycle, text);
        shown_packets++;
      end
    endfunction

    // ---------------------------------------------------------------- resets
    function void core_reset();
      staged.set_reset();
      applied.set_reset();
      frame_cfg.set_reset();
      apply_count = '0;
      apply_slack = 0;
      frame_apply_count = '0;
      frame_apply_slack = 0;
      for (int i = 0; i < LANES; i++) begin
        lane[i].flush();
        lane_change[i] = -100;
      end
      last_grant = LANES - 1;
      ref_valid = 0;
      ref_shot = 0;
      clearing = 1;
      pending_close = 0;
      have_close = 0;
      last_close = 0;
      last_legal = 0;
      frame_open = 0;
      frame_number = '0;
      next_number = '0;
      clear_frame();
      merge_drops = '0;
      cmd_errors = '0;
      decoder_reset();
      inbox.delete();
      inbox_uncertain.delete();
      last_command = -1000;
      frames.delete();
      closes = 0;
      last_dl_low = 0;
      granted_now = 0;
      idle_with_work = 0;
      close_held = 0;
    endfunction

    function void command_reset();
      decoder_reset();
    endfunction

    function void decoder_reset();
      decode_active = 0;
      decode_header = '0;
      decode_length = 0;
      decode_count = 0;
    endfunction

    function void clear_done();
      clearing = 0;
    endfunction

    function void clear_frame();
      for (int b = 0; b < LANES; b++) begin
        total[b] = 0;
        for (int j = 0; j < BINS; j++)
          hist[b][j] = 0;
      end
      stored = 0;
      overflow = 0;
    endfunction

    // ---------------------------------------------------------------- lane state
    function bit lane_discard(int i);
      return !applied.enable[i] && !frame_cfg.enable[i];
    endfunction

    function bit lane_settling(int i, longint t);
      return t > lane_change[i] && t <= lane_change[i] + OPEN_SETTLE;
    endfunction

    // Ready expected in cycle t, before step(t); care is low where it is free.
    function bit [5:0] expected_ready(longint t, output bit [5:0] care);
      bit [5:0] ready;
      for (int i = 0; i < LANES; i++) begin
        care[i] = !lane_settling(i, t);
        if (clearing)
          ready[i] = 0;
        else if (lane_discard(i))
          ready[i] = 1;
        else
          ready[i] = lane[i].size() < FIFO_DEPTH;
      end
      return ready;
    endfunction

    function int unsigned occupancy();
      int unsigned sum;
      sum = 0;
      for (int i = 0; i < LANES; i++)
        sum += lane[i].size();
      return sum;
    endfunction

    function bit hold_active(longint t);
      return clearing || (have_close && t - last_close < HOLD_CYCLES);
    endfunction

    // ---------------------------------------------------------------- commands
    function void command_word(bit [31:0] word);
      inbox.push_back(word);
      inbox_uncertain.push_back(1'b0);
    endfunction

    // An APPLY word that a reset may or may not have lost in the crossing.
    function void command_word_uncertain(bit [31:0] word);
      inbox.push_back(word);
      inbox_uncertain.push_back(1'b1);
    endfunction

    function void count_error();
      if (cmd_errors != 6'h3F)
        cmd_errors++;
    endfunction

    function void decode(bit [31:0] word, bit uncertain);
      if (word[31]) begin
        if (decode_active)
          count_error();
        decode_active = 1;
        decode_header = word;
        decode_length = word[26:24];
        decode_count = 0;
        if (decode_length == 0)
          finish_packet(uncertain);
      end else if (decode_active) begin
        decode_payload[decode_count] = word[30:0];
        decode_count++;
        if (decode_count == decode_length)
          finish_packet(0);
      end
    endfunction

    function void finish_packet(bit uncertain);
      int unsigned kind;
      int unsigned beam;
      int unsigned shift;
      kind = decode_header[30:27];
      decode_active = 0;
      case (kind)
        1: begin
          beam = decode_header[2:0];
          if (decode_length != 1 || beam >= LANES) begin
            count_error();
          end else begin
            staged.start[beam] = decode_payload[0][20:0];
            shift = decode_payload[0][24:21];
            staged.shift[beam] = shift > 8 ? 4'd8 : shift[3:0];
          end
        end
        2: begin
          if (decode_length != 2) begin
            count_error();
          end else begin
            staged.k[0] = decode_payload[0][7:0];
            staged.k[1] = decode_payload[0][15:8];
            staged.k[2] = decode_payload[0][23:16];
            staged.k[3] = decode_payload[1][7:0];
            staged.k[4] = decode_payload[1][15:8];
          end
        end
        3: begin
          if (decode_length != 1) begin
            count_error();
          end else begin
            staged.enable  = decode_payload[0][5:0];
            staged.guard   = decode_payload[0][9:6];
            staged.timeout = decode_payload[0][25:10];
          end
        end
        4: begin
          if (decode_length != 0) begin
            count_error();
          end else if (uncertain) begin
            if (!staged.same(applied))
              fail("stimulus: an uncertain APPLY must not change the applied set");
            apply_slack++;
          end else begin
            applied.copy(staged);
            apply_count++;
          end
        end
        5: begin
          if (decode_length != 0)
            count_error();
          else
            pending_close = 1;
        end
        default: count_error();
      endcase
    endfunction

    // ---------------------------------------------------------------- cycle
    // Grant of cycle t, then the accepts at edge t.
    function void step(longint t, bit [5:0] accept, bit [191:0] data);
      bit [5:0] discard;
      int       grant;
      cycle = t;
      granted_now = 0;
      idle_with_work = 0;
      for (int i = 0; i < LANES; i++)
        discard[i] = lane_discard(i);

      // commands
      while (inbox.size() > 0) begin
        if (verbose)
          $display("%s %0d: command word %h", name, t, inbox[0]);
        decode(inbox[0], inbox_uncertain[0]);
        inbox.delete(0);
        inbox_uncertain.delete(0);
        last_command = t;
      end

      // frame timeout
      if (frame_open && frame_cfg.timeout != 0 && t - last_legal > longint'(frame_cfg.timeout) * 256)
        pending_close = 1;

      // merge
      if (!clearing) begin
        if (pending_close && hold_active(t))
          close_held = 1;
        if (pending_close && !hold_active(t)) begin
          apply_close(t);
        end else begin
          grant = pick_lane();
          idle_with_work = occupancy() > 0;
          if (grant >= 0) begin
            if (would_close(grant) && hold_active(t)) begin
              held_cycles++;
              close_held = 1;
            end else begin
              merge_out(t, grant);
              granted_now = 1;
              idle_with_work = 0;
            end
          end
        end
      end

      // port accepts
      for (int i = 0; i < LANES; i++) begin
        if (accept[i]) begin
          if (clearing)
            fail($sformatf("lane %0d accepted an event during the post-reset clear", i));
          else if (lane_settling(i, t))
            fail($sformatf("stimulus: lane %0d offered while its discard state settles", i));
          if (discard[i]) begin
            discarded_events++;
          end else begin
            if (lane[i].size() >= FIFO_DEPTH)
              fail($sformatf("lane %0d accepted into a full FIFO", i));
            lane[i].push(data[32*i +: 32], t);
            accepted_events++;
          end
        end
      end
    endfunction

    function bit legal(bit [31:0] event_word, int i);
      return event_word[31:29] == i && event_word[28:21] < SHOTS;
    endfunction

    function int pick_lane();
      int unsigned best;
      int unsigned distance;
      bit [31:0]   head;
      int          lane_index;
      best = 1000;
      for (int i = 0; i < LANES; i++) begin
        if (lane[i].size() == 0)
          continue;
        head = lane[i].head();
        if (!legal(head, i))
          continue;
        distance = ref_valid ? (head[28:21] + SHOTS - ref_shot) % SHOTS : head[28:21];
        if (distance < best)
          best = distance;
      end
      for (int step_count = 1; step_count <= LANES; step_count++) begin
        lane_index = (last_grant + step_count) % LANES;
        if (lane[lane_index].size() == 0)
          continue;
        head = lane[lane_index].head();
        if (!legal(head, lane_index))
          return lane_index;
        distance = ref_valid ? (head[28:21] + SHOTS - ref_shot) % SHOTS : head[28:21];
        if (distance == best)
          return lane_index;
      end
      return -1;
    endfunction

    function bit would_close(int i);
      bit [31:0] head;
      head = lane[i].head();
      return legal(head, i) && ref_valid && head[28:21] < ref_shot;
    endfunction

    // ---------------------------------------------------------------- merge output
    function void merge_out(longint t, int i);
      bit [31:0]   head;
      longint      accepted;
      int unsigned shot;
      lane[i].pop(head, accepted);
      shot = head[28:21];
      grants++;
      last_grant = i;
      if (!legal(head, i)) begin
        count_drop();
        return;
      end
      if (ref_valid && shot < ref_shot) begin
        if (t - last_command < 40)
          fail("stimulus: frame wrap within 40 cycles of a command");
        close_frame(t, accepted);
        open_frame(t);
      end else if (!frame_open) begin
        open_frame(t);
      end
      ref_shot = shot;
      ref_valid = 1;
      last_legal = t;
      if (!frame_cfg.enable[i]) begin
        count_drop();
        return;
      end
      bin_event(head, i);
    endfunction

    function void count_drop();
      if (merge_drops != 8'hFF)
        merge_drops++;
    endfunction

    function void bin_event(bit [31:0] event_word, int b);
      bit [20:0]   offset;
      int unsigned shift;
      int unsigned bin;
      offset = event_word[20:0] - frame_cfg.start[b];
      shift = frame_cfg.shift[b];
      if (offset >= (21'd256 << shift))
        return;
      bin = offset >> shift;
      if (hist[b][bin] != 65535)
        hist[b][bin]++;
      if (total[b] != 21'h1FFFFF)
        total[b]++;
      if (stored < RECORDS) begin
        record[stored] = {b[2:0], event_word[28:21], offset[15:0]};
        stored++;
      end else if (overflow != 4095) begin
        overflow++;
      end
    endfunction

    // ---------------------------------------------------------------- frames
    function void open_frame(longint t);
      for (int i = 0; i < LANES; i++)
        if (lane_discard(i) != !applied.enable[i])
          lane_change[i] = t;
      frame_cfg.copy(applied);
      frame_apply_count = apply_count;
      frame_apply_slack = apply_slack;
      if (verbose)
        $display("%s %0d: frame %0d opens, enable %b", name, t, next_number, applied.enable);
      frame_open = 1;
      frame_number = next_number;
      next_number++;
      last_legal = t;
      clear_frame();
      if (t - last_command < 40)
        fail($sformatf("stimulus: frame open within 40 cycles of a command (%0d)", last_command));
    endfunction

    function void apply_close(longint t);
      pending_close = 0;
      ref_valid = 0;
      if (frame_open) begin
        close_frame(t, t);
      end
      close_held = 0;
    endfunction

    function void close_frame(longint t, longint accepted);
      tbs_frame frame;
      frame = new();
      if (verbose)
        $display("%s %0d: frame %0d closes with %0d records", name, t, frame_number, stored);
      frame.seq = closes;
      frame.number = frame_number;
      frame.accept_cycle = accepted;
      frame.close_cycle = t;
      frame.held = close_held;
      close_held = 0;
      frame.apply_count = frame_apply_count;
      frame.apply_slack = frame_apply_slack;
      frame.stored = stored;
      frame.overflow = overflow;
      frame.merge_drops = merge_drops;
      frame.cmd_errors = cmd_errors;
      frame.bands_seen = 0;
      frame.events_seen = 0;
      frame.started = 0;
      search(frame);
      replay(frame);
      frames.push_back(frame);
      last_closed = frame;
      closes++;
      frame_open = 0;
      have_close = 1;
      last_close = t;
      merge_drops = '0;
      cmd_errors = '0;
    endfunction

    // ---------------------------------------------------------------- search and bands
    function void search(tbs_frame frame);
      int unsigned limit [WIDTHS];
      int unsigned sum;
      int unsigned width;
      int          low;
      bit          covered [BINS];
      bit          guarded [BINS];
      int          run_first [$];
      int          run_last  [$];
      int          best;
      int          gap;
      int          best_gap;
      int          guard;
      guard = frame_cfg.guard;
      for (int b = 0; b < LANES; b++) begin
        for (int j = 0; j < BINS; j++)
          frame.count[b][j] = hist[b][j];
        frame.m[b] = (total[b] >> 4) > 65535 ? 16'hFFFF : 16'(total[b] >> 4);
        for (int w = 0; w < WIDTHS; w++)
          limit[w] = threshold(frame.m[b], frame_cfg.k[w], w);

        // flags
        for (int j = 0; j < BINS; j++)
          covered[j] = 0;
        for (int e = 0; e < BINS; e++) begin
          for (int w = 0; w < WIDTHS; w++) begin
            width = 1 << w;
            low = e - int'(width) + 1;
            if (low < 0)
              continue;
            sum = 0;
            for (int j = low; j <= e; j++)
              sum += hist[b][j];
            if ((sum << 4) >= limit[w])
              for (int j = low; j <= e; j++)
                covered[j] = 1;
          end
        end

        // guard
        for (int j = 0; j < BINS; j++) begin
          guarded[j] = 0;
          for (int i = j - guard; i <= j + guard; i++)
            if (i >= 0 && i < BINS && covered[i])
              guarded[j] = 1;
        end

        // runs, joined down to four
        run_first.delete();
        run_last.delete();
        for (int j = 0; j < BINS; j++) begin
          if (guarded[j] && (j == 0 || !guarded[j-1]))
            run_first.push_back(j);
          if (guarded[j] && (j == BINS - 1 || !guarded[j+1]))
            run_last.push_back(j);
        end
        while (run_first.size() > 4) begin
          best = 0;
          best_gap = 1000;
          for (int r = 0; r + 1 < run_first.size(); r++) begin
            gap = run_first[r+1] - run_last[r] - 1;
            if (gap < best_gap) begin
              best_gap = gap;
              best = r;
            end
          end
          run_last[best] = run_last[best+1];
          run_first.delete(best + 1);
          run_last.delete(best + 1);
        end
        frame.band_count[b] = run_first.size();
        for (int r = 0; r < run_first.size(); r++) begin
          frame.band_first[b][r] = run_first[r];
          frame.band_last[b][r] = run_last[r];
          frame.bands.push_back({2'b01, frame.number, 3'(b), 3'(run_first.size()), 2'(r),
                                 8'(run_first[r]), 8'(run_last[r]), frame.m[b], 14'd0});
        end
      end
    endfunction

    // ---------------------------------------------------------------- replay list
    function void replay(tbs_frame frame);
      int unsigned b;
      int unsigned bin;
      bit [26:0]   rec;
      for (int n = 0; n < int'(stored); n++) begin
        rec = record[n];
        b = rec[26:24];
        bin = rec[15:0] >> frame_cfg.shift[b];
        for (int r = 0; r < int'(frame.band_count[b]); r++) begin
          if (bin >= frame.band_first[b][r] && bin <= frame.band_last[b][r]) begin
            frame.events.push_back({2'b00, frame.number, 3'(b), 2'(r), rec[23:16], rec[15:0],
                                    8'(bin), 17'd0});
            frame.records.push_back(n);
            break;
          end
        end
      end
    endfunction

    // ---------------------------------------------------------------- downlink check
    function void downlink_cycle(longint t, bit ready);
      if (!ready)
        last_dl_low = t;
    endfunction

    function void packet(longint t, bit [63:0] seen);
      tbs_frame    frame;
      bit [63:0]   expected;
      int unsigned cut;
      int unsigned sent;
      bit [3:0]    apply_seen;
      bit [3:0]    apply_delta;
      bit          may_cut;
      cycle = t;
      packets++;
      if (frames.size() == 0) begin
        packet_fail($sformatf("packet %h with no frame closed", seen));
        return;
      end
      frame = frames[0];
      if (!frame.started) begin
        frame.started = 1;
        if (last_dl_low < frame.close_cycle) begin
          band_latency_count++;
          if (t - frame.close_cycle > band_latency_max)
            band_latency_max = t - frame.close_cycle;
          if (t - frame.close_cycle > BAND_LATENCY)
            packet_fail($sformatf("frame %0d: first packet %0d cycles after the close, over %0d",
                                  frame.number, t - frame.close_cycle, BAND_LATENCY));
        end
        if (last_dl_low < frame.accept_cycle && !frame.held) begin
          accept_latency_count++;
          if (t - frame.accept_cycle > accept_latency_max)
            accept_latency_max = t - frame.accept_cycle;
        end
      end
      may_cut = closes > frame.seq + 1;
      case (seen[63:62])
        2'b01: begin
          if (frame.events_seen != 0 || frame.bands_seen >= frame.bands.size()) begin
            packet_fail($sformatf("frame %0d: band packet %h out of order", frame.number, seen));
          end else begin
            expected = frame.bands[frame.bands_seen];
            if (seen !== expected)
              packet_fail($sformatf("frame %0d band %0d: expected %h seen %h", frame.number,
                             frame.bands_seen, expected, seen));
            frame.bands_seen++;
          end
        end
        2'b00: begin
          if (frame.bands_seen != frame.bands.size()) begin
            packet_fail($sformatf("frame %0d: event packet %h before all band packets", frame.number, seen));
          end else if (frame.events_seen >= frame.events.size()) begin
            packet_fail($sformatf("frame %0d: extra event packet %h", frame.number, seen));
          end else begin
            expected = frame.events[frame.events_seen];
            if (seen !== expected)
              packet_fail($sformatf("frame %0d event %0d (record %0d): expected %h seen %h", frame.number,
                             frame.events_seen, frame.records[frame.events_seen], expected, seen));
            frame.events_seen++;
          end
        end
        2'b10: begin
          cut = seen[25:14];
          apply_seen = seen[53:50];
          expected = {2'b10, frame.number, frame.apply_count, 12'(frame.stored), 12'(frame.overflow),
                      12'(cut), frame.merge_drops, frame.cmd_errors};
          if (frame.apply_slack != 0) begin
            apply_delta = apply_seen - frame.apply_count;
            if (apply_delta > frame.apply_slack) begin
              packet_fail($sformatf("frame %0d: apply count %0d outside %0d to %0d", frame.number,
                             apply_seen, frame.apply_count, frame.apply_count + frame.apply_slack));
            end else begin
              apply_count += apply_delta;
              apply_slack -= frame.apply_slack;
              for (int f = 1; f < frames.size(); f++) begin
                frames[f].apply_count += apply_delta;
                frames[f].apply_slack -= frame.apply_slack;
              end
              frame_apply_count += apply_delta;
              frame_apply_slack -= frame.apply_slack;
            end
            expected[53:50] = apply_seen;
          end
          if (seen !== expected)
            packet_fail($sformatf("frame %0d status: expected %h seen %h (cut field free)", frame.number,
                           expected, seen));
          sent = 0;
          foreach (frame.records[e])
            if (frame.records[e] + cut < frame.stored)
              sent++;
          if (cut > frame.stored) begin
            packet_fail($sformatf("frame %0d: cut %0d above stored %0d", frame.number, cut, frame.stored));
          end else if (frame.bands_seen < frame.bands.size()) begin
            if (!may_cut)
              packet_fail($sformatf("frame %0d: band packets missing with no later close", frame.number));
            if (cut != frame.stored || frame.events_seen != 0)
              packet_fail($sformatf("frame %0d: bands cut but cut %0d stored %0d events sent %0d",
                             frame.number, cut, frame.stored, frame.events_seen));
          end else begin
            if (frame.events_seen != sent)
              packet_fail($sformatf("frame %0d: %0d event packets sent, cut %0d allows exactly %0d",
                             frame.number, frame.events_seen, cut, sent));
            if ((cut != 0 || frame.events_seen != frame.events.size()) && !may_cut)
              packet_fail($sformatf("frame %0d: replay cut with no later close", frame.number));
          end
          if (cut != 0 || frame.bands_seen < frame.bands.size())
            cuts++;
          frames_done++;
          frames.delete(0);
        end
        default: packet_fail($sformatf("packet %h of unknown type", seen));
      endcase
    endfunction

    function int unsigned pending_frames();
      return frames.size();
    endfunction

    function string band_list(tbs_frame frame, int b);
      string text;
      text = "";
      for (int r = 0; r < int'(frame.band_count[b]); r++)
        text = {text, $sformatf("[%0d,%0d]", frame.band_first[b][r], frame.band_last[b][r])};
      return text;
    endfunction

    function int front_seq();
      return frames.size() == 0 ? -1 : int'(frames[0].seq);
    endfunction

    function int unsigned front_events();
      return frames.size() == 0 ? 0 : frames[0].events_seen;
    endfunction

  endclass

endpackage
