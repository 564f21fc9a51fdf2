// ============================================================================
// tbs_model.sv  Transaction model of the telemetry band selector
// ============================================================================

package tbs_model_pkg;

  // ---------------------------------------------------------------- sizes
  // TBS_FIFO_DEPTH must be defined when the design is built with another
  // FIFO_DEPTH, because the ev_ready check is exact.
`ifdef TBS_FIFO_DEPTH
  localparam int FIFO_DEPTH   = `TBS_FIFO_DEPTH;
`else
  localparam int FIFO_DEPTH   = 8;
`endif
  localparam int LANES        = 6;
  localparam int HOLD_CYCLES  = 448;
  localparam int RECORDS      = 2048;
  localparam int BINS         = 256;
  localparam int WIDTHS       = 5;
  localparam int SHOTS        = 200;
  localparam int BAND_LATENCY = 450;

  // A lane whose port discard state changes at a frame open or at an
  // APPLY's mark may act on the new state up to this many cycles late, so
  // its ready is not judged and no event may be offered on it in that time.
  localparam int OPEN_SETTLE = 4;

  // The model decodes a command word in the first core cycle after its
  // acceptance and places the mark this many edges later, at the sixth edge
  // after the cmd_clk acceptance edge. The design may also use the seventh,
  // so no event may be accepted at the edge before the model's mark or
  // within ORDER_MARGIN cycles after it.
  localparam int MARK_DELAY   = 5;
  localparam int ORDER_MARGIN = 40;
  localparam int MARK_SLOTS   = 4;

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
    bit [31:0]   data     [$];
    longint      accepted [$];
    int unsigned segment  [$];

    function int unsigned size();
      return data.size();
    endfunction

    function bit [31:0] head();
      return data[0];
    endfunction

    function int unsigned head_segment();
      return segment[0];
    endfunction

    function void push(bit [31:0] word, longint t, int unsigned part);
      data.push_back(word);
      accepted.push_back(t);
      segment.push_back(part);
    endfunction

    function void pop(output bit [31:0] word, output longint t);
      word = data[0];
      t = accepted[0];
      data.delete(0);
      accepted.delete(0);
      segment.delete(0);
    endfunction

    function void flush();
      data.delete();
      accepted.delete();
      segment.delete();
    endfunction
  endclass

  // ---------------------------------------------------------------- segment mark
  class tbs_mark;
    bit          command;
    bit          apply;
    bit          close;
    bit          uncertain;
    int unsigned errors;
    longint      due;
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
    int unsigned last_shot;
    bit          clearing;
    bit          pending_close;
    bit          have_close;
    longint      last_close;
    longint      last_legal;
    longint      lane_change [LANES];
    bit          granted_now;
    bit          idle_with_work;
    bit          close_held;

    // segments and marks
    tbs_mark     marks [$];
    tbs_mark     decoded [$];
    int unsigned port_segment;
    int unsigned merge_segment;
    bit          port_ref_valid;
    int unsigned port_ref_shot;
    bit          frame_mark_passed;
    int unsigned command_marks;
    int unsigned applies_decoded;
    int unsigned applies_placed;
    longint      last_order;
    longint      last_event;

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
    bit          decode_fault;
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
      last_shot = 0;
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
      marks.delete();
      decoded.delete();
      port_segment = 0;
      merge_segment = 0;
      port_ref_valid = 0;
      port_ref_shot = 0;
      frame_mark_passed = 0;
      command_marks = 0;
      applies_decoded = 0;
      applies_placed = 0;
      last_order = -1000;
      last_event = -1000;
    endfunction

    // Words that wait for the decoder are in the command FIFO, which the
    // command reset empties. An uncertain word stays, because the bench
    // has already allowed for its loss.
    function void command_reset();
      bit [31:0] kept [$];
      decoder_reset();
      foreach (inbox[n])
        if (inbox_uncertain[n])
          kept.push_back(inbox[n]);
      inbox.delete();
      inbox_uncertain.delete();
      foreach (kept[n]) begin
        inbox.push_back(kept[n]);
        inbox_uncertain.push_back(1'b1);
      end
    endfunction

    function void decoder_reset();
      decode_active = 0;
      decode_header = '0;
      decode_length = 0;
      decode_count = 0;
      decode_fault = 0;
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
      return !applied.enable[i] && !frame_cfg.enable[i] && applies_placed == 0;
    endfunction

    function void discard_state(output bit [5:0] state);
      for (int i = 0; i < LANES; i++)
        state[i] = lane_discard(i);
    endfunction

    function void note_discard_change(longint t, bit [5:0] earlier);
      for (int i = 0; i < LANES; i++)
        if (lane_discard(i) != earlier[i])
          lane_change[i] = t;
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

    function bit header_fault(bit [31:0] word);
      case (word[30:27])
        1:       return word[26:24] != 1 || word[2:0] >= LANES;
        2:       return word[26:24] != 2;
        3:       return word[26:24] != 1;
        4, 5:    return word[26:24] != 0;
        default: return 1;
      endcase
    endfunction

    // A header's own fault and the packet that it cuts short are known when
    // the header is decoded, so its one command mark carries both.
    function void decode(longint t, bit [31:0] word, bit uncertain);
      int unsigned errors;
      int unsigned kind;
      if (word[31]) begin
        errors = decode_active ? 1 : 0;
        decode_active = 1;
        decode_header = word;
        decode_length = word[26:24];
        decode_count = 0;
        decode_fault = header_fault(word);
        if (decode_fault)
          errors++;
        kind = word[30:27];
        if (decode_length == 0)
          decode_active = 0;
        if (!decode_fault && kind == 4)
          order_command(t, 1, 0, errors, uncertain);
        else if (!decode_fault && kind == 5)
          order_command(t, 0, 1, errors, 0);
        else if (errors != 0)
          order_command(t, 0, 0, errors, 0);
      end else if (decode_active) begin
        decode_payload[decode_count] = word[30:0];
        decode_count++;
        if (decode_count == decode_length) begin
          decode_active = 0;
          if (!decode_fault)
            write_staged();
        end
      end
    endfunction

    // The last word of a WINDOW, THRESH or CONTROL packet waits for every
    // APPLY ahead of it, and no word is taken while every mark is in use.
    function bit decoder_waits(bit [31:0] word);
      if (command_marks >= MARK_SLOTS)
        return 1;
      return !word[31] && decode_active && !decode_fault && decode_count + 1 == decode_length
             && applies_decoded != 0;
    endfunction

    function void write_staged();
      int unsigned beam;
      int unsigned shift;
      case (decode_header[30:27])
        1: begin
          beam = decode_header[2:0];
          staged.start[beam] = decode_payload[0][20:0];
          shift = decode_payload[0][24:21];
          staged.shift[beam] = shift > 8 ? 4'd8 : shift[3:0];
        end
        2: begin
          staged.k[0] = decode_payload[0][7:0];
          staged.k[1] = decode_payload[0][15:8];
          staged.k[2] = decode_payload[0][23:16];
          staged.k[3] = decode_payload[1][7:0];
          staged.k[4] = decode_payload[1][15:8];
        end
        3: begin
          staged.enable  = decode_payload[0][5:0];
          staged.guard   = decode_payload[0][9:6];
          staged.timeout = decode_payload[0][25:10];
        end
        default: ;
      endcase
    endfunction

    // ---------------------------------------------------------------- marks
    function void order_command(longint t, bit apply, bit close, int unsigned errors, bit uncertain);
      tbs_mark mark;
      mark = new();
      mark.command = 1;
      mark.apply = apply;
      mark.close = close;
      mark.errors = errors;
      mark.uncertain = uncertain;
      mark.due = t + MARK_DELAY;
      decoded.push_back(mark);
      command_marks++;
      if (apply)
        applies_decoded++;
    endfunction

    function void place_command_mark(longint t, tbs_mark mark);
      bit [5:0] earlier;
      discard_state(earlier);
      marks.push_back(mark);
      port_segment++;
      last_order = t;
      if (mark.close)
        port_ref_valid = 0;
      if (mark.apply)
        applies_placed++;
      note_discard_change(t, earlier);
      if (last_event >= t - 1)
        fail("stimulus: event accepted at the edge before an ordered command's mark");
      if (verbose)
        $display("%s %0d: command mark %0d (apply %0d close %0d errors %0d)", name, t, port_segment,
                 mark.apply, mark.close, mark.errors);
    endfunction

    function void place_frame_mark(longint t);
      tbs_mark mark;
      mark = new();
      mark.command = 0;
      marks.push_back(mark);
      port_segment++;
      if (verbose)
        $display("%s %0d: frame mark %0d", name, t, port_segment);
    endfunction

    function void pass_mark(longint t);
      tbs_mark mark;
      bit [5:0] earlier;
      mark = marks.pop_front();
      merge_segment++;
      if (verbose)
        $display("%s %0d: mark %0d passed", name, t, merge_segment);
      if (!mark.command) begin
        frame_mark_passed = 1;
        return;
      end
      command_marks--;
      for (int n = 0; n < int'(mark.errors); n++)
        count_error();
      if (mark.apply) begin
        discard_state(earlier);
        applies_decoded--;
        applies_placed--;
        if (mark.uncertain) begin
          if (!staged.same(applied))
            fail("stimulus: an uncertain APPLY must not change the applied set");
          apply_slack++;
        end else begin
          applied.copy(staged);
          apply_count++;
        end
        note_discard_change(t, earlier);
      end
      if (mark.close)
        pending_close = 1;
    endfunction

    // ---------------------------------------------------------------- cycle
    // Cycle t: the merge, then the marks and accepts at edge t.
    function void step(longint t, bit [5:0] accept, bit [191:0] data);
      bit [5:0] discard;
      cycle = t;
      granted_now = 0;
      idle_with_work = 0;
      discard_state(discard);

      // frame timeout
      if (frame_open && frame_cfg.timeout != 0 && t - last_legal > longint'(frame_cfg.timeout) * 256)
        pending_close = 1;

      // merge
      if (!clearing)
        merge_cycle(t);

      // command marks due at this edge
      while (decoded.size() > 0 && decoded[0].due <= t)
        place_command_mark(t, decoded.pop_front());

      // command words
      while (inbox.size() > 0 && !decoder_waits(inbox[0])) begin
        if (verbose)
          $display("%s %0d: command word %h", name, t, inbox[0]);
        decode(t, inbox[0], inbox_uncertain[0]);
        inbox.delete(0);
        inbox_uncertain.delete(0);
        last_command = t;
      end

      // port accepts
      port_accept(t, accept, data, discard);
    endfunction

    // At most one mark is passed in a cycle, and the next segment's heads
    // are candidates in that cycle. A close pending or set in the cycle
    // stops both until it is applied.
    function void merge_cycle(longint t);
      int grant;
      if (!pending_close && marks.size() > 0 && !any_candidate())
        pass_mark(t);
      if (pending_close) begin
        if (hold_active(t)) begin
          close_held = 1;
          idle_with_work = occupancy() > 0;
        end else begin
          apply_close(t);
        end
        return;
      end
      grant = pick_lane();
      if (grant >= 0) begin
        if (would_close(grant) && hold_active(t)) begin
          held_cycles++;
          close_held = 1;
          idle_with_work = 1;
        end else begin
          merge_out(t, grant);
          granted_now = 1;
        end
      end else begin
        idle_with_work = occupancy() > 0;
      end
    endfunction

    function void port_accept(longint t, bit [5:0] accept, bit [191:0] data, bit [5:0] discard);
      bit [31:0]   word;
      bit          taken;
      bit          any_legal;
      int unsigned low;
      int unsigned high;
      int unsigned below;
      int unsigned before_mark;
      taken = 0;
      any_legal = 0;
      low = SHOTS;
      high = 0;
      for (int i = 0; i < LANES; i++) begin
        if (!accept[i])
          continue;
        if (clearing)
          fail($sformatf("lane %0d accepted an event during the post-reset clear", i));
        else if (lane_settling(i, t))
          fail($sformatf("stimulus: lane %0d offered while its discard state settles", i));
        if (discard[i])
          continue;
        word = data[32*i +: 32];
        taken = 1;
        if (legal(word, i)) begin
          any_legal = 1;
          if (word[28:21] < low)
            low = word[28:21];
          if (word[28:21] > high)
            high = word[28:21];
        end
      end
      if (taken) begin
        last_event = t;
        if (t - last_order < ORDER_MARGIN)
          fail($sformatf("stimulus: event accepted within %0d cycles of an ordered command's mark (%0d)",
                         ORDER_MARGIN, last_order));
      end

      // A frame mark follows any command mark of this edge and the other
      // events of the edge, and lies before its legal events below the
      // port reference.
      before_mark = port_segment;
      below = port_ref_valid ? port_ref_shot : 0;
      if (any_legal) begin
        if (port_ref_valid && low < port_ref_shot)
          place_frame_mark(t);
        port_ref_valid = 1;
        port_ref_shot = high;
      end

      for (int i = 0; i < LANES; i++) begin
        if (!accept[i])
          continue;
        if (discard[i]) begin
          discarded_events++;
        end else begin
          if (lane[i].size() >= FIFO_DEPTH)
            fail($sformatf("lane %0d accepted into a full FIFO", i));
          word = data[32*i +: 32];
          if (legal(word, i) && word[28:21] < below)
            lane[i].push(word, t, port_segment);
          else
            lane[i].push(word, t, before_mark);
          accepted_events++;
        end
      end
    endfunction

    function bit legal(bit [31:0] event_word, int i);
      return event_word[31:29] == i && event_word[28:21] < SHOTS;
    endfunction

    function bit candidate(int i);
      return lane[i].size() != 0 && lane[i].head_segment() == merge_segment;
    endfunction

    function bit any_candidate();
      for (int i = 0; i < LANES; i++)
        if (candidate(i))
          return 1;
      return 0;
    endfunction

    function int pick_lane();
      int unsigned best;
      bit [31:0]   head;
      int          lane_index;
      best = SHOTS;
      for (int i = 0; i < LANES; i++) begin
        if (!candidate(i))
          continue;
        head = lane[i].head();
        if (legal(head, i) && head[28:21] < best)
          best = head[28:21];
      end
      for (int step_count = 1; step_count <= LANES; step_count++) begin
        lane_index = (last_grant + step_count) % LANES;
        if (!candidate(lane_index))
          continue;
        head = lane[lane_index].head();
        if (!legal(head, lane_index) || head[28:21] == best)
          return lane_index;
      end
      return -1;
    endfunction

    function bit would_close(int i);
      return legal(lane[i].head(), i) && frame_mark_passed && frame_open;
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
      if (frame_mark_passed && frame_open) begin
        if (t - last_command < 40)
          fail("stimulus: frame wrap within 40 cycles of a command");
        close_frame(t, accepted);
        open_frame(t);
      end else if (!frame_open) begin
        open_frame(t);
      end
      frame_mark_passed = 0;
      last_shot = shot;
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
      bit [5:0] earlier;
      discard_state(earlier);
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
      note_discard_change(t, earlier);
      if (t - last_command < 40)
        fail($sformatf("stimulus: frame open within 40 cycles of a command (%0d)", last_command));
    endfunction

    function void apply_close(longint t);
      pending_close = 0;
      if (frame_open)
        close_frame(t, t);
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
          if (frame.bands.size() == 0 && cut != 0)
            packet_fail($sformatf("frame %0d: no band on any beam, but cut %0d", frame.number, cut));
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
