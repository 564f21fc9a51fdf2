// ============================================================================
// tbs_search.sv  Window sums and threshold compare over the closed bank
// ============================================================================

module tbs_search (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             frame_done,
  input  logic             done_bank,
  input  logic [5:0][15:0] done_m,
  input  logic [4:0][7:0]  search_k,

  output logic             search_rd_en,
  output logic [8:0]       search_rd_addr,
  output logic             search_bank,
  input  logic [63:0]      search_rd_data,

  output logic             flag_valid,
  output logic [2:0]       flag_beam,
  output logic [5:0]       flag_word,
  output logic [3:0][4:0]  flag_bits
);

  localparam int LAST_ADDR = 383;

  logic             branch_clk;
  logic             active;

  logic             tag1_valid;
  logic [8:0]       tag1_addr;
  logic             tag2_valid;
  logic [8:0]       tag2_addr;
  logic [3:0]       stage_valid;
  logic [3:0][8:0]  stage_addr;

  logic [2:0]       threshold_beam;
  logic             threshold_next;
  logic [2:0]       threshold_pipe;
  logic [4:0]       threshold_load;
  logic [4:0]       load_valid;
  logic [4:0][8:0]  load_addr;
  logic [4:0][16:0] threshold;

  // ---------------------------------------------------------------- branch gate
  tbs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (active || frame_done),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  // ---------------------------------------------------------------- read sequence
  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_rd_en   <= 1'b0;
      search_rd_addr <= '0;
    end else if (frame_done) begin
      search_rd_en   <= 1'b1;
      search_rd_addr <= '0;
    end else if (search_rd_en) begin
      search_rd_en   <= (search_rd_addr != 9'(LAST_ADDR));
      search_rd_addr <= search_rd_addr + 9'd1;
    end
  end

  // ---------------------------------------------------------------- request tags
  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid  <= 1'b0;
      tag1_addr   <= '0;
      tag2_valid  <= 1'b0;
      tag2_addr   <= '0;
      stage_valid <= '0;
      stage_addr  <= '0;
      flag_valid  <= 1'b0;
    end else begin
      tag1_valid  <= search_rd_en;
      tag1_addr   <= search_rd_addr;
      tag2_valid  <= tag1_valid;
      tag2_addr   <= tag1_addr;
      stage_valid <= {stage_valid[2:0], tag2_valid};
      stage_addr  <= {stage_addr[2:0], tag2_addr};
      flag_valid  <= stage_valid[3];
    end
  end

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= frame_done || search_rd_en || tag1_valid || tag2_valid || (|stage_valid)
             || (|threshold_pipe) || threshold_next;
    end
  end

  // ---------------------------------------------------------------- frame operands
  logic            frame_clk;
  logic [4:0][7:0] k_value;

  tbs_clock_gate u_frame_gate (
    .clk         (branch_clk),
    .enable      (frame_done),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_value     <= '0;
      search_bank <= 1'b0;
    end else begin
      k_value     <= search_k;
      search_bank <= done_bank;
    end
  end

  // ---------------------------------------------------------------- threshold schedule
  // The roots start from done_m directly, selected by threshold_beam, which
  // names the beam being computed and stays still until that beam's last
  // threshold load. Beam 0 thus starts in the frame_done cycle without an
  // operand register, and its thresholds are ready for a first read in the
  // next cycle. Each width's threshold register loads as word 0 of the beam
  // enters that width's compare stage.
  logic        start_roots;
  logic        m_clk;
  logic [15:0] m_selected;
  logic [15:0] m_value;

  assign start_roots = frame_done || threshold_next;
  assign m_selected  = done_m[threshold_beam];

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_beam <= '0;
      threshold_pipe <= '0;
      threshold_next <= 1'b0;
    end else begin
      threshold_pipe <= {threshold_pipe[1:0], start_roots};
      threshold_next <= threshold_load[4] && (threshold_beam != 3'd5) && !frame_done;
      if (frame_done) begin
        threshold_beam <= '0;
      end else if (threshold_load[4]) begin
        threshold_beam <= (threshold_beam == 3'd5) ? 3'd0 : threshold_beam + 3'd1;
      end
    end
  end

  tbs_clock_gate u_m_gate (
    .clk         (branch_clk),
    .enable      (start_roots),
    .test_enable (scan_en),
    .gclk        (m_clk)
  );

  always_ff @(posedge m_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_value <= '0;
    end else begin
      m_value <= m_selected;
    end
  end

  // ---------------------------------------------------------------- roots and products
  // The product k * root is split at root bit 2, and its upper part is formed
  // in the cycle of the last root step: k * root >> 2 equals
  // k * root[9:2] + (k * root[1:0] >> 2).
  logic             root_clk;
  logic             product_clk;
  logic [4:0][9:0]  square_root;
  logic [4:0][7:0]  square_root_high;
  logic [4:0][15:0] product_high;

  tbs_clock_gate u_root_gate (
    .clk         (branch_clk),
    .enable      (start_roots || (|threshold_pipe)),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  for (genvar width = 0; width < 5; width++) begin : root_unit
    logic [19:0] unit_radicand;
    logic [7:0]  unit_root_high;
    logic [9:0]  unit_root;

    assign unit_radicand = 20'(m_selected) << width;

    tbs_isqrt u_isqrt (
      .clk       (root_clk),
      .rst_n     (rst_n),
      .radicand  (unit_radicand),
      .root_high (unit_root_high),
      .root      (unit_root)
    );

    assign square_root_high[width] = unit_root_high;
    assign square_root[width]      = unit_root;
  end

  tbs_clock_gate u_product_gate (
    .clk         (branch_clk),
    .enable      (threshold_pipe[2]),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
    end else begin
      for (int w = 0; w < 5; w++) begin
        product_high[w] <= 16'(k_value[w]) * 16'(square_root_high[w]);
      end
    end
  end

  // ---------------------------------------------------------------- thresholds
  // The registers hold ceil(T / 16), so a sum S is flagged when S >= threshold,
  // which equals (S << 4) >= T for whole sums.
  assign load_valid = {stage_valid[2], stage_valid[2], stage_valid[1], stage_valid[0], stage_valid[0]};
  assign load_addr  = {stage_addr[2], stage_addr[2], stage_addr[1], stage_addr[0], stage_addr[0]};

  for (genvar width = 0; width < 5; width++) begin : threshold_unit
    logic        threshold_clk;
    logic [7:0]  low_share;
    logic [16:0] rounded;
    logic [16:0] threshold_value;

    assign threshold_load[width] = load_valid[width] && (load_addr[width][5:0] == 6'd0);
    assign low_share             = 8'((10'(k_value[width]) * 10'(square_root[width][1:0])) >> 2);
    assign rounded               = 17'(((21'(m_value) << width) + 21'(product_high[width])
                                        + 21'(low_share) + 21'd15) >> 4);

    tbs_clock_gate u_threshold_gate (
      .clk         (branch_clk),
      .enable      (threshold_load[width]),
      .test_enable (scan_en),
      .gclk        (threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge rst_n) begin
      if (!rst_n) begin
        threshold_value <= '0;
      end else begin
        threshold_value <= rounded;
      end
    end

    assign threshold[width] = threshold_value;
  end

  // ---------------------------------------------------------------- stage gates
  logic [4:0] stage_clk;
  logic [4:0] stage_enable;

  assign stage_enable = {stage_valid, tag2_valid};

  for (genvar s = 0; s < 5; s++) begin : stage_gate
    tbs_clock_gate u_stage_gate (
      .clk         (branch_clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gclk        (stage_clk[s])
    );
  end

  // ---------------------------------------------------------------- channel mouth
  logic [3:0][15:0] count;
  logic [15:0]      count_before;

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      count_before <= '0;
    end else begin
      count        <= search_rd_data;
      count_before <= count[3];
    end
  end

  // ---------------------------------------------------------------- two-bin sums
  // The counts are carried one more stage and compared there, because the
  // width-1 threshold of beam 0 is not ready when the first word arrives.
  logic [3:0][15:0] count_late;
  logic [3:0][16:0] sum2;
  logic [3:2][16:0] sum2_before;

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      count_late  <= '0;
      sum2        <= '0;
      sum2_before <= '0;
    end else begin
      count_late  <= count;
      sum2[0]     <= 17'(count[0]) + 17'(count_before);
      for (int i = 1; i < 4; i++) begin
        sum2[i] <= 17'(count[i]) + 17'(count[i-1]);
      end
      sum2_before <= sum2[3:2];
    end
  end

  // ---------------------------------------------------------------- four-bin sums
  logic [3:0][17:0] sum4;
  logic [3:0][17:0] sum4_before;
  logic [3:0]       flag1_a;
  logic [3:0]       flag2_a;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      sum4        <= '0;
      sum4_before <= '0;
      flag1_a     <= '0;
      flag2_a     <= '0;
    end else begin
      sum4[0]     <= 18'(sum2[0]) + 18'(sum2_before[2]);
      sum4[1]     <= 18'(sum2[1]) + 18'(sum2_before[3]);
      sum4[2]     <= 18'(sum2[2]) + 18'(sum2[0]);
      sum4[3]     <= 18'(sum2[3]) + 18'(sum2[1]);
      sum4_before <= sum4;
      for (int i = 0; i < 4; i++) begin
        flag1_a[i] <= 17'(count_late[i]) >= threshold[0];
        flag2_a[i] <= sum2[i] >= threshold[1];
      end
    end
  end

  // ---------------------------------------------------------------- eight-bin sums
  logic [3:0][18:0] sum8;
  logic [3:0][18:0] sum8_before;
  logic [3:0][18:0] sum8_earlier;
  logic [3:0]       flag1_b;
  logic [3:0]       flag2_b;
  logic [3:0]       flag4_b;

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      sum8         <= '0;
      sum8_before  <= '0;
      sum8_earlier <= '0;
      flag1_b      <= '0;
      flag2_b      <= '0;
      flag4_b      <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        sum8[i]    <= 19'(sum4[i]) + 19'(sum4_before[i]);
        flag4_b[i] <= 18'(sum4[i]) >= 18'(threshold[2]);
      end
      sum8_before  <= sum8;
      sum8_earlier <= sum8_before;
      flag1_b      <= flag1_a;
      flag2_b      <= flag2_a;
    end
  end

  // ---------------------------------------------------------------- flags out
  // The sixteen-bin sum is only compared, never stored. It cannot saturate,
  // because sixteen counts of at most 65,535 fit in 20 bits. A window that
  // would start before bin 0 is not formed, which also keeps the previous
  // beam's counts in the sum history from reaching a flag.
  logic [5:0]  out_word;
  logic [19:0] flag_next;

  assign out_word = stage_addr[3][5:0];

  always_comb begin
    logic [7:0]  bin;
    logic [19:0] sum16;
    for (int i = 0; i < 4; i++) begin
      bin                = {out_word, 2'(i)};
      sum16              = 20'(sum8[i]) + 20'(sum8_earlier[i]);
      flag_next[5*i]     = flag1_b[i];
      flag_next[5*i + 1] = flag2_b[i] && (bin >= 8'd1);
      flag_next[5*i + 2] = flag4_b[i] && (bin >= 8'd3);
      flag_next[5*i + 3] = (19'(sum8[i]) >= 19'(threshold[3])) && (bin >= 8'd7);
      flag_next[5*i + 4] = (sum16 >= 20'(threshold[4])) && (bin >= 8'd15);
    end
  end

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      flag_beam <= '0;
      flag_word <= '0;
      flag_bits <= '0;
    end else begin
      flag_beam <= stage_addr[3][8:6];
      flag_word <= out_word;
      flag_bits <= flag_next;
    end
  end

endmodule
