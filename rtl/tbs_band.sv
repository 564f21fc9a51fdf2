// ============================================================================
// tbs_band.sv  Flags and guard into at most four bands per beam
// ============================================================================

module tbs_band (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       search_guard,

  input  logic             flag_valid,
  input  logic [2:0]       flag_beam,
  input  logic [5:0]       flag_word,
  input  logic [3:0][4:0]  flag_bits,

  output logic             bands_ready,
  output logic [5:0][2:0]  band_count,
  input  logic [2:0]       band_read_beam,
  output logic [3:0][7:0]  band_read_first,
  output logic [3:0][7:0]  band_read_last
);

  logic       branch_clk;
  logic       step_clk;
  logic       select_clk;

  logic       flush_active;
  logic [1:0] flush_index;
  logic       step;

  logic       run_valid;
  logic [2:0] run_beam;
  logic       run_first;
  logic       run_last;

  assign step = flag_valid || flush_active;

  // ---------------------------------------------------------------- clock gates
  tbs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (step || run_valid || bands_ready),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  tbs_clock_gate u_step_gate (
    .clk         (branch_clk),
    .enable      (step),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  tbs_clock_gate u_select_gate (
    .clk         (branch_clk),
    .enable      (run_valid),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  // ---------------------------------------------------------------- tail flush
  // Four empty steps follow the last word of beam 5 to push out its last
  // sixteen bins.
  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_index  <= '0;
    end else if (flag_valid) begin
      flush_active <= (flag_beam == 3'd5) && (flag_word == 6'd63);
      flush_index  <= '0;
    end else if (flush_active) begin
      flush_active <= (flush_index != 2'd3);
      flush_index  <= flush_index + 2'd1;
    end
  end

  // ---------------------------------------------------------------- covered bins
  // pending holds bins 4k-16 to 4k-1 when word k arrives. A flagged window of
  // word k reaches back at most to bin 4k-15, and a later word never reaches
  // below bin 4k-11. Bins 4k-16 to 4k-13 are therefore final after word k.
  logic [15:0] pending;
  logic [19:0] reach;
  logic [19:0] merged;
  logic        cover_valid;
  logic [2:0]  cover_beam;
  logic [5:0]  cover_group;
  logic [3:0]  covered;

  logic [19:0] flag_flat;

  assign flag_flat = flag_bits;

  always_comb begin
    reach = '0;
    if (flag_valid) begin
      for (int i = 0; i < 4; i++) begin
        for (int w = 0; w < 5; w++) begin
          for (int x = 0; x < 20; x++) begin
            if ((x >= 17 + i - (1 << w)) && (x <= 16 + i) && flag_flat[5*i + w]) begin
              reach[x] = 1'b1;
            end
          end
        end
      end
    end
    merged = reach | {4'd0, pending};
  end

  assign covered = merged[3:0];

  always_comb begin
    if (flush_active) begin
      cover_valid = 1'b1;
      cover_beam  = 3'd5;
      cover_group = {4'b1111, flush_index};
    end else if (flag_word >= 6'd4) begin
      cover_valid = flag_valid;
      cover_beam  = flag_beam;
      cover_group = flag_word - 6'd4;
    end else begin
      cover_valid = flag_valid && (flag_beam != 3'd0);
      cover_beam  = flag_beam - 3'd1;
      cover_group = flag_word + 6'd60;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= merged[19:4];
    end
  end

  // ---------------------------------------------------------------- guarded runs
  // Two covered bins x0 < x1 with nothing covered between them end up in
  // separate guarded runs exactly when x1 - x0 - 1 > 2*guard. The gap between
  // those runs is then x1 - x0 - 1 - 2*guard bins, from x0+guard+1 to
  // x1-guard-1. The runs are built from the covered bins alone.
  logic            beam_any;
  logic [7:0]      beam_last_bin;
  logic [7:0]      beam_start;

  logic            group_any;
  logic [7:0]      group_last_bin;
  logic [7:0]      group_start;
  logic [8:0]      group_end;
  logic [1:0]      gap_valid;
  logic [1:0][7:0] gap_size;
  logic [1:0][7:0] gap_before;
  logic [1:0][7:0] gap_after;
  logic [7:0]      guard;
  logic [7:0]      double_guard;

  assign guard        = 8'(search_guard);
  assign double_guard = {3'd0, search_guard, 1'b0};

  always_comb begin
    logic [7:0] bin;
    logic [7:0] distance;
    logic       slot;
    group_any      = (cover_group != 6'd0) && beam_any;
    group_last_bin = beam_last_bin;
    group_start    = (cover_group != 6'd0) ? beam_start : 8'd0;
    gap_valid      = '0;
    gap_size       = '0;
    gap_before     = '0;
    gap_after      = '0;
    for (int i = 0; i < 4; i++) begin
      bin      = {cover_group, 2'(i)};
      distance = bin - group_last_bin - 8'd1;
      slot     = gap_valid[0];
      if (covered[i]) begin
        if (!group_any) begin
          group_start = (bin > guard) ? bin - guard : 8'd0;
        end else if (distance > double_guard) begin
          gap_valid[slot]  = 1'b1;
          gap_size[slot]   = distance - double_guard;
          gap_before[slot] = group_last_bin + guard;
          gap_after[slot]  = bin - guard;
        end
        group_any      = 1'b1;
        group_last_bin = bin;
      end
    end
    group_end = 9'(group_last_bin) + 9'(guard);
  end

  logic            run_any;
  logic [7:0]      run_start;
  logic [7:0]      run_end;
  logic [1:0]      run_gap_valid;
  logic [1:0][7:0] run_gap_size;
  logic [1:0][7:0] run_gap_before;
  logic [1:0][7:0] run_gap_after;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_any       <= 1'b0;
      beam_last_bin  <= '0;
      beam_start     <= '0;
      run_beam       <= '0;
      run_first      <= 1'b0;
      run_last       <= 1'b0;
      run_any        <= 1'b0;
      run_start      <= '0;
      run_end        <= '0;
      run_gap_valid  <= '0;
      run_gap_size   <= '0;
      run_gap_before <= '0;
      run_gap_after  <= '0;
    end else begin
      beam_any       <= group_any;
      beam_last_bin  <= group_last_bin;
      beam_start     <= group_start;
      run_beam       <= cover_beam;
      run_first      <= (cover_group == 6'd0);
      run_last       <= (cover_group == 6'd63);
      run_any        <= group_any;
      run_start      <= group_start;
      run_end        <= group_end[8] ? 8'd255 : group_end[7:0];
      run_gap_valid  <= cover_valid ? gap_valid : 2'b00;
      run_gap_size   <= gap_size;
      run_gap_before <= gap_before;
      run_gap_after  <= gap_after;
    end
  end

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= step && cover_valid;
    end
  end

  // ---------------------------------------------------------------- widest gaps
  // Joining the closest pair until four bands remain keeps the three widest
  // gaps, a later gap winning a tie. That choice is made as the gaps arrive:
  // the three kept gaps and up to two new ones are ranked, and the best three
  // stay in order of position.
  logic [2:0]      kept_valid;
  logic [2:0][7:0] kept_size;
  logic [2:0][7:0] kept_before;
  logic [2:0][7:0] kept_after;

  logic [4:0]      candidate_valid;
  logic [4:0][7:0] candidate_size;
  logic [4:0][7:0] candidate_before;
  logic [4:0][7:0] candidate_after;
  logic [4:0]      candidate_keep;

  logic [2:0]      next_valid;
  logic [2:0][7:0] next_size;
  logic [2:0][7:0] next_before;
  logic [2:0][7:0] next_after;
  logic [1:0]      next_count;

  always_comb begin
    candidate_valid  = {run_gap_valid, run_first ? 3'b000 : kept_valid};
    candidate_size   = {run_gap_size, kept_size};
    candidate_before = {run_gap_before, kept_before};
    candidate_after  = {run_gap_after, kept_after};
    for (int j = 0; j < 5; j++) begin
      logic [2:0] rank;
      rank = '0;
      for (int i = 0; i < 5; i++) begin
        if (i != j && candidate_valid[i]) begin
          if ((candidate_size[i] > candidate_size[j])
              || ((candidate_size[i] == candidate_size[j]) && (i > j))) begin
            rank = rank + 3'd1;
          end
        end
      end
      candidate_keep[j] = candidate_valid[j] && (rank < 3'd3);
    end
  end

  always_comb begin
    logic [1:0] slot;
    slot        = '0;
    next_valid  = '0;
    next_size   = '0;
    next_before = '0;
    next_after  = '0;
    for (int j = 0; j < 5; j++) begin
      if (candidate_keep[j]) begin
        next_valid[slot]  = 1'b1;
        next_size[slot]   = candidate_size[j];
        next_before[slot] = candidate_before[j];
        next_after[slot]  = candidate_after[j];
        slot              = slot + 2'd1;
      end
    end
    next_count = slot;
  end

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid  <= '0;
      kept_size   <= '0;
      kept_before <= '0;
      kept_after  <= '0;
    end else begin
      kept_valid  <= next_valid;
      kept_size   <= next_size;
      kept_before <= next_before;
      kept_after  <= next_after;
    end
  end

  // ---------------------------------------------------------------- band table
  logic [2:0]           row_count;
  logic [3:0][7:0]      row_first;
  logic [3:0][7:0]      row_last;
  logic [5:0][3:0][7:0] table_first;
  logic [5:0][3:0][7:0] table_last;

  always_comb begin
    row_count = run_any ? 3'(next_count) + 3'd1 : 3'd0;
    row_first = '0;
    row_last  = '0;
    if (run_any) begin
      row_first[0] = run_start;
      for (int n = 0; n < 3; n++) begin
        if (next_valid[n]) begin
          row_last[n]    = next_before[n];
          row_first[n+1] = next_after[n];
        end
      end
      row_last[next_count] = run_end;
    end
  end

  for (genvar b = 0; b < 6; b++) begin : band_row
    logic            row_clk;
    logic [2:0]      stored_count;
    logic [3:0][7:0] stored_first;
    logic [3:0][7:0] stored_last;

    tbs_clock_gate u_row_gate (
      .clk         (branch_clk),
      .enable      (run_valid && run_last && (run_beam == 3'(b))),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_count <= '0;
        stored_first <= '0;
        stored_last  <= '0;
      end else begin
        stored_count <= row_count;
        stored_first <= row_first;
        stored_last  <= row_last;
      end
    end

    assign band_count[b]  = stored_count;
    assign table_first[b] = stored_first;
    assign table_last[b]  = stored_last;
  end

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      bands_ready <= 1'b0;
    end else begin
      bands_ready <= run_valid && run_last && (run_beam == 3'd5);
    end
  end

  // ---------------------------------------------------------------- read port
  always_comb begin
    band_read_first = '0;
    band_read_last  = '0;
    for (int b = 0; b < 6; b++) begin
      if (band_read_beam == 3'(b)) begin
        band_read_first = table_first[b];
        band_read_last  = table_last[b];
      end
    end
  end

endmodule
