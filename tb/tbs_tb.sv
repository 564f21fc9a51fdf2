// ============================================================================
// tbs_tb.sv  Self-checking top-level testbench of the band selector
// ============================================================================

module tbs_tb;
  import tbs_model_pkg::*;

  // ---------------------------------------------------------------- stimulus source of one lane
  // Queue methods stay inside the class, because Verilator 5.046 mishandles
  // queue methods called through an indexed array of handles.
  class tb_source;
    bit [31:0]   word       [$];
    int unsigned epoch      [$];
    longint      not_before [$];

    function int unsigned size();
      return word.size();
    endfunction

    function void push(bit [31:0] value, int unsigned order, longint earliest);
      word.push_back(value);
      epoch.push_back(order);
      not_before.push_back(earliest);
    endfunction

    function bit [31:0] head_word();
      return word[0];
    endfunction

    function int unsigned head_epoch();
      return epoch[0];
    endfunction

    function longint head_time();
      return not_before[0];
    endfunction

    function void drop();
      word.delete(0);
      epoch.delete(0);
      not_before.delete(0);
    endfunction

    function void keep_head();
      while (word.size() > 1) begin
        word.delete(word.size() - 1);
        epoch.delete(epoch.size() - 1);
        not_before.delete(not_before.size() - 1);
      end
    endfunction
  endclass

  // ---------------------------------------------------------------- clocks and resets
  logic clk       = 1'b0;
  logic cmd_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic cmd_rst_n = 1'b1;
  logic test_mode = 1'b0;
  bit   clk_held  = 1'b0;
  real  period_ns = 8.695;

  localparam real CMD_PERIOD_NS = 20.0;
  localparam real RESET_NS      = 80.0;

  // ---------------------------------------------------------------- design
  logic [5:0]   ev_valid  = '0;
  logic [5:0]   ev_ready;
  logic [191:0] ev_data   = '0;
  logic         dl_valid;
  logic         dl_ready  = 1'b0;
  logic [63:0]  dl_data;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [31:0]  cmd_data  = '0;
  logic [7:0]   scan_out;

  tbs dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_data   (ev_data),
    .dl_valid  (dl_valid),
    .dl_ready  (dl_ready),
    .dl_data   (dl_data),
    .cmd_clk   (cmd_clk),
    .cmd_rst_n (cmd_rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------- bench state
  tbs_model    model;
  tb_source    source [LANES];
  string       test_name   = "workload";
  int unsigned seed        = 1;
  longint      cycle       = 0;
  longint      cycle_limit = 40000;
  int unsigned bench_errors = 0;
  bit          checking    = 1'b0;
  bit          in_reset    = 1'b0;
  longint      release_cycle = 0;
  bit          core_unclocked = 1'b0;
  int unsigned clear_cycles  = 0;
  event        tick;

  // lanes
  bit [5:0]    presented    = '0;
  bit          lanes_paused = 1'b0;
  int unsigned gap_pct      = 0;
  int unsigned epoch_next   = 0;

  // downlink
  int unsigned dl_mode    = 0;
  int unsigned dl_pct     = 100;
  bit          dl_waiting = 1'b0;
  bit [63:0]   dl_last    = '0;
  longint      last_packet = 0;

  // command port
  bit [31:0]   cmd_queue     [$];
  bit          cmd_uncertain [$];
  bit          cmd_presented = 1'b0;
  bit          cmd_flag      = 1'b0;
  int unsigned cmd_accepts   = 0;
  bit [31:0]   words         [$];

  // throughput window
  bit          measuring     = 1'b0;
  longint      window_cycles = 0;
  longint      window_grants = 0;
  longint      window_idle   = 0;

  // random streams
  int unsigned stim_state  = 32'h1F2E_3D4C;
  int unsigned cycle_state = 32'h5A6B_7C8D;

  // traffic profile
  int unsigned gen_start       [LANES];
  int unsigned gen_shift       [LANES];
  int unsigned gen_surface     [LANES];
  int unsigned gen_surface_pct [LANES];
  int unsigned gen_width       = 3;
  int unsigned gen_outside_pct = 100;
  int unsigned gen_illegal_pct = 0;
  string       threshold_bands [LANES];

  // ---------------------------------------------------------------- random numbers
  function automatic int unsigned stim_random();
    stim_state ^= stim_state << 13;
    stim_state ^= stim_state >> 17;
    stim_state ^= stim_state << 5;
    return stim_state;
  endfunction

  function automatic int unsigned cycle_random();
    cycle_state ^= cycle_state << 13;
    cycle_state ^= cycle_state >> 17;
    cycle_state ^= cycle_state << 5;
    return cycle_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(stim_random() % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------- failures
  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= 10)
      $display("MISMATCH %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  // ---------------------------------------------------------------- clock generation
  bit configured = 1'b0;

  // clk_held stretches a low phase of clk by whole half periods.
  initial begin
    wait (configured);
    forever begin
      #(period_ns / 2.0);
      while (clk_held && !clk)
        #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (configured);
    #3.3;
    forever begin
      #(CMD_PERIOD_NS / 2.0);
      cmd_clk = ~cmd_clk;
    end
  end

  // ---------------------------------------------------------------- core cycle
  // Outputs are sampled and inputs driven at the falling edge, so every
  // value seen here is the one that the next rising edge samples.
  always @(negedge clk) core_cycle();

  task automatic core_cycle();
    bit [5:0]    expected;
    bit [5:0]    care;
    bit [5:0]    accept;
    bit [191:0]  data;
    int unsigned oldest;
    bit          ready;

    if (model == null)
      return;
    cycle++;
    if (cycle > cycle_limit) begin
      bench_fail($sformatf("watchdog at cycle %0d", cycle));
      finish_test();
    end

    // nothing is judged before the first reset has acted
    if (!checking) begin
      ev_valid = '0;
      dl_ready = 1'b0;
      -> tick;
      return;
    end

    // ports in reset
    if (!rst_n) begin
      in_reset = 1'b1;
      if (ev_ready !== 6'b0 || dl_valid !== 1'b0)
        bench_fail($sformatf("ev_ready %b dl_valid %b while rst_n is low", ev_ready, dl_valid));
      dl_waiting = 1'b0;
      -> tick;
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      release_cycle = cycle;
    end

    // post-reset clear
    if (model.clearing) begin
      if (ev_ready !== 6'b0) begin
        if (ev_ready !== 6'h3F)
          bench_fail($sformatf("ev_ready rose as %b after the clear", ev_ready));
        clear_cycles = cycle - release_cycle;
        if (clear_cycles < 384 || clear_cycles > 420)
          bench_fail($sformatf("ev_ready rose %0d cycles after rst_n, outside 384 to 420", clear_cycles));
        model.clear_done();
      end else if (cycle - release_cycle > 420) begin
        bench_fail("ev_ready did not rise after the post-reset clear");
        model.clear_done();
      end
    end
    if (!model.clearing) begin
      expected = model.expected_ready(cycle, care);
      if (((ev_ready ^ expected) & care) != 0)
        bench_fail($sformatf("ev_ready %b expected %b (occupancy %0d %0d %0d %0d %0d %0d)", ev_ready,
                             expected, model.lane[0].size(), model.lane[1].size(), model.lane[2].size(),
                             model.lane[3].size(), model.lane[4].size(), model.lane[5].size()));
    end

    // lane drivers
    oldest = 32'hFFFF_FFFF;
    for (int i = 0; i < LANES; i++)
      if (source[i].size() > 0 && source[i].head_epoch() < oldest)
        oldest = source[i].head_epoch();
    data = '0;
    for (int i = 0; i < LANES; i++) begin
      if (!presented[i] && source[i].size() > 0 && cycle >= source[i].head_time()
          && source[i].head_epoch() == oldest && cycle_random() % 100 >= gap_pct)
        presented[i] = 1'b1;
      if (presented[i])
        data[32*i +: 32] = source[i].head_word();
    end
    ev_valid = lanes_paused ? 6'b0 : presented;
    ev_data = data;
    accept = ev_valid & ev_ready;

    // downlink
    if (dl_waiting && (dl_valid !== 1'b1 || dl_data !== dl_last))
      bench_fail($sformatf("dl_data changed from %h to %h before it was accepted", dl_last, dl_data));
    case (dl_mode)
      0:       ready = 1'b1;
      1:       ready = cycle_random() % 100 < dl_pct;
      default: ready = 1'b0;
    endcase
    dl_ready = ready;
    model.downlink_cycle(cycle, ready);
    if (dl_valid === 1'b1 && ready) begin
      model.packet(cycle, dl_data);
      last_packet = cycle;
    end
    dl_waiting = dl_valid === 1'b1 && !ready;
    dl_last = dl_data;

    // model
    model.step(cycle, accept, data);
    for (int i = 0; i < LANES; i++)
      if (accept[i]) begin
        source[i].drop();
        presented[i] = 1'b0;
      end
    if (measuring) begin
      window_cycles++;
      if (model.granted_now)
        window_grants++;
      if (model.idle_with_work)
        window_idle++;
    end
    -> tick;
  endtask

  // ---------------------------------------------------------------- command cycle
  always @(negedge cmd_clk) command_cycle();

  task automatic command_cycle();
    if (!cmd_presented && cmd_queue.size() > 0) begin
      cmd_presented = 1'b1;
      cmd_data = cmd_queue[0];
      cmd_flag = cmd_uncertain[0];
    end
    cmd_valid = cmd_presented;
    if (!rst_n || !cmd_rst_n || core_unclocked) begin
      if (checking && cmd_ready !== 1'b0)
        bench_fail("cmd_ready high while a reset or its synchronized copy is asserted");
    end else if (cmd_presented && cmd_ready === 1'b1) begin
      if (cmd_flag)
        model.command_word_uncertain(cmd_data);
      else
        model.command_word(cmd_data);
      cmd_accepts++;
      cmd_queue.delete(0);
      cmd_uncertain.delete(0);
      cmd_presented = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------- waiting
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic int unsigned queued();
    int unsigned sum = 0;
    for (int i = 0; i < LANES; i++)
      sum += source[i].size();
    return sum;
  endfunction

  task automatic wait_sources_empty();
    while (queued() != 0)
      @(tick);
  endtask

  task automatic quiet();
    wait_sources_empty();
    while (model.occupancy() != 0)
      @(tick);
    wait_cycles(100);
  endtask

  task automatic wait_closes(int unsigned count);
    while (model.closes < count)
      @(tick);
  endtask

  task automatic wait_replays();
    while (model.pending_frames() != 0)
      @(tick);
  endtask

  // Wait for every closed frame to leave on the downlink, then check that
  // nothing else follows.
  task automatic drain();
    longint since;
    since = cycle;
    dl_mode = 0;
    while (model.pending_frames() != 0) begin
      @(tick);
      if (cycle - (last_packet > since ? last_packet : since) > 6000) begin
        bench_fail($sformatf("downlink silent with %0d frames outstanding", model.pending_frames()));
        break;
      end
    end
    wait_cycles(300);
  endtask

  // ---------------------------------------------------------------- command words
  function automatic bit [31:0] header(int kind, int length, int fields);
    return {1'b1, 4'(kind), 3'(length), 24'(fields)};
  endfunction

  function automatic bit [31:0] payload(int value);
    return {1'b0, 31'(value)};
  endfunction

  function automatic void put_window(int beam, int start, int shift);
    words.push_back(header(1, 1, beam));
    words.push_back(payload({4'(shift), 21'(start)}));
    if (beam < LANES) begin
      gen_start[beam] = start & 21'h1FFFFF;
      gen_shift[beam] = shift > 8 ? 8 : shift;
    end
  endfunction

  function automatic void put_thresh(int k1, int k2, int k4, int k8, int k16);
    words.push_back(header(2, 2, 0));
    words.push_back(payload({8'(k4), 8'(k2), 8'(k1)}));
    words.push_back(payload({8'(k16), 8'(k8)}));
  endfunction

  function automatic void put_control(int enable, int guard, int timeout);
    words.push_back(header(3, 1, 0));
    words.push_back(payload({16'(timeout), 4'(guard), 6'(enable)}));
  endfunction

  function automatic void put_apply();
    words.push_back(header(4, 0, 0));
  endfunction

  function automatic void put_close();
    words.push_back(header(5, 0, 0));
  endfunction

  function automatic void offer_words(bit uncertain = 1'b0);
    foreach (words[n]) begin
      cmd_queue.push_back(words[n]);
      cmd_uncertain.push_back(uncertain);
    end
    words.delete();
  endfunction

  task automatic wait_words();
    while (cmd_queue.size() != 0 || cmd_presented)
      @(tick);
  endtask

  task automatic send_words();
    offer_words();
    wait_words();
    wait_cycles(2);
  endtask

  // Events may follow ordered commands once their marks are placed and
  // ORDER_MARGIN cycles old.
  task automatic wait_marked();
    wait_words();
    while (model.inbox.size() != 0 || model.decoded.size() != 0)
      @(tick);
    while (cycle < model.last_order + ORDER_MARGIN)
      @(tick);
  endtask

  task automatic wait_ordered();
    wait_marked();
    while (model.command_marks != 0)
      @(tick);
  endtask

  // A close command is sent only after the hold of the previous close, and
  // the next events wait out its own hold, because its application time is
  // only known to within the crossing.
  task automatic settle_hold();
    while (model.have_close && cycle < model.last_close + HOLD_CYCLES + 40)
      @(tick);
  endtask

  // Commands go in a quiet gap, so that their effect is ordered against
  // every event at the ports.
  task automatic issue();
    bit closing;
    closing = 1'b0;
    foreach (words[n])
      if (words[n][31:24] == 8'hA8)
        closing = 1'b1;
    quiet();
    if (closing)
      settle_hold();
    send_words();
    wait_cycles(100);
    if (closing)
      settle_hold();
  endtask

  task automatic close_frame();
    put_close();
    issue();
  endtask

  // ---------------------------------------------------------------- resets
  // A reset is asserted just after a rising edge of clk and never while a
  // command word is offered, so the bench never predicts a transfer that
  // the reset takes away.
  task automatic pulse_reset(bit core, bit command, int offset = -1, bit offer = 1'b0);
    while (cmd_queue.size() != 0 || cmd_presented)
      @(tick);
    if (offset < 0) begin
      @(posedge cmd_clk);
      @(posedge clk);
    end else begin
      repeat (offset) @(posedge clk);
    end
    #1;
    if (core)
      rst_n = 1'b0;
    if (command)
      cmd_rst_n = 1'b0;
    if (core)
      model.core_reset();
    else
      model.command_reset();
    if (offer)
      offer_words();
    #(RESET_NS);
    rst_n = 1'b1;
    cmd_rst_n = 1'b1;
  endtask

  // A core reset with clk stopped from its assertion. In functional mode clk
  // stays stopped for five cmd_clk cycles after release, while the core side
  // still holds its synchronized reset and cmd_ready must stay low. In test
  // mode rst_n passes its synchronizer, so the core leaves reset before any
  // clock edge, and a pulse that the reset missed acts at the first one.
  task automatic pulse_held_reset(int offset, bit bypass);
    while (cmd_queue.size() != 0 || cmd_presented)
      @(tick);
    repeat (offset) @(posedge clk);
    #1;
    test_mode = bypass;
    clk_held = 1'b1;
    rst_n = 1'b0;
    model.core_reset();
    in_reset = 1'b1;
    dl_waiting = 1'b0;
    #1;
    if (ev_ready !== 6'b0 || dl_valid !== 1'b0)
      bench_fail($sformatf("ev_ready %b dl_valid %b with rst_n low and clk stopped", ev_ready, dl_valid));
    #(RESET_NS);
    rst_n = 1'b1;
    core_unclocked = !bypass;
    #(bypass ? period_ns : 5.0 * CMD_PERIOD_NS);
    core_unclocked = 1'b0;
    clk_held = 1'b0;

    // both synchronizers settle before test_mode falls
    wait_cycles(10);
    test_mode = 1'b0;
  endtask

  task automatic wait_clear();
    @(tick);
    while (model.clearing)
      @(tick);
  endtask

  // The first pulse only brings the reset synchronizers out of their random
  // start, so that the second one gives every flop an asserting edge.
  task automatic power_on();
    for (int i = 0; i < LANES; i++)
      source[i] = new();
    model = new(test_name);
    model.verbose = $test$plusargs("verbose");
    #1;
    rst_n = 1'b0;
    cmd_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    cmd_rst_n = 1'b1;
    #(200.0);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    cmd_rst_n = 1'b0;
    model.core_reset();
    checking = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    cmd_rst_n = 1'b1;
  endtask

  task automatic startup();
    power_on();
    wait_clear();
    wait_cycles(20);
  endtask

  // ---------------------------------------------------------------- traffic
  function automatic void profile(int surface_pct, int width, int outside_pct);
    for (int b = 0; b < LANES; b++)
      gen_surface_pct[b] = surface_pct;
    gen_width = width;
    gen_outside_pct = outside_pct;
  endfunction

  function automatic bit [31:0] make_event(int lane, int shot);
    int unsigned range;
    int          offset;
    int          beam;
    int          spread;
    range = 256 << gen_shift[lane];
    if (stim_random() % 100 < gen_surface_pct[lane]) begin
      spread = gen_width << gen_shift[lane];
      offset = (gen_surface[lane] << gen_shift[lane]) + int'((stim_random() % (spread + 1))
               + (stim_random() % (spread + 1))) - spread;
    end else begin
      offset = int'(stim_random() % (range + range * gen_outside_pct / 100))
               - int'(range * gen_outside_pct / 200);
    end
    beam = lane;
    if (stim_random() % 100 < gen_illegal_pct) begin
      if (stim_random() % 2 == 0)
        beam = (lane + 1 + stim_random() % 7) % 8;
      else
        shot = 200 + stim_random() % 56;
    end
    return {3'(beam), 8'(shot), 21'(gen_start[lane] + offset)};
  endfunction

  // Events of one shot on the lanes in the mask, between low and high on each.
  function automatic void queue_shot(int shot, bit [5:0] lanes, int low, int high);
    int count;
    for (int i = 0; i < LANES; i++) begin
      if (!lanes[i])
        continue;
      count = pick(low, high);
      for (int n = 0; n < count; n++)
        source[i].push(make_event(i, shot), epoch_next, 0);
    end
    epoch_next++;
  endfunction

  function automatic void queue_shots(int first, int last, bit [5:0] lanes, int low, int high);
    for (int shot = first; shot <= last; shot++)
      queue_shot(shot, lanes, low, high);
  endfunction

  function automatic void queue_word(int lane, bit [31:0] value);
    source[lane].push(value, epoch_next, 0);
  endfunction

  function automatic bit [31:0] event_at(int beam, int shot, int bin);
    return {3'(beam), 8'(shot), 21'(gen_start[beam] + (bin << gen_shift[beam]))};
  endfunction

  // One event on an enabled lane opens the frame, and the rest follows once
  // any lane whose discard state changes there has settled.
  task automatic open_frame_with(int lane, int shot, int bin);
    int unsigned opens;
    opens = model.next_number;
    queue_word(lane, event_at(lane, shot, bin));
    epoch_next++;
    while (model.next_number == opens)
      @(tick);
    wait_cycles(OPEN_SETTLE + 4);
  endtask

  function automatic void random_config(bit [5:0] enable);
    for (int b = 0; b < LANES; b++) begin
      put_window(b, int'(stim_random() % 32'h200000), pick(0, 10));
      gen_surface[b] = pick(10, 245);
    end
    put_thresh(pick(16, 80), pick(16, 80), pick(16, 80), pick(16, 80), pick(16, 80));
    put_control(enable, pick(0, 3) == 0 ? pick(0, 15) : pick(0, 3), 0);
    put_apply();
  endfunction

  // ---------------------------------------------------------------- figures and end
  task automatic print_latency();
    if (model.band_latency_count > 0)
      $display("FIGURE band_latency_cycles %0d", model.band_latency_max);
    if (model.accept_latency_count > 0)
      $display("FIGURE accept_latency_cycles %0d", model.accept_latency_max);
    if (model.band_latency_count == 0 && model.closes > 0)
      $display("note: no frame closed with dl_ready high until its first packet");
  endtask

  task automatic finish_test();
    int unsigned total;
    total = bench_errors + model.errors;
    $display("SUMMARY test=%s seed=%0d cycles=%0d frames=%0d packets=%0d events=%0d discarded=%0d cuts=%0d held=%0d commands=%0d errors=%0d",
             test_name, seed, cycle, model.frames_done, model.packets, model.accepted_events,
             model.discarded_events, model.cuts, model.held_cycles, cmd_accepts, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", total);
    $finish;
  endtask

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    startup();
    for (int b = 0; b < LANES; b++) begin
      put_window(b, 20000 + 3000 * b, 2);
      gen_surface[b] = 60 + 25 * b;
    end
    put_apply();
    issue();
    profile(25, 3, 100);
    for (int frame = 0; frame < 5; frame++)
      queue_shots(0, 199, 6'h3F, 1, 3);

    // steady window
    wait_cycles(600);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    measuring = 1'b1;
    while (queued() > 300)
      @(tick);
    measuring = 1'b0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    close_frame();
    drain();
    $display("FIGURE events_per_cycle %0.4f", real'(window_grants) / real'(window_cycles));
    if (window_idle != 0)
      bench_fail($sformatf("merge idle in %0d cycles with an event waiting", window_idle));
    if (model.closes != 5)
      bench_fail($sformatf("%0d frames closed, 5 expected", model.closes));
    print_latency();
  endtask

  // ---------------------------------------------------------------- idle and frame timeout
  task automatic test_idle();
    startup();
    wait_cycles(50);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // frame timeout: shots stop at 120 and resume at 150
    for (int b = 0; b < LANES; b++) begin
      put_window(b, 1000 + 700 * b, 1);
      gen_surface[b] = 100;
    end
    put_control(6'h3F, 1, 2);
    put_apply();
    issue();
    profile(30, 2, 60);
    queue_shots(0, 120, 6'h3F, 1, 2);
    wait_sources_empty();
    wait_cycles(1200);
    if (model.closes != 1 || model.frame_open)
      bench_fail("frame timeout did not close the first frame");
    queue_shots(150, 199, 6'h3F, 1, 3);
    queue_shots(0, 60, 6'h3F, 1, 2);
    wait_sources_empty();
    wait_cycles(1200);
    if (model.closes != 3)
      bench_fail($sformatf("%0d frames closed, 3 expected", model.closes));
    drain();
    print_latency();
  endtask

  // ---------------------------------------------------------------- partial load
  task automatic test_partial();
    longint next;
    int     lane;
    startup();
    put_window(1, 40000, 2);
    put_window(4, 90000, 3);
    gen_surface[1] = 120;
    gen_surface[4] = 70;
    put_apply();
    issue();
    profile(25, 3, 100);
    next = cycle + 20;
    for (int frame = 0; frame < 3; frame++)
      for (int shot = 0; shot < 200; shot++) begin
        lane = 1;
        repeat (2) begin
          source[lane].push(make_event(lane, shot), epoch_next, next);
          next += 8;
          lane = 4;
        end
        epoch_next++;
      end
    while (model.accepted_events == 0)
      @(tick);
    $display("FIGURE partial_start_ns %0.1f", $realtime);
    wait_sources_empty();
    $display("FIGURE partial_end_ns %0.1f", $realtime);
    close_frame();
    drain();
    print_latency();
  endtask

  // ---------------------------------------------------------------- random traffic
  // Lanes 2 to 5 keep the merge busy with shot 49 while lane 0 holds three
  // events of shot 50 and lane 1 takes two of shot 51.
  task automatic directed_interleave();
    string order;
    gap_pct = 0;
    put_control(6'h3F, 1, 0);
    put_apply();
    put_close();
    issue();
    for (int i = 2; i < LANES; i++)
      for (int n = 0; n < 8; n++)
        queue_word(i, event_at(i, 49, 30 + n));
    epoch_next++;
    for (int n = 0; n < 3; n++)
      queue_word(0, event_at(0, 50, 40 + n));
    epoch_next++;
    for (int n = 0; n < 2; n++)
      queue_word(1, event_at(1, 51, 50 + n));
    epoch_next++;
    close_frame();
    order = "";
    foreach (model.last_closed.events[e])
      if (model.last_closed.events[e][48:41] != 49)
        order = {order, $sformatf("%0d ", model.last_closed.events[e][48:41])};
    if (order != "50 50 50 51 51 " || model.last_closed.events.size() != 37)
      bench_fail($sformatf("stimulus: shot_interleave gave order %s", order));
  endtask

  // Flags at bins 20, 60, 100, 140 and 200 of beam 1, with a guard of 2.
  task automatic directed_five_bands();
    gap_pct = 0;
    put_window(1, 300000, 0);
    put_thresh(8'h30, 8'h30, 8'h30, 8'h30, 8'h30);
    put_control(6'h3F, 2, 0);
    put_apply();
    put_close();
    issue();
    for (int shot = 0; shot < 40; shot++) begin
      queue_word(1, event_at(1, shot, 20));
      queue_word(1, event_at(1, shot, 60));
      queue_word(1, event_at(1, shot, 100));
      queue_word(1, event_at(1, shot, 140));
      queue_word(1, event_at(1, shot, 200));
      epoch_next++;
    end
    close_frame();
    if (model.band_list(model.last_closed, 1) != "[3,77][83,117][123,157][183,217]")
      bench_fail($sformatf("stimulus: five_bands gave %s", model.band_list(model.last_closed, 1)));
  endtask

  // Each beam holds a high and a low block for four of the five widths: a
  // window sum of ceil(T / 16) counts and one count less, on background
  // noise. With a large K, an error of one in a square root moves a flag.
  task automatic directed_thresholds(bit [5:0] beams, int level_low, int level_high, int skip_width);
    int unsigned k;
    int unsigned level;
    int unsigned m;
    int unsigned total;
    int unsigned sum [WIDTHS];
    int unsigned count [BINS];
    int unsigned first [8];
    int unsigned width [8];
    int unsigned position;
    int unsigned filler;
    int unsigned events;
    int          skip;
    string       expected;
    gap_pct = 0;
    k = pick(128, 255);
    for (int b = 0; b < LANES; b++)
      put_window(b, 400000 + 1000 * b, 0);
    put_thresh(k, k, k, k, k);
    put_control(6'h3F, 0, 0);
    put_apply();
    put_close();
    issue();
    for (int b = 0; b < LANES; b++) begin
      threshold_bands[b] = "[0,255]";
      if (!beams[b])
        continue;
      level = pick(level_low, level_high);
      skip = skip_width < 0 ? b % WIDTHS : skip_width;

      // block layout, 17 bins apart, with filler bins at both ends
      position = 8;
      for (int n = 0, w = 0; w < WIDTHS; w++) begin
        if (w == skip)
          continue;
        for (int side = 0; side < 2; side++) begin
          first[n] = position;
          width[n] = 1 << w;
          position += width[n] + 17;
          n++;
        end
      end

      // m and the block sums settle together
      m = 16 * level;
      for (int iteration = 0; iteration < 20; iteration++) begin
        total = level * (BINS - 24);
        for (int w = 0; w < WIDTHS; w++) begin
          sum[w] = (threshold(m, k, w) + 15) / 16;
          if (w != skip)
            total += 2 * sum[w] - 1 - level * 2 * (1 << w);
        end
        m = (total + level * 24) >> 4;
      end
      for (int w = 0; w < WIDTHS; w++)
        sum[w] = (threshold(m, k, w) + 15) / 16;
      for (int j = 0; j < BINS; j++)
        count[j] = level;
      for (int n = 0; n < 8; n++) begin
        int unsigned target;
        target = sum[$clog2(width[n])] - n % 2;
        for (int j = 0; j < int'(width[n]); j++)
          count[first[n] + j] = target / width[n] + (j < int'(target % width[n]) ? 1 : 0);
      end
      total = 0;
      for (int j = 8; j < 240; j++)
        total += count[j];
      filler = 16 * m + 8 - total;
      for (int j = 0; j < 24; j++)
        count[j < 8 ? j : 232 + j] = filler / 24 + (j < int'(filler % 24) ? 1 : 0);
      if (filler > 24 * (level + 2))
        bench_fail($sformatf("stimulus: threshold filler of %0d on beam %0d", filler, b));

      // events spread over the shots
      events = 0;
      for (int j = 0; j < BINS; j++)
        events += count[j];
      for (int j = 0, n = 0; j < BINS; j++)
        for (int c = 0; c < int'(count[j]); c++, n++)
          source[b].push(event_at(b, (n * 200) / events, j), epoch_next + (n * 200) / events, 0);
      expected = "";
      for (int n = 0; n < 8; n += 2)
        expected = {expected, $sformatf("[%0d,%0d]", first[n], first[n] + width[n] - 1)};
      threshold_bands[b] = expected;
    end
    epoch_next += 200;
    close_frame();
    for (int b = 0; b < LANES; b++)
      if (model.band_list(model.last_closed, b) != threshold_bands[b])
        bench_fail($sformatf("stimulus: threshold blocks of beam %0d gave %s, not %s", b,
                             model.band_list(model.last_closed, b), threshold_bands[b]));
  endtask

  // Each beam holds, at an exact m, a block of ceil(T / 16) counts and one a
  // count lower for every width. Blocks rather than single-bin bumps are used
  // because a block flags only its own window, so all ten results show within
  // four bands: the high blocks of widths 1 and 2 are joined, and every other
  // block adds or removes a band of its own.
  task automatic directed_boundaries(int unsigned mean [LANES], int unsigned k);
    int unsigned block_log  [10] = '{0, 1, 0, 2, 1, 3, 2, 4, 3, 4};
    bit          block_high [10] = '{1, 1, 0, 1, 0, 1, 0, 1, 0, 0};
    int unsigned first [10];
    int unsigned sum   [10];
    int unsigned count [BINS];
    bit          in_block [BINS];
    int unsigned width;
    int unsigned position;
    int unsigned rest;
    int unsigned background;
    int unsigned events;
    string       expected;
    gap_pct = 0;
    for (int b = 0; b < LANES; b++)
      put_window(b, 600000 + 1000 * b, 0);
    put_thresh(k, k, k, k, k);
    put_control(6'h3F, 0, 0);
    put_apply();
    put_close();
    issue();
    for (int b = 0; b < LANES; b++) begin

      // blocks 17 bins apart from bin 8, so no window holds two
      position = 8;
      rest = 16 * mean[b] + 8;
      for (int j = 0; j < BINS; j++)
        in_block[j] = 0;
      for (int n = 0; n < 10; n++) begin
        width = 1 << block_log[n];
        first[n] = position;
        sum[n] = (threshold(mean[b], k, block_log[n]) + 15) / 16 - (block_high[n] ? 0 : 1);
        for (int j = 0; j < int'(width); j++) begin
          count[position + j] = sum[n] / width + (j < int'(sum[n] % width) ? 1 : 0);
          in_block[position + j] = 1;
        end
        rest -= sum[n];
        position += width + 17;
      end

      // the rest spread evenly, which sets the beam total to 16 m + 8
      background = BINS - 62;
      for (int j = 0, n = 0; j < BINS; j++)
        if (!in_block[j]) begin
          count[j] = rest / background + (n < int'(rest % background) ? 1 : 0);
          n++;
        end

      events = 0;
      for (int j = 0; j < BINS; j++)
        events += count[j];
      for (int j = 0, n = 0; j < BINS; j++)
        for (int c = 0; c < int'(count[j]); c++, n++)
          source[b].push(event_at(b, (n * 200) / events, j), epoch_next + (n * 200) / events, 0);
      expected = $sformatf("[%0d,%0d][%0d,%0d][%0d,%0d][%0d,%0d]", first[0], first[1] + 1,
                           first[3], first[3] + 3, first[5], first[5] + 7, first[7], first[7] + 15);
      threshold_bands[b] = expected;
    end
    epoch_next += 200;
    close_frame();
    for (int b = 0; b < LANES; b++)
      if (model.last_closed.m[b] != mean[b] || model.band_list(model.last_closed, b) != threshold_bands[b])
        bench_fail($sformatf("stimulus: boundary blocks of beam %0d gave m %0d and %s, not m %0d and %s", b,
                             model.last_closed.m[b], model.band_list(model.last_closed, b), mean[b],
                             threshold_bands[b]));
  endtask

  task automatic test_random();
    bit [5:0] enable;
    int       last;
    startup();
    cycle_limit = 40000;
    random_config(6'h3F);
    issue();
    for (int frame = 0; frame < 7; frame++) begin
      gap_pct = pick(0, 3) == 0 ? 0 : pick(5, 60);
      dl_mode = pick(0, 2) == 0 ? 0 : 1;
      dl_pct = pick(30, 95);
      gen_illegal_pct = pick(0, 1) == 0 ? 0 : pick(1, 5);
      profile(pick(5, 40), pick(0, 6), pick(0, 150));
      if (frame == 2)
        directed_interleave();
      if (frame == 4)
        directed_five_bands();
      if (frame == 5)
        directed_thresholds(6'h3F, 1, 3, -1);

      // a new configuration takes a quiet gap and an opening event
      if (frame == 0 || pick(0, 1) == 1) begin
        enable = 6'(stim_random());
        if (enable == 0)
          enable = 6'h21;
        random_config(enable);
        put_close();
        issue();
        for (int i = 0; i < LANES; i++)
          if (enable[i]) begin
            open_frame_with(i, 0, gen_surface[i]);
            break;
          end
      end

      // frame length: full, part or a short frame that meets the close hold
      case (pick(0, 3))
        0:       last = pick(3, 12);
        1:       last = pick(40, 120);
        default: last = 199;
      endcase
      queue_shots(0, last, 6'(stim_random() | 1), 0, pick(1, 4));
      if (pick(0, 2) == 0) begin
        queue_shots(0, pick(2, 6), 6'h3F, 1, 3);
        queue_shots(0, pick(2, 6), 6'h3F, 1, 3);
      end
      if (pick(0, 3) == 0) begin
        close_frame();
        wait_cycles(pick(0, 600));
      end
    end
    close_frame();
    drain();
    print_latency();
  endtask

  // ---------------------------------------------------------------- resets
  task automatic short_frame(int shots);
    queue_shots(0, shots - 1, 6'h3F, 1, 2);
    close_frame();
    drain();
  endtask

  task automatic test_resets();
    startup();
    cycle_limit = 110000;
    for (int b = 0; b < LANES; b++) begin
      put_window(b, 5000 + 2000 * b, pick(1, 3));
      gen_surface[b] = pick(30, 220);
    end
    put_thresh(8'h28, 8'h30, 8'h38, 8'h40, 8'h48);
    put_control(6'h3F, 3, 0);
    put_apply();
    issue();
    profile(25, 2, 80);

    // core reset in mid traffic, with accesses waiting for the first ready cycle
    dl_mode = 1;
    dl_pct = 70;
    gap_pct = 20;
    queue_shots(0, 199, 6'h3F, 1, 3);
    queue_shots(0, 199, 6'h3F, 1, 3);
    wait_closes(1);
    for (int wait_count = 0; wait_count < 2000 && model.front_events() < 10; wait_count++)
      @(tick);
    wait_cycles(pick(0, 20));
    put_apply();
    pulse_reset(1, 0, -1, 1);
    for (int i = 0; i < LANES; i++)
      source[i].keep_head();
    wait_clear();
    for (int b = 0; b < LANES; b++) begin
      gen_start[b] = 0;
      gen_shift[b] = 0;
    end
    gap_pct = 0;
    queue_shots(10, 60, 6'h3F, 1, 2);
    close_frame();
    drain();

    // command reset in mid traffic keeps configuration, errors and staging
    for (int b = 0; b < LANES; b++)
      put_window(b, 7000 + 1500 * b, 2);
    put_control(6'h3F, 2, 0);
    put_apply();
    words.push_back(header(9, 0, 0));
    put_window(3, 12000, 1);
    issue();
    gen_start[3] = 7000 + 1500 * 3;
    gen_shift[3] = 2;
    dl_mode = 1;
    gap_pct = 10;
    queue_shots(0, 199, 6'h3F, 1, 2);
    wait_cycles(400);

    // the lanes pause while the APPLY word waits for the reset, so that no
    // event meets its mark
    put_apply();
    lanes_paused = 1'b1;
    pulse_reset(0, 1, -1, 1);
    wait_ordered();
    lanes_paused = 1'b0;
    queue_shots(0, 80, 6'h3F, 1, 2);
    close_frame();
    drain();

    // both resets together in mid traffic
    dl_mode = 1;
    queue_shots(0, 199, 6'h3F, 1, 3);
    wait_cycles(pick(300, 800));
    put_apply();
    pulse_reset(1, 1, -1, 1);
    for (int i = 0; i < LANES; i++)
      source[i].keep_head();
    wait_clear();
    for (int b = 0; b < LANES; b++) begin
      gen_start[b] = 0;
      gen_shift[b] = 0;
    end
    gap_pct = 0;
    short_frame(30);

    // core reset in each cycle of the crossing of a threshold packet's last
    // word, then an APPLY that shows whether any of it survived, first in
    // functional mode and then in test mode with clk stopped
    for (int pass = 0; pass < 20; pass++) begin
      quiet();
      put_thresh(8'h11, 8'h22, 8'h33, 8'h44, 8'h55);
      offer_words();
      wait_words();
      @(posedge cmd_clk);
      if (pass < 10)
        pulse_reset(1, 0, pass);
      else
        pulse_held_reset(pass - 10, 1'b1);
      wait_clear();
      put_apply();
      issue();

      // enough events for K to move flags, so a stray threshold write shows
      queue_shots(0, 29, 6'h3F, 4, 5);
      close_frame();
      drain();
    end

    // command reset in each cycle of a command word crossing
    for (int offset = 0; offset < 10; offset++) begin
      quiet();
      put_apply();
      offer_words(1'b1);
      wait_words();
      @(posedge cmd_clk);
      pulse_reset(0, 1, offset);
      wait_cycles(100);
      short_frame(4);
    end

    // core reset with clk stopped past its release
    quiet();
    pulse_held_reset(1, 1'b0);
    wait_clear();
    short_frame(4);
    drain();
    print_latency();
  endtask

  // ---------------------------------------------------------------- overflow
  task automatic test_overflow();
    startup();
    for (int b = 0; b < LANES; b++) begin
      put_window(b, 60000 + 4000 * b, 2);
      gen_surface[b] = 40 + 35 * b;
    end
    put_apply();
    issue();
    profile(30, 3, 0);
    gen_illegal_pct = 0;
    for (int shot = 0; shot < 200; shot++) begin
      queue_shot(shot, 6'h0F, 3, 5);
      epoch_next--;
      for (int n = 0; n < 2; n++)
        queue_word(5, {3'd2, 8'(shot), 21'd0});
      epoch_next++;
    end
    queue_shots(0, 50, 6'h0F, 1, 2);
    wait_sources_empty();
    wait_replays();
    close_frame();
    drain();
    print_latency();
  endtask

  // ---------------------------------------------------------------- frames
  task automatic test_frames();
    longint wrap_cycle;
    int unsigned closes;
    power_on();

    // close command during the post-reset clear
    put_close();
    send_words();
    if (!model.clearing)
      bench_fail("stimulus: the close command missed the post-reset clear");
    wait_clear();
    cycle_limit = 30000;

    for (int b = 0; b < LANES; b++) begin
      put_window(b, 30000 + 5000 * b, 1);
      gen_surface[b] = 150;
    end
    put_apply();
    issue();
    profile(25, 2, 80);

    // frame 0 ends on beam 2, bin 40
    gen_surface[2] = 40;
    gen_surface_pct[2] = 45;
    gen_width = 0;
    queue_shots(0, 199, 6'h3F, 1, 2);
    wait_sources_empty();
    while (model.occupancy() != 0)
      @(tick);
    queue_word(2, event_at(2, 199, 40));
    epoch_next++;

    // frame 1 opens with lane 3 disabled and a new window on beam 0
    put_window(0, 34000, 1);
    put_control(6'h37, 1, 0);
    put_apply();
    issue();
    profile(5, 2, 150);
    gen_width = 2;
    for (int shot = 0; shot < 5; shot++) begin
      for (int i = 0; i < LANES; i++) begin
        if (i == 3 && shot > 0)
          continue;
        for (int n = 0; n < (i == 3 ? 2 : 3); n++)
          queue_word(i, make_event(i, shot));
      end
      epoch_next++;
    end
    queue_shots(5, 100, 6'h3F, 1, 2);
    wait_closes(1);
    if (model.last_closed.count[2][40] < 60)
      bench_fail("stimulus: frame 0 left a small count on bin 40 of beam 2");

    // mid frame 1: lane 3 enabled again and beam 1 moved, applied after the open
    put_window(1, 37000, 1);
    put_control(6'h3F, 1, 0);
    put_apply();
    issue();
    gen_start[1] = 35000;
    queue_shots(101, 199, 6'h3F, 1, 2);

    // frame 2 opens on the histogram word of frame 0's last write
    profile(0, 2, 0);
    gen_surface[2] = 150;
    gen_surface_pct[2] = 100;
    queue_word(2, event_at(2, 0, 40));
    epoch_next++;
    for (int shot = 1; shot <= 20; shot++) begin
      queue_shot(shot, 6'h3F, 1, 2);
      for (int n = 0; n < 4; n++)
        source[2].push(make_event(2, shot), epoch_next - 1, 0);
    end
    wait_closes(2);
    wrap_cycle = model.last_close;

    // close command at least 100 cycles after the wrap, once frame 2's events
    // are in, with a wrap waiting at the hold end
    wait_sources_empty();
    while (cycle < wrap_cycle + 100)
      @(tick);
    put_close();
    send_words();
    wait_ordered();
    profile(20, 2, 60);
    queue_shots(0, 199, 6'h3F, 1, 2);
    wait_closes(3);
    if (model.last_close != wrap_cycle + HOLD_CYCLES)
      bench_fail("stimulus: the close command was not held");
    if (model.closes != 3)
      bench_fail("the wrap after the held close command closed another frame");
    if (model.last_closed.count[2][40] != 1 || model.last_closed.m[2] < 4)
      bench_fail("stimulus: frame 2 does not make a stale count on bin 40 visible");
    for (int r = 0; r < int'(model.last_closed.band_count[2]); r++)
      if (model.last_closed.band_first[2][r] <= 40 && model.last_closed.band_last[2][r] >= 40)
        bench_fail("stimulus: bin 40 of frame 2 lies in a band");

    // close command at the end of a frame, then shot 0 only opens
    close_frame();
    closes = model.closes;
    queue_shots(0, 199, 6'h3F, 1, 2);
    wait_sources_empty();
    wait_cycles(200);
    if (model.closes != closes)
      bench_fail("shot 0 after a close command closed a frame");

    // short frames meet the close hold
    for (int frame = 0; frame < 3; frame++)
      queue_shots(0, 2, 6'h3F, 2, 4);
    close_frame();
    drain();

    close_stall_cases();
    frame_mark_cases();
    print_latency();
  endtask

  // ---------------------------------------------------------------- command packets
  task automatic test_cmd();
    startup();
    cycle_limit = 40000;
    profile(30, 3, 120);
    for (int b = 0; b < LANES; b++) begin
      put_window(b, 8000 + 3000 * b, 2);
      gen_surface[b] = 90 + 20 * b;
    end
    put_apply();
    issue();
    short_frame(20);

    // core reset after the header of a window packet
    words.push_back(header(1, 1, 0));
    issue();
    pulse_reset(1, 0);
    wait_clear();
    words.push_back(payload({4'd3, 21'd9000}));
    put_control(6'h3F, 4, 0);
    put_apply();
    issue();
    for (int b = 0; b < LANES; b++) begin
      gen_start[b] = 0;
      gen_shift[b] = 0;
    end
    short_frame(20);

    // command reset after the first payload of a threshold packet
    words.push_back(header(2, 2, 0));
    words.push_back(payload({8'h10, 8'h10, 8'h10}));
    issue();
    pulse_reset(0, 1);
    wait_cycles(100);
    words.push_back(payload({8'h10, 8'h10}));
    put_window(1, 1000, 2);
    put_apply();
    issue();
    short_frame(20);

    // unknown types are skipped by their length
    words.push_back(header(7, 2, 0));
    words.push_back(payload(32'h1234));
    words.push_back(payload(32'h5678));
    words.push_back(header(0, 0, 0));
    words.push_back(header(15, 1, 0));
    words.push_back(payload(32'h0FFF_FFFF));
    put_window(2, 2000, 1);
    put_apply();
    issue();
    short_frame(20);

    // known types with a wrong length
    words.push_back(header(1, 2, 0));
    words.push_back(payload(32'h00AB_CDEF));
    words.push_back(payload(32'h00AB_CDEF));
    words.push_back(header(4, 1, 0));
    words.push_back(payload(0));
    words.push_back(header(3, 0, 0));
    words.push_back(header(5, 2, 0));
    words.push_back(payload(0));
    words.push_back(payload(0));
    put_thresh(8'h20, 8'h24, 8'h28, 8'h2C, 8'h34);
    put_apply();
    issue();
    short_frame(20);

    // packets cut short by a new header
    words.push_back(header(3, 1, 0));
    put_window(3, 4000, 3);
    words.push_back(header(2, 2, 0));
    words.push_back(payload({8'h60, 8'h60, 8'h60}));
    put_apply();
    issue();
    short_frame(20);

    // beams 6 and 7, and a shift above 8
    words.push_back(header(1, 1, 6));
    words.push_back(payload(5));
    words.push_back(header(1, 1, 7));
    words.push_back(payload(5));
    put_window(4, 6000, 12);
    put_apply();
    issue();
    short_frame(20);

    // error count saturates and survives a command reset
    for (int n = 0; n < 70; n++)
      words.push_back(header(9, 0, 0));
    issue();
    pulse_reset(0, 1);
    wait_cycles(100);
    short_frame(20);
    short_frame(10);

    command_order_cases();
    print_latency();
  endtask

  // ---------------------------------------------------------------- downlink stall
  task automatic test_stall();
    startup();
    cycle_limit = 30000;
    for (int b = 0; b < LANES; b++) begin
      put_window(b, 50000 + 3000 * b, 2);
      gen_surface[b] = 128;
    end
    put_apply();
    issue();
    profile(35, 8, 40);

    // stall from before the close of frame 0, which fills the event buffer,
    // until after the close of frame 1
    queue_shots(0, 199, 6'h3F, 2, 4);
    queue_shots(0, 60, 6'h3F, 1, 3);
    queue_shots(0, 199, 6'h3F, 1, 3);
    while (model.closes == 0 && !(model.frame_open && model.last_shot >= 185))
      @(tick);
    dl_mode = 2;
    wait_closes(2);
    wait_cycles(50);
    dl_mode = 0;

    // stall in the middle of the events of frame 2 until frame 3 closes
    queue_shots(0, 60, 6'h3F, 1, 3);
    queue_shots(0, 199, 6'h3F, 1, 2);
    wait_closes(3);
    while (model.front_seq() != 2 || model.front_events() < 20)
      @(tick);
    dl_mode = 2;
    wait_closes(4);
    wait_cycles(30);

    // random ready afterwards
    dl_mode = 1;
    dl_pct = 40;
    wait_sources_empty();
    close_frame();
    drain();

    no_band_frames();
    print_latency();
  endtask

  // ---------------------------------------------------------------- saturation
  task automatic test_saturation();
    int unsigned deep_mean [LANES];
    startup();
    cycle_limit = 1000000;
    put_window(2, 5000, 0);
    put_apply();
    issue();

    // 65,636 events in bin 100 of beam 2: the count stops at 65,535
    for (int n = 0; n < 65636; n++) begin
      queue_word(2, event_at(2, n / 330, 100));
      if (n % 330 == 329)
        epoch_next++;
    end
    epoch_next++;
    close_frame();
    if (model.last_closed.m[2] != 4102 || model.band_list(model.last_closed, 2) != "[84,116]"
        || model.last_closed.overflow != 4095)
      bench_fail("stimulus: the saturated bin did not give m 4102 and one band 84 to 116");

    // threshold boundaries from m 96 to m 34,724, which takes 555,592 events on beam 1
    deep_mean = '{256, 34724, 2128, 1120, 8400, 96};
    directed_boundaries(deep_mean, 8'hFF);
    drain();
    print_latency();
  endtask

  // ---------------------------------------------------------------- directed helpers
  // +case=N runs only case N of a directed run with several cases.
  function automatic bit run_case(int number);
    int selected;
    if (!$value$plusargs("case=%d", selected))
      selected = 0;
    return selected == 0 || selected == number;
  endfunction

  task automatic wait_until(longint when);
    while (cycle < when)
      @(tick);
  endtask

  // Two shot-80 events on lane 0, then a wrap on lane 1 that starts a hold.
  task automatic short_wrap(output longint wrap);
    int unsigned count;
    settle_hold();
    count = model.closes;
    queue_word(0, event_at(0, 80, 20));
    queue_word(0, event_at(0, 80, 21));
    epoch_next++;
    queue_word(1, event_at(1, 10, 30));
    epoch_next++;
    wait_closes(count + 1);
    wrap = model.last_close;
  endtask

  task automatic close_at(longint when);
    wait_until(when);
    put_close();
    send_words();
    wait_ordered();
  endtask

  // ---------------------------------------------------------------- close pending
  task automatic close_behind_hold();
    longint      wrap;
    int unsigned count;
    short_wrap(wrap);
    count = model.closes;
    close_at(wrap + 25);
    queue_word(2, event_at(2, 40, 50));
    epoch_next++;
    wait_closes(count + 1);
    if (model.last_close != wrap + HOLD_CYCLES || model.last_closed.stored != 1)
      bench_fail("stimulus: the held close command did not close the wrap frame alone");
    close_frame();
  endtask

  task automatic close_without_frame();
    longint      first;
    int unsigned count;
    settle_hold();
    queue_shots(0, 3, 6'h3F, 1, 2);
    quiet();
    count = model.closes;
    put_close();
    send_words();
    wait_closes(count + 1);
    first = model.last_close;
    close_at(first + 56);
    queue_word(2, event_at(2, 40, 60));
    epoch_next++;
    wait_until(first + HOLD_CYCLES + 20);
    if (model.closes != count + 1 || !model.frame_open)
      bench_fail("stimulus: the close command with no frame open closed a frame");
    queue_shots(41, 60, 6'h3F, 1, 2);
    close_frame();
  endtask

  task automatic timeout_behind_hold();
    longint      wrap;
    int unsigned count;
    put_control(6'h3F, 1, 1);
    put_apply();
    issue();
    short_wrap(wrap);
    count = model.closes;
    wait_until(wrap + 320);
    queue_word(2, event_at(2, 51, 70));
    epoch_next++;
    wait_closes(count + 2);
    if (model.last_close != wrap + 2 * HOLD_CYCLES || model.last_closed.stored != 1)
      bench_fail("stimulus: the held timeouts did not close two frames of one record");
    put_control(6'h3F, 1, 0);
    put_apply();
    issue();
  endtask

  task automatic illegal_behind_hold();
    longint      wrap;
    int unsigned count;
    short_wrap(wrap);
    count = model.closes;
    close_at(wrap + 25);
    for (int n = 0; n < 20; n++)
      queue_word(3, {3'd3, 8'(200 + n), 21'(n)});
    epoch_next++;
    wait_closes(count + 1);
    if (model.last_close != wrap + HOLD_CYCLES || model.last_closed.merge_drops != 0)
      bench_fail("stimulus: illegal events left the merge before the held close");
    queue_shots(0, 3, 6'h3F, 1, 2);
    close_frame();
  endtask

  // Directed cases start from the reset configuration.
  task automatic directed_setup(int cycles);
    cycle_limit = cycle + cycles;
    gap_pct = 0;
    dl_mode = 0;
    gen_illegal_pct = 0;
    for (int b = 0; b < LANES; b++)
      put_window(b, 0, 0);
    put_thresh(8'h30, 8'h30, 8'h30, 8'h30, 8'h30);
    put_control(6'h3F, 1, 0);
    put_apply();
    issue();
  endtask

  task automatic close_stall_cases();
    directed_setup(20000);
    if (run_case(1))
      close_behind_hold();
    if (run_case(2))
      close_without_frame();
    if (run_case(3))
      timeout_behind_hold();
    if (run_case(4))
      illegal_behind_hold();
    drain();
  endtask

  task automatic test_close_stall();
    startup();
    close_stall_cases();
    print_latency();
  endtask

  // ---------------------------------------------------------------- command order
  task automatic close_over_full_lanes();
    int unsigned count;
    int unsigned accepted_first;
    int unsigned accepted_before;
    int unsigned waiting;
    for (int b = 0; b < LANES; b++)
      put_window(b, 20000 + 3000 * b, 8);
    put_apply();
    issue();
    accepted_first = model.accepted_events;
    for (int n = 0; n < 40; n++)
      for (int i = 0; i < LANES; i++)
        queue_word(i, event_at(i, 30, 100 + n));
    epoch_next++;
    while (model.accepted_events == accepted_first)
      @(tick);
    wait_cycles(150);
    lanes_paused = 1'b1;
    count = model.closes;
    accepted_before = model.accepted_events - accepted_first;
    put_close();
    send_words();
    waiting = model.occupancy();
    wait_ordered();
    lanes_paused = 1'b0;
    wait_closes(count + 1);
    if (waiting < LANES * FIFO_DEPTH / 2 || model.last_closed.stored != accepted_before)
      bench_fail($sformatf("stimulus: close over full lanes found %0d waiting and stored %0d of %0d",
                           waiting, model.last_closed.stored, accepted_before));
    queue_shots(31, 40, 6'h3F, 1, 2);
    close_frame();
    for (int b = 0; b < LANES; b++)
      put_window(b, 0, 0);
    put_apply();
    issue();
  endtask

  task automatic apply_behind_hold();
    longint      wrap;
    int unsigned count;
    count = model.closes;
    short_wrap(wrap);
    queue_word(3, event_at(3, 5, 40));
    epoch_next++;
    wait_until(wrap + 100);

    // the window packet's last word waits until the apply has taken effect
    put_control(6'h37, 4, 0);
    put_apply();
    put_window(2, 5000, 1);
    send_words();
    while (model.decoded.size() != 0)
      @(tick);
    wait_until(model.last_order + ORDER_MARGIN);
    queue_shots(6, 20, 6'h3F, 1, 2);
    wait_closes(count + 2);
    if (model.last_close != wrap + HOLD_CYCLES || model.frame_cfg.enable != 6'h3F || model.frame_cfg.guard != 1)
      bench_fail("stimulus: the held wrap did not open its frame with the set before the apply");
    close_frame();
    open_frame_with(0, 0, 20);
    if (model.frame_cfg.guard != 4 || model.frame_cfg.start[2] != 0)
      bench_fail("stimulus: the frame after the apply did not take the set as it stood at the apply");
    queue_shots(1, 10, 6'h37, 1, 2);
    close_frame();
    put_control(6'h3F, 1, 0);
    put_apply();
    issue();
  endtask

  // The close word is accepted 33 cycles after the last event of the block.
  // Below a depth of 6 the block has then left the lanes, so the case only
  // checks the order at greater depths.
  task automatic close_after_block();
    longint      last;
    int unsigned count;
    int unsigned waiting;
    queue_shots(100, 110, 6'h3F, 1, 1);
    for (int i = 0; i < LANES; i++)
      for (int n = 0; n < 2 * FIFO_DEPTH; n++)
        queue_word(i, event_at(i, 150, 60 + n));
    epoch_next++;
    wait_sources_empty();
    last = cycle;
    count = model.closes;
    wait_until(last + 33);
    put_close();
    send_words();
    waiting = model.occupancy();
    wait_ordered();
    wait_closes(count + 1);
    if ((FIFO_DEPTH >= 6 && waiting == 0) || model.frame_open)
      bench_fail($sformatf("stimulus: the close after the shot-150 block found %0d events waiting", waiting));
    queue_shots(0, 7, 6'h3F, 1, 1);
    close_frame();
    if (model.closes != count + 2)
      bench_fail("stimulus: the shot-150 block and the next frame did not give two frames");
  endtask

  // ---------------------------------------------------------------- waits behind a held wrap
  // Shots 100 to 103 on the lanes in the mask, then a wrap on lane 1 that
  // closes the frame at once and starts the hold.
  task automatic open_wrap(bit [5:0] lanes);
    int unsigned count;
    settle_hold();
    count = model.closes;
    queue_shots(100, 103, lanes, 1, 2);
    queue_word(1, event_at(1, 50, 30));
    epoch_next++;
    wait_closes(count + 1);
  endtask

  // The same shortly after a close, so the wrap waits at its lane head until
  // the hold ends, and with it every command mark placed behind it.
  task automatic held_wrap(bit [5:0] lanes, output longint hold_end);
    wait_marked();
    wait_until(model.last_command + ORDER_MARGIN + 5);
    queue_shots(100, 103, lanes, 1, 2);
    queue_word(1, event_at(1, 50, 30));
    epoch_next++;
    wait_sources_empty();
    wait_cycles(20);
    hold_end = model.last_close + HOLD_CYCLES;
    if (hold_end < cycle + 250)
      bench_fail("stimulus: the wrap came too late to be held");
  endtask

  task automatic end_held_wrap(longint hold_end, int unsigned count, int unsigned closes);
    wait_closes(count + closes);
    if (model.last_close != hold_end + (closes - 1) * HOLD_CYCLES)
      bench_fail($sformatf("stimulus: the held wrap closed at %0d, not %0d", model.last_close,
                           hold_end + (closes - 1) * HOLD_CYCLES));
  endtask

  task automatic expect_decoder_wait();
    wait_cycles(60);
    if (model.inbox.size() == 0)
      bench_fail("stimulus: no command word waited for the decoder");
  endtask

  // Every word queued behind a waiting one must reach the decoder. Each APPLY
  // takes effect just after a held wrap opens its frame, so the frame of the
  // next wrap shows the set that it copied.
  task automatic packets_behind_waits();
    longint      hold_end;
    int unsigned count;
    put_thresh(8'h40, 8'h40, 8'h40, 8'h40, 8'h40);
    issue();
    open_wrap(6'h3F);

    // control payload behind an apply, five words queued behind it
    held_wrap(6'h3F, hold_end);
    count = model.closes;
    put_apply();
    put_control(6'h3F, 2, 0);
    put_window(1, 3000, 1);
    put_thresh(8'h38, 8'h3C, 8'h44, 8'h48, 8'h4C);
    offer_words();
    expect_decoder_wait();
    end_held_wrap(hold_end, count, 1);

    // window payload behind an apply
    held_wrap(6'h3F, hold_end);
    count = model.closes;
    put_apply();
    put_window(4, 7000, 2);
    put_window(0, 1500, 2);
    put_thresh(8'h50, 8'h54, 8'h58, 8'h5C, 8'h60);
    offer_words();
    expect_decoder_wait();
    end_held_wrap(hold_end, count, 1);

    // four ordered commands fill every mark, seven words queued behind
    held_wrap(6'h3F, hold_end);
    count = model.closes;
    words.push_back(header(9, 0, 0));
    words.push_back(header(4, 1, 0));
    words.push_back(payload(0));
    words.push_back(header(1, 1, 6));
    words.push_back(payload(5));
    put_close();
    put_window(3, 5000, 1);
    put_control(6'h3F, 3, 0);
    put_thresh(8'h30, 8'h34, 8'h38, 8'h3C, 8'h40);
    offer_words();
    expect_decoder_wait();
    end_held_wrap(hold_end, count, 2);
    if (model.last_closed.cmd_errors != 3 || model.last_closed.stored != 1)
      bench_fail("stimulus: the held close did not close the wrap frame with three errors");

    held_wrap(6'h3F, hold_end);
    count = model.closes;
    put_apply();
    put_control(6'h3F, 4, 0);
    put_window(2, 2500, 3);
    offer_words();
    expect_decoder_wait();
    end_held_wrap(hold_end, count, 1);

    held_wrap(6'h3F, hold_end);
    count = model.closes;
    put_apply();
    offer_words();
    end_held_wrap(hold_end, count, 1);
    if (model.frame_cfg.guard != 3 || model.frame_cfg.start[3] != 5000 || model.frame_cfg.k[0] != 8'h30)
      bench_fail("stimulus: the last held frame did not open with the set of the full marks");

    // the last two sets in full frames
    wait_marked();
    queue_shots(104, 120, 6'h3F, 1, 2);
    close_frame();
    open_frame_with(0, 0, 20);
    if (model.frame_cfg.guard != 4 || model.frame_cfg.start[2] != 2500 || model.frame_cfg.shift[2] != 3)
      bench_fail("stimulus: the frame after the last apply did not take its set");
    queue_shots(1, 20, 6'h3F, 1, 2);
    close_frame();
    for (int b = 0; b < LANES; b++)
      put_window(b, 0, 0);
    put_thresh(8'h30, 8'h30, 8'h30, 8'h30, 8'h30);
    put_control(6'h3F, 1, 0);
    put_apply();
    issue();
  endtask

  // Lane 5 is disabled in both sets. It keeps discarding while errors and a
  // close wait for their marks, and takes events in while an APPLY waits.
  // Rounds of three ordered commands land the APPLY in every mark slot.
  task automatic discard_behind_marks();
    longint      hold_end;
    int unsigned count;
    int unsigned discarded;
    put_control(6'h1F, 1, 0);
    put_apply();
    issue();
    open_wrap(6'h1F);

    // errors and a close in every slot
    held_wrap(6'h1F, hold_end);
    count = model.closes;
    discarded = model.discarded_events;
    words.push_back(header(9, 0, 0));
    words.push_back(header(0, 0, 0));
    words.push_back(header(4, 1, 0));
    words.push_back(payload(0));
    put_close();
    offer_words();
    for (int n = 0; n < 20; n++)
      source[5].push(event_at(5, 50, n), epoch_next, cycle + 10 * n);
    epoch_next++;
    end_held_wrap(hold_end, count, 2);
    if (model.discarded_events != discarded + 20)
      bench_fail($sformatf("stimulus: lane 5 discarded %0d of 20 events behind the errors",
                           model.discarded_events - discarded));

    // an apply and two errors, four rounds
    for (int round = 0; round < 4; round++) begin
      held_wrap(6'h1F, hold_end);
      count = model.closes;
      put_apply();
      words.push_back(header(9, 0, 0));
      words.push_back(header(12, 0, 0));
      offer_words();
      wait_marked();
      for (int n = 0; n < FIFO_DEPTH; n++)
        queue_word(5, event_at(5, 50, 40 + n));
      epoch_next++;
      wait_sources_empty();
      if (model.lane[5].size() != FIFO_DEPTH)
        bench_fail("stimulus: lane 5 discarded while an apply waited");
      end_held_wrap(hold_end, count, 1);
      if (round > 0 && model.last_closed.merge_drops != FIFO_DEPTH)
        bench_fail("stimulus: the events taken behind the apply were not dropped at the merge");
    end
    wait_marked();
    close_frame();
    if (model.last_closed.merge_drops != FIFO_DEPTH)
      bench_fail("stimulus: the events taken behind the last apply were not dropped at the merge");
    put_control(6'h3F, 1, 0);
    put_apply();
    issue();
  endtask

  task automatic command_order_cases();
    directed_setup(30000);
    if (run_case(1))
      close_over_full_lanes();
    if (run_case(2))
      apply_behind_hold();
    if (run_case(3))
      close_after_block();
    if (run_case(4))
      packets_behind_waits();
    if (run_case(5))
      discard_behind_marks();
    drain();
  endtask

  task automatic test_command_order();
    startup();
    command_order_cases();
    print_latency();
  endtask

  // ---------------------------------------------------------------- frames that meet in the lanes
  task automatic eight_held_frames();
    int unsigned count;
    int          lane;
    count = model.closes;
    for (int frame = 0; frame < 8; frame++) begin
      queue_word(frame % LANES, event_at(frame % LANES, 1, 10 + frame));
      epoch_next++;
      for (int n = 0; n < 8; n++) begin
        lane = (frame + 1 + n % 5) % LANES;
        queue_word(lane, event_at(lane, 60, 40 + n));
      end
      epoch_next++;
      lane = (frame + 3) % LANES;
      queue_word(lane, event_at(lane, 61, 100));
      epoch_next++;
    end
    close_frame();
    if (model.closes != count + 8)
      bench_fail($sformatf("stimulus: eight frames back to back gave %0d", model.closes - count));
  endtask

  // Frames of shots 160 to 165, 151 to 153, 135 to 136 and 120 to 121, the
  // first of them opened by a wrap that starts the hold.
  task automatic falling_first_shots();
    int unsigned count;
    settle_hold();
    count = model.closes;
    queue_word(0, event_at(0, 100, 20));
    epoch_next++;
    queue_word(1, event_at(1, 90, 20));
    epoch_next++;
    for (int shot = 160; shot <= 165; shot++) begin
      queue_word(2 + shot % 2, event_at(2 + shot % 2, shot, 30));
      epoch_next++;
    end
    for (int shot = 151; shot <= 153; shot++) begin
      queue_word(shot % 2, event_at(shot % 2, shot, 40));
      epoch_next++;
    end
    for (int shot = 135; shot <= 136; shot++) begin
      queue_word(2 + shot % 2, event_at(2 + shot % 2, shot, 50));
      epoch_next++;
    end
    for (int shot = 120; shot <= 121; shot++) begin
      queue_word(4 + shot % 2, event_at(4 + shot % 2, shot, 60));
      epoch_next++;
    end
    close_frame();
    if (model.closes != count + 5)
      bench_fail($sformatf("stimulus: the held frames gave %0d closes, not 5", model.closes - count));
  endtask

  // The first events of a frame are accepted at the edge before a held close
  // command applies, and the next frame's first event at the edge after,
  // together with an illegal event that stays in the frame before.
  task automatic frames_after_close();
    longint      wrap;
    longint      accept_first;
    longint      accept_next;
    int unsigned count;
    short_wrap(wrap);
    count = model.closes;
    close_at(wrap + 60);
    for (int i = 0; i < 3; i++)
      source[i].push(event_at(i, 50, 70 + i), epoch_next, wrap + HOLD_CYCLES - 1);
    epoch_next++;
    source[3].push(event_at(3, 10, 80), epoch_next, wrap + HOLD_CYCLES);
    source[4].push({3'd4, 8'd210, 21'd0}, epoch_next, wrap + HOLD_CYCLES);
    epoch_next++;
    while (source[0].size() != 0)
      @(tick);
    accept_first = cycle;
    while (source[3].size() != 0 || source[4].size() != 0)
      @(tick);
    accept_next = cycle;
    wait_closes(count + 2);
    if (accept_first != wrap + HOLD_CYCLES - 1 || accept_next != wrap + HOLD_CYCLES
        || model.last_closed.stored != 3 || model.last_closed.merge_drops != 1)
      bench_fail($sformatf("stimulus: events accepted %0d and %0d cycles after the wrap gave a frame of %0d",
                           accept_first - wrap, accept_next - wrap, model.last_closed.stored));
    close_frame();
  endtask

  // The same after a frame timeout, whose cycle does not depend on a frame
  // mark. A timeout of 512 cycles keeps the second frame's own timeout
  // behind the hold.
  task automatic frames_after_timeout();
    longint      due;
    longint      accept_first;
    longint      accept_next;
    int unsigned count;
    put_control(6'h3F, 1, 2);
    put_apply();
    issue();
    settle_hold();
    count = model.closes;
    queue_word(0, event_at(0, 80, 20));
    epoch_next++;
    while (!model.frame_open)
      @(tick);
    due = model.last_legal + 2 * 256 + 1;
    for (int i = 0; i < 3; i++)
      source[i].push(event_at(i, 90, 70 + i), epoch_next, due - 1);
    epoch_next++;
    source[3].push(event_at(3, 10, 80), epoch_next, due);
    epoch_next++;
    while (source[0].size() != 0)
      @(tick);
    accept_first = cycle;
    while (source[3].size() != 0)
      @(tick);
    accept_next = cycle;
    wait_closes(count + 2);
    if (accept_first != due - 1 || accept_next != due || model.last_close != due + HOLD_CYCLES
        || model.last_closed.stored != 3)
      bench_fail($sformatf("stimulus: events accepted %0d and %0d cycles after the timeout gave a frame of %0d",
                           accept_first - due, accept_next - due, model.last_closed.stored));
    put_control(6'h3F, 1, 0);
    put_apply();
    issue();
    wait_closes(count + 3);
  endtask

  task automatic frame_mark_cases();
    directed_setup(30000);
    if (run_case(1))
      eight_held_frames();
    if (run_case(2))
      falling_first_shots();
    if (run_case(3))
      frames_after_close();
    if (run_case(4))
      frames_after_timeout();
    drain();
  endtask

  task automatic test_frame_marks();
    startup();
    frame_mark_cases();
    print_latency();
  endtask

  // ---------------------------------------------------------------- frames without bands
  // With K at 255 and equal counts in every bin no window is flagged. Each
  // frame opens with one event on empty lanes, so that the merge never
  // backs up at a frame mark.
  task automatic no_band_frames();
    int unsigned count;
    directed_setup(30000);
    put_thresh(255, 255, 255, 255, 255);
    put_apply();
    issue();
    count = model.closes;
    for (int frame = 0; frame < 3; frame++) begin
      queue_word(0, event_at(0, 9 - frame, 0));
      epoch_next++;
      quiet();
      for (int i = 0; i < LANES; i++)
        for (int n = 0; n <= frame; n++)
          for (int bin = 0; bin < BINS; bin++)
            if (i != 0 || n != 0 || bin != 0)
              queue_word(i, event_at(i, 9 - frame, bin));
      epoch_next++;
      quiet();
      if (frame > 0)
        for (int b = 0; b < LANES; b++)
          if (model.last_closed.band_count[b] != 0)
            bench_fail($sformatf("stimulus: frame %0d has a band on beam %0d", frame - 1, b));
    end
    queue_word(0, event_at(0, 0, 128));
    epoch_next++;
    wait_closes(count + 3);
    for (int b = 0; b < LANES; b++)
      if (model.last_closed.band_count[b] != 0)
        bench_fail($sformatf("stimulus: frame 2 has a band on beam %0d", b));
    close_frame();
    drain();
  endtask

  task automatic test_no_bands();
    startup();
    no_band_frames();
    print_latency();
  endtask

  // ---------------------------------------------------------------- run
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stim_state = 32'h1F2E_3D4C ^ (seed * 32'h9E37_79B9);
    cycle_state = 32'h5A6B_7C8D ^ (seed * 32'h85EB_CA6B);
    if (stim_state == 0)
      stim_state = 1;
    if (cycle_state == 0)
      cycle_state = 1;
    for (int b = 0; b < LANES; b++) begin
      gen_start[b] = 0;
      gen_shift[b] = 0;
      gen_surface[b] = 128;
      gen_surface_pct[b] = 0;
    end
    configured = 1'b1;
    case (test_name)
      "workload":      test_workload();
      "idle":          test_idle();
      "partial":       test_partial();
      "random":        test_random();
      "resets":        test_resets();
      "overflow":      test_overflow();
      "frames":        test_frames();
      "cmd":           test_cmd();
      "stall":         test_stall();
      "saturation":    test_saturation();
      "close_stall":   test_close_stall();
      "command_order": test_command_order();
      "frame_marks":   test_frame_marks();
      "no_bands":      test_no_bands();
      default: begin
        model = new(test_name);
        bench_fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_test();
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #(10.0e6);
    bench_fail("watchdog: 10 ms of simulated time");
    finish_test();
  end

endmodule
