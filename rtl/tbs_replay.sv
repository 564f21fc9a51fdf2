// ============================================================================
// tbs_replay.sv  Band packets and in-band event replay
// ============================================================================

module tbs_replay (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             frame_close,
  input  logic             frame_done,
  input  logic             done_bank,
  input  logic [7:0]       done_frame,
  input  logic [5:0][15:0] done_m,
  input  logic [11:0]      done_stored,
  input  logic [5:0][3:0]  search_shift,

  input  logic             bands_ready,
  input  logic [5:0][2:0]  band_count,
  output logic [2:0]       band_read_beam,
  input  logic [3:0][7:0]  band_read_first,
  input  logic [3:0][7:0]  band_read_last,

  output logic             replay_rd_en,
  output logic [9:0]       replay_rd_addr,
  output logic             replay_bank,
  input  logic [63:0]      replay_rd_data,

  output logic             packet_valid,
  output logic [63:0]      packet_data,
  input  logic             packet_ready,

  output logic             status_push,
  output logic [11:0]      status_cut
);

  localparam logic [1:0] PHASE_BAND   = 2'd0;
  localparam logic [1:0] PHASE_RECORD = 2'd1;
  localparam logic [1:0] PHASE_DONE   = 2'd2;

  logic             branch_clk;
  logic             owed;
  logic             running;
  logic             start;
  logic             finish;
  logic             advance;

  logic [1:0]       cursor_phase;
  logic [2:0]       cursor_beam;
  logic [1:0]       cursor_index;
  logic [11:0]      cursor_record;
  logic             cursor_last;

  logic             record_valid;
  logic             record_band;
  logic [2:0]       record_beam;
  logic [1:0]       record_index;
  logic [7:0]       record_shot;
  logic [15:0]      record_offset;

  logic             test_valid;
  logic             test_band;
  logic [2:0]       test_beam;
  logic [1:0]       test_index;
  logic [2:0]       test_count;
  logic [7:0]       test_shot;
  logic [15:0]      test_offset;
  logic [7:0]       test_bin;
  logic [3:0][7:0]  test_first;
  logic [3:0][7:0]  test_last;

  logic             packet_event;
  logic [11:0]      remaining;

  logic             tag1_valid;
  logic             tag2_valid;
  logic [10:0]      read_next;
  logic [1:0]       fifo_count;
  logic [1:0]       fifo_write;
  logic [1:0]       fifo_read;
  logic [2:0][53:0] fifo_data;

  // ---------------------------------------------------------------- frame state
  // A frame's status is owed from its frame_done until it is pushed, after its
  // last packet or at the next close, whichever comes first.
  assign start  = owed && !running && bands_ready && !frame_close;
  assign finish = running && (cursor_phase == PHASE_DONE) && !record_valid && !test_valid
               && !packet_valid;

  assign status_push = owed && (frame_close || finish);

  tbs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (running || frame_done || frame_close || bands_ready),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      owed        <= 1'b0;
      running     <= 1'b0;
      replay_bank <= 1'b0;
    end else begin
      if (frame_done) begin
        owed        <= 1'b1;
        replay_bank <= done_bank;
      end else if (status_push) begin
        owed <= 1'b0;
      end
      if (frame_close || finish) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- entry cursor
  // The cursor names the next entry for the record stage. On the start cycle
  // the first band entry is formed directly, which saves a cursor load on the
  // first band packet.
  logic [1:0]  entry_phase;
  logic [2:0]  entry_beam;
  logic [1:0]  entry_index;
  logic        entry_ready;
  logic        entry_take;

  logic [5:0]  beam_has_bands;
  logic [2:0]  first_beam;
  logic        first_found;
  logic [2:0]  later_beam;
  logic        later_found;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      beam_has_bands[b] = (band_count[b] != 3'd0);
    end
    first_beam  = '0;
    first_found = 1'b0;
    for (int b = 5; b >= 0; b--) begin
      if (beam_has_bands[b]) begin
        first_beam  = 3'(b);
        first_found = 1'b1;
      end
    end
  end

  always_comb begin
    if (start) begin
      entry_phase  = first_found ? PHASE_BAND : PHASE_DONE;
      entry_beam   = first_beam;
      entry_index  = '0;
    end else begin
      entry_phase  = cursor_phase;
      entry_beam   = cursor_beam;
      entry_index  = cursor_index;
    end
  end

  always_comb begin
    later_beam  = '0;
    later_found = 1'b0;
    for (int b = 5; b >= 0; b--) begin
      if (beam_has_bands[b] && (3'(b) > entry_beam)) begin
        later_beam  = 3'(b);
        later_found = 1'b1;
      end
    end
  end

  assign entry_ready = (running || start)
                    && ((entry_phase == PHASE_BAND)
                        || ((entry_phase == PHASE_RECORD) && (fifo_count != 2'd0)));
  assign entry_take  = advance && entry_ready;

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_phase  <= PHASE_DONE;
      cursor_beam   <= '0;
      cursor_index  <= '0;
      cursor_record <= '0;
      cursor_last   <= 1'b0;
    end else if (frame_close) begin
      cursor_phase  <= PHASE_DONE;
    end else if (start && !entry_take) begin
      cursor_phase  <= entry_phase;
      cursor_beam   <= entry_beam;
      cursor_index  <= entry_index;
      cursor_record <= '0;
      cursor_last   <= (done_stored == 12'd1);
    end else if (entry_take) begin
      if (entry_phase == PHASE_BAND) begin
        if (3'(entry_index) + 3'd1 < band_count[entry_beam]) begin
          cursor_phase <= PHASE_BAND;
          cursor_beam  <= entry_beam;
          cursor_index <= entry_index + 2'd1;
        end else if (later_found) begin
          cursor_phase <= PHASE_BAND;
          cursor_beam  <= later_beam;
          cursor_index <= '0;
        end else begin
          cursor_phase <= (done_stored != 12'd0) ? PHASE_RECORD : PHASE_DONE;
        end
        cursor_record <= '0;
        cursor_last   <= (done_stored == 12'd1);
      end else begin
        cursor_phase  <= cursor_last ? PHASE_DONE : PHASE_RECORD;
        cursor_record <= cursor_record + 12'd1;
        cursor_last   <= (cursor_record + 12'd2 == done_stored);
      end
    end
  end

  // ---------------------------------------------------------------- word reads
  // At most three words are held or in flight, which keeps one record a cycle
  // going through the two-cycle read latency.
  logic [10:0] word_total;
  logic        word_pop;
  logic        read_issue;

  assign word_total = 11'((done_stored + 12'd1) >> 1);
  assign word_pop   = running && advance && (cursor_phase == PHASE_RECORD) && (fifo_count != 2'd0)
                   && (cursor_record[0] || cursor_last);
  assign read_issue = (running || start) && !frame_close && (|beam_has_bands) && (read_next < word_total)
                   && (3'(fifo_count) + 3'(tag2_valid) - 3'(word_pop) + 3'(replay_rd_en)
                       + 3'(tag1_valid) < 3'd3);

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_rd_en   <= 1'b0;
      replay_rd_addr <= '0;
      read_next      <= '0;
      tag1_valid     <= 1'b0;
      tag2_valid     <= 1'b0;
    end else begin
      replay_rd_en <= read_issue;
      tag1_valid   <= replay_rd_en && !frame_close;
      tag2_valid   <= tag1_valid && !frame_close;
      if (frame_done) begin
        read_next <= '0;
      end else if (read_issue) begin
        read_next <= read_next + 11'd1;
      end
      if (read_issue) begin
        replay_rd_addr <= read_next[9:0];
      end
    end
  end

  // ---------------------------------------------------------------- word buffer
  logic [2:0] fifo_clk;

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read  <= '0;
    end else if (frame_close) begin
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read  <= '0;
    end else begin
      fifo_count <= fifo_count + 2'(tag2_valid) - 2'(word_pop);
      if (tag2_valid) begin
        fifo_write <= (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;
      end
      if (word_pop) begin
        fifo_read <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 3; e++) begin : word_entry
    logic [53:0] entry_word;

    tbs_clock_gate u_entry_gate (
      .clk         (branch_clk),
      .enable      (tag2_valid && (fifo_write == 2'(e))),
      .test_enable (scan_en),
      .gclk        (fifo_clk[e])
    );

    always_ff @(posedge fifo_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry_word <= '0;
      end else begin
        entry_word <= {replay_rd_data[58:32], replay_rd_data[26:0]};
      end
    end

    assign fifo_data[e] = entry_word;
  end

  // ---------------------------------------------------------------- record stage
  logic        pipe_clk;
  logic [53:0] head_word;
  logic [26:0] head_record;

  assign advance     = !packet_valid || packet_ready;
  assign head_word   = fifo_data[fifo_read];
  assign head_record = cursor_record[0] ? head_word[53:27] : head_word[26:0];

  tbs_clock_gate u_pipe_gate (
    .clk         (branch_clk),
    .enable      (advance && (entry_ready || record_valid || test_valid)),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      test_valid   <= 1'b0;
    end else if (frame_close) begin
      record_valid <= 1'b0;
      test_valid   <= 1'b0;
    end else if (advance) begin
      record_valid <= entry_take;
      test_valid   <= record_valid;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_band   <= 1'b0;
      record_beam   <= '0;
      record_index  <= '0;
      record_shot   <= '0;
      record_offset <= '0;
    end else if (entry_phase == PHASE_BAND) begin
      record_band   <= 1'b1;
      record_beam   <= entry_beam;
      record_index  <= entry_index;
      record_shot   <= '0;
      record_offset <= '0;
    end else begin
      record_band   <= 1'b0;
      record_beam   <= head_record[26:24];
      record_index  <= '0;
      record_shot   <= head_record[23:16];
      record_offset <= head_record[15:0];
    end
  end

  assign band_read_beam = record_beam;

  // ---------------------------------------------------------------- band test stage
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_band   <= 1'b0;
      test_beam   <= '0;
      test_index  <= '0;
      test_count  <= '0;
      test_shot   <= '0;
      test_offset <= '0;
      test_bin    <= '0;
      test_first  <= '0;
      test_last   <= '0;
    end else begin
      test_band   <= record_band;
      test_beam   <= record_beam;
      test_index  <= record_index;
      test_count  <= band_count[record_beam];
      test_shot   <= record_shot;
      test_offset <= record_offset;
      test_bin    <= 8'(record_offset >> search_shift[record_beam]);
      test_first  <= band_read_first;
      test_last   <= band_read_last;
    end
  end

  logic       test_hit;
  logic [1:0] hit_index;

  always_comb begin
    test_hit  = 1'b0;
    hit_index = '0;
    for (int n = 3; n >= 0; n--) begin
      if ((3'(n) < test_count) && (test_bin >= test_first[n]) && (test_bin <= test_last[n])) begin
        test_hit  = 1'b1;
        hit_index = 2'(n);
      end
    end
  end

  // ---------------------------------------------------------------- packet register
  // The packet register loads on every advance of a valid test entry, hit or
  // not, to keep the band compare out of the gate enable.
  logic packet_clk;

  tbs_clock_gate u_packet_gate (
    .clk         (branch_clk),
    .enable      (advance && test_valid),
    .test_enable (scan_en),
    .gclk        (packet_clk)
  );

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else if (frame_close) begin
      packet_valid <= 1'b0;
    end else if (advance) begin
      packet_valid <= test_valid && (test_band || test_hit);
    end
  end

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_event <= 1'b0;
      packet_data  <= '0;
    end else if (test_band) begin
      packet_event <= 1'b0;
      packet_data  <= {2'b01, done_frame, test_beam, test_count, test_index,
                       test_first[test_index], test_last[test_index], done_m[test_beam], 14'd0};
    end else begin
      packet_event <= 1'b1;
      packet_data  <= {2'b00, done_frame, test_beam, hit_index, test_shot, test_offset,
                       test_bin, 17'd0};
    end
  end

  // ---------------------------------------------------------------- handed-over count
  // A record is handed over when its packet enters the downlink output stage,
  // or when it leaves the test stage outside every band. Both can happen at
  // one edge, and a close at that edge counts them as handed over. Without a
  // band on any beam no record is read, and all are handed over at the start.
  logic [1:0] handed_now;

  assign handed_now = 2'(packet_valid && packet_ready && packet_event)
                    + 2'(advance && test_valid && !test_band && !test_hit);
  assign status_cut = remaining - 12'(handed_now);

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (frame_done) begin
      remaining <= done_stored;
    end else if (start && !first_found) begin
      remaining <= '0;
    end else begin
      remaining <= status_cut;
    end
  end

endmodule
