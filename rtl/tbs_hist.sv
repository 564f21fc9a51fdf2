// ============================================================================
// tbs_hist.sv  Histogram read-modify-write, search reads and clears
// ============================================================================

module tbs_hist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic             in_bank,
  input  logic [2:0]       in_beam,
  input  logic [7:0]       in_bin,

  input  logic             init_active,
  input  logic [8:0]       init_addr,

  input  logic             frame_close,
  input  logic             frame_done,
  input  logic             done_bank,

  input  logic             search_rd_en,
  input  logic [8:0]       search_rd_addr,
  input  logic             search_bank,
  output logic [63:0]      search_rd_data,

  output logic [0:3]       hist_a_clk,
  output logic [0:3]       hist_a_men,
  output logic [0:3][8:0]  hist_a_addr,
  input  logic [0:3][31:0] hist_a_dout,
  output logic [0:3]       hist_b_clk,
  output logic [0:3]       hist_b_men,
  output logic [0:3][8:0]  hist_b_addr,
  output logic [0:3][31:0] hist_b_din
);

  logic [1:0]       search_owner;
  logic [1:0][63:0] bank_read_data;

  // ---------------------------------------------------------------- search ownership
  // A bank belongs to the search from its frame_done to the next frame_close,
  // and its event path is idle in that time because of the close hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_owner <= '0;
    end else if (frame_close) begin
      search_owner <= '0;
    end else if (frame_done) begin
      search_owner[0] <= !done_bank;
      search_owner[1] <= done_bank;
    end
  end

  assign search_rd_data = search_owner[1] ? bank_read_data[1] : bank_read_data[0];

  // ---------------------------------------------------------------- bank datapaths
  for (genvar bank = 0; bank < 2; bank++) begin : bank_path
    localparam int EVEN = 2 * bank;
    localparam int ODD  = 2 * bank + 1;

    logic             bank_clk;
    logic             bank_enable;
    logic             event_in;
    logic             search_request;

    logic             issue_clk;
    logic [1:0]       issue_enable;
    logic [8:0]       issue_addr;
    logic             issue_half;

    logic [1:0]       port_a_men;
    logic [8:0]       port_a_addr;
    logic [1:0]       port_b_men;
    logic [1:0]       read_done;
    logic [1:0]       capture_clk;
    logic [31:0]      capture_even;
    logic [31:0]      capture_odd;

    logic             read_clk;
    logic             read_valid;
    logic [9:0]       read_word;
    logic             read_half;

    logic             select_clk;
    logic             select_valid;
    logic [9:0]       select_word;
    logic             select_half;

    logic             result_clk;
    logic [1:0]       result_valid;
    logic [9:0]       result_word;
    logic [31:0]      result_data;

    logic             older_clk;
    logic             older_valid;
    logic [9:0]       older_word;
    logic [31:0]      older_data;

    logic             oldest_clk;
    logic             oldest_valid;
    logic [9:0]       oldest_word;
    logic [31:0]      oldest_data;

    logic             clear_clk;
    logic             clear_enable;
    logic [8:0]       clear_addr;

    logic             match_result;
    logic             match_older;
    logic             match_oldest;
    logic [4:0][31:0] source_word;
    logic [4:0][31:0] bumped_word;
    logic [4:0]       source_select;
    logic [31:0]      next_word;

    assign event_in       = in_valid && (in_bank == 1'(bank));
    assign search_request = search_owner[bank] && search_rd_en && (search_bank == 1'(bank));

    // -------------------------------------------------------------- clock gates
    assign bank_enable = event_in || (|issue_enable) || read_valid || select_valid
                      || (|result_valid) || older_valid || (|read_done)
                      || clear_enable || init_active || search_request;

    tbs_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    tbs_clock_gate u_issue_gate (
      .clk         (bank_clk),
      .enable      (event_in),
      .test_enable (scan_en),
      .gclk        (issue_clk)
    );

    tbs_clock_gate u_read_gate (
      .clk         (bank_clk),
      .enable      (|issue_enable),
      .test_enable (scan_en),
      .gclk        (read_clk)
    );

    tbs_clock_gate u_select_gate (
      .clk         (bank_clk),
      .enable      (read_valid),
      .test_enable (scan_en),
      .gclk        (select_clk)
    );

    tbs_clock_gate u_result_gate (
      .clk         (bank_clk),
      .enable      (select_valid),
      .test_enable (scan_en),
      .gclk        (result_clk)
    );

    tbs_clock_gate u_older_gate (
      .clk         (bank_clk),
      .enable      (|result_valid),
      .test_enable (scan_en),
      .gclk        (older_clk)
    );

    tbs_clock_gate u_oldest_gate (
      .clk         (bank_clk),
      .enable      (older_valid),
      .test_enable (scan_en),
      .gclk        (oldest_clk)
    );

    tbs_clock_gate u_clear_gate (
      .clk         (bank_clk),
      .enable      (init_active || search_request),
      .test_enable (scan_en),
      .gclk        (clear_clk)
    );

    for (genvar half = 0; half < 2; half++) begin : macro_gate
      tbs_clock_gate u_capture_gate (
        .clk         (bank_clk),
        .enable      (read_done[half]),
        .test_enable (scan_en),
        .gclk        (capture_clk[half])
      );

      tbs_clock_gate u_port_a_gate (
        .clk         (bank_clk),
        .enable      (port_a_men[half]),
        .test_enable (scan_en),
        .gclk        (hist_a_clk[EVEN + half])
      );

      tbs_clock_gate u_port_b_gate (
        .clk         (bank_clk),
        .enable      (port_b_men[half]),
        .test_enable (scan_en),
        .gclk        (hist_b_clk[EVEN + half])
      );
    end

    // -------------------------------------------------------------- issue
    // Word w = beam*128 + bin[7:1] sits in macro w[0] at address w[9:1].
    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_enable <= '0;
      end else begin
        issue_enable[0] <= event_in && !in_bin[1];
        issue_enable[1] <= event_in && in_bin[1];
      end
    end

    always_ff @(posedge issue_clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_addr <= '0;
        issue_half <= 1'b0;
      end else begin
        issue_addr <= {in_beam, in_bin[7:2]};
        issue_half <= in_bin[0];
      end
    end

    // -------------------------------------------------------------- port A
    assign port_a_men[0] = search_owner[bank] ? search_request : issue_enable[0];
    assign port_a_men[1] = search_owner[bank] ? search_request : issue_enable[1];
    assign port_a_addr   = search_owner[bank] ? search_rd_addr : issue_addr;

    assign hist_a_men[EVEN]  = port_a_men[0];
    assign hist_a_men[ODD]   = port_a_men[1];
    assign hist_a_addr[EVEN] = port_a_addr;
    assign hist_a_addr[ODD]  = port_a_addr;

    // -------------------------------------------------------------- read in flight
    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done  <= '0;
        read_valid <= 1'b0;
      end else begin
        read_done  <= port_a_men;
        read_valid <= |issue_enable;
      end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_word <= '0;
        read_half <= 1'b0;
      end else begin
        read_word <= {issue_addr, issue_enable[1]};
        read_half <= issue_half;
      end
    end

    // -------------------------------------------------------------- capture
    // These registers sit at the macro pins and take nothing but the data outputs.
    always_ff @(posedge capture_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        capture_even <= '0;
      end else begin
        capture_even <= hist_a_dout[EVEN];
      end
    end

    always_ff @(posedge capture_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        capture_odd <= '0;
      end else begin
        capture_odd <= hist_a_dout[ODD];
      end
    end

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        select_valid <= 1'b0;
      end else begin
        select_valid <= read_valid;
      end
    end

    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        select_word <= '0;
        select_half <= 1'b0;
      end else begin
        select_word <= read_word;
        select_half <= read_half;
      end
    end

    assign bank_read_data[bank] = {capture_odd, capture_even};

    // -------------------------------------------------------------- select and increment
    // Every source is incremented in parallel with the address compares, so
    // the loop through the result register holds one increment and one mux.
    // The macro has no collision handling, so the write issued in the same
    // cycle as this word's read is forwarded like the two after it.
    assign match_result = (|result_valid) && (result_word == select_word);
    assign match_older  = older_valid && (older_word == select_word);
    assign match_oldest = oldest_valid && (oldest_word == select_word);

    assign source_word[0] = result_data;
    assign source_word[1] = older_data;
    assign source_word[2] = oldest_data;
    assign source_word[3] = capture_even;
    assign source_word[4] = capture_odd;

    for (genvar source = 0; source < 5; source++) begin : bump
      logic [15:0] count;
      logic [15:0] bumped;

      assign count  = select_half ? source_word[source][31:16] : source_word[source][15:0];
      assign bumped = (&count) ? count : count + 16'd1;

      assign bumped_word[source] = select_half ? {bumped, source_word[source][15:0]}
                                               : {source_word[source][31:16], bumped};
    end

    assign source_select[0] = match_result;
    assign source_select[1] = !match_result && match_older;
    assign source_select[2] = !match_result && !match_older && match_oldest;
    assign source_select[3] = !match_result && !match_older && !match_oldest && !select_word[0];
    assign source_select[4] = !match_result && !match_older && !match_oldest && select_word[0];

    always_comb begin
      next_word = '0;
      for (int source = 0; source < 5; source++) begin
        next_word = next_word | (bumped_word[source] & {32{source_select[source]}});
      end
    end

    // -------------------------------------------------------------- write history
    // The valid bits run on the root clock so that they age every cycle, and a
    // bank clear empties them before the bank is reused.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_valid <= '0;
        older_valid  <= 1'b0;
        oldest_valid <= 1'b0;
      end else if (clear_enable || init_active) begin
        result_valid <= '0;
        older_valid  <= 1'b0;
        oldest_valid <= 1'b0;
      end else begin
        result_valid[0] <= select_valid && !select_word[0];
        result_valid[1] <= select_valid && select_word[0];
        older_valid     <= |result_valid;
        oldest_valid    <= older_valid;
      end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_word <= '0;
        result_data <= '0;
      end else begin
        result_word <= select_word;
        result_data <= next_word;
      end
    end

    always_ff @(posedge older_clk or negedge rst_n) begin
      if (!rst_n) begin
        older_word <= '0;
        older_data <= '0;
      end else begin
        older_word <= result_word;
        older_data <= result_data;
      end
    end

    always_ff @(posedge oldest_clk or negedge rst_n) begin
      if (!rst_n) begin
        oldest_word <= '0;
        oldest_data <= '0;
      end else begin
        oldest_word <= older_word;
        oldest_data <= older_data;
      end
    end

    // -------------------------------------------------------------- clear
    // The search clear writes zero one cycle behind each search read.
    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_enable <= 1'b0;
      end else begin
        clear_enable <= init_active || search_request;
      end
    end

    always_ff @(posedge clear_clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_addr <= '0;
      end else if (init_active) begin
        clear_addr <= init_addr;
      end else begin
        clear_addr <= search_rd_addr;
      end
    end

    // -------------------------------------------------------------- port B
    assign port_b_men[0] = clear_enable || result_valid[0];
    assign port_b_men[1] = clear_enable || result_valid[1];

    assign hist_b_men[EVEN]  = port_b_men[0];
    assign hist_b_men[ODD]   = port_b_men[1];
    assign hist_b_addr[EVEN] = clear_enable ? clear_addr : result_word[9:1];
    assign hist_b_addr[ODD]  = clear_enable ? clear_addr : result_word[9:1];
    assign hist_b_din[EVEN]  = clear_enable ? 32'd0 : result_data;
    assign hist_b_din[ODD]   = clear_enable ? 32'd0 : result_data;
  end

endmodule
