// ============================================================================
// tbs_event_buf.sv  Event record writer and replay read port
// ============================================================================

module tbs_event_buf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic             in_opens,
  input  logic             in_closes,
  input  logic             in_bank,
  input  logic [2:0]       in_beam,
  input  logic [7:0]       in_shot,
  input  logic [15:0]      in_offset,

  input  logic             replay_rd_en,
  input  logic [9:0]       replay_rd_addr,
  input  logic             replay_bank,
  output logic [63:0]      replay_rd_data,

  output logic [11:0]      frame_stored,
  output logic [11:0]      frame_overflow,

  output logic [0:3]       event_clk,
  output logic [0:3]       event_men,
  output logic [0:3]       event_wen,
  output logic [0:3]       event_ren,
  output logic [0:3][8:0]  event_addr,
  output logic [0:3][63:0] event_din,
  output logic [0:3][63:0] event_bm,
  input  logic [0:3][63:0] event_dout
);

  localparam logic [11:0] RECORDS  = 12'd2048;
  localparam logic [63:0] LOW_HALF = 64'h0000_0000_07FF_FFFF;

  logic             branch_clk;
  logic             branch_enable;
  logic             count_clk;
  logic             snapshot_clk;
  logic             select_clk;

  logic             restart;
  logic [11:0]      record_base;
  logic [11:0]      overflow_base;
  logic             store;
  logic [11:0]      record_count;
  logic [11:0]      overflow;

  logic [0:3]       replay_request;
  logic [0:3]       read_done;
  logic [0:3]       last_read;
  logic [0:3][53:0] capture;
  logic [53:0]      selected;
  logic [1:0][1:0]  write_enable;

  // ---------------------------------------------------------------- clock gates
  assign branch_enable = in_valid || in_opens || in_closes || (|write_enable)
                      || replay_rd_en || (|read_done);

  tbs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  tbs_clock_gate u_count_gate (
    .clk         (branch_clk),
    .enable      (in_valid || in_opens || in_closes),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  tbs_clock_gate u_snapshot_gate (
    .clk         (branch_clk),
    .enable      (in_closes),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  tbs_clock_gate u_select_gate (
    .clk         (branch_clk),
    .enable      (|read_done),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  // ---------------------------------------------------------------- record index
  // Every open or close restarts the index, and events past 2,048 are only counted.
  assign restart       = in_opens || in_closes;
  assign record_base   = restart ? 12'd0 : record_count;
  assign overflow_base = restart ? 12'd0 : overflow;
  assign store         = in_valid && (record_base < RECORDS);

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
      overflow     <= '0;
    end else begin
      record_count <= record_base + 12'(store);
      if (in_valid && !store && overflow_base != 12'hFFF) begin
        overflow <= overflow_base + 12'd1;
      end else begin
        overflow <= overflow_base;
      end
    end
  end

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_stored   <= '0;
      frame_overflow <= '0;
    end else begin
      frame_stored   <= record_count;
      frame_overflow <= overflow;
    end
  end

  // ---------------------------------------------------------------- write registers
  // Record n goes to macro 2b + n[10], address n[9:1], half n[0].
  for (genvar bank = 0; bank < 2; bank++) begin : bank_write
    logic        write_clk;
    logic        bank_event;
    logic [8:0]  write_addr;
    logic        write_half;
    logic [26:0] write_record;

    assign bank_event = in_valid && (in_bank == 1'(bank));

    tbs_clock_gate u_write_gate (
      .clk         (branch_clk),
      .enable      (bank_event),
      .test_enable (scan_en),
      .gclk        (write_clk)
    );

    always_ff @(posedge branch_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable[bank] <= '0;
      end else begin
        write_enable[bank][0] <= store && (in_bank == 1'(bank)) && !record_base[10];
        write_enable[bank][1] <= store && (in_bank == 1'(bank)) && record_base[10];
      end
    end

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_addr   <= '0;
        write_half   <= 1'b0;
        write_record <= '0;
      end else begin
        write_addr   <= record_base[9:1];
        write_half   <= record_base[0];
        write_record <= {in_beam, in_shot, in_offset};
      end
    end

    // ------------------------------------------------------------ macro ports
    // A write wins the port. The replay only reads the closed bank, so the two
    // never meet on one macro.
    for (genvar half = 0; half < 2; half++) begin : macro_port
      localparam int MACRO = 2 * bank + half;

      assign replay_request[MACRO] = replay_rd_en && (replay_bank == 1'(bank))
                                  && (replay_rd_addr[9] == 1'(half));

      assign event_men[MACRO]  = write_enable[bank][half] || replay_request[MACRO];
      assign event_wen[MACRO]  = write_enable[bank][half];
      assign event_ren[MACRO]  = !write_enable[bank][half];
      assign event_addr[MACRO] = write_enable[bank][half] ? write_addr : replay_rd_addr[8:0];
      assign event_din[MACRO]  = {5'd0, write_record, 5'd0, write_record};
      assign event_bm[MACRO]   = write_half ? (LOW_HALF << 32) : LOW_HALF;

      tbs_clock_gate u_macro_gate (
        .clk         (branch_clk),
        .enable      (event_men[MACRO]),
        .test_enable (scan_en),
        .gclk        (event_clk[MACRO])
      );
    end
  end

  // ---------------------------------------------------------------- replay read
  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done[0] <= replay_request[0] && !write_enable[0][0];
      read_done[1] <= replay_request[1] && !write_enable[0][1];
      read_done[2] <= replay_request[2] && !write_enable[1][0];
      read_done[3] <= replay_request[3] && !write_enable[1][1];
    end
  end

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_read <= '0;
    end else begin
      last_read <= read_done;
    end
  end

  // Only the two record fields of each word are captured.
  for (genvar macro = 0; macro < 4; macro++) begin : macro_capture
    logic capture_clk;

    tbs_clock_gate u_capture_gate (
      .clk         (branch_clk),
      .enable      (read_done[macro]),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    logic [53:0] fields;

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= {event_dout[macro][58:32], event_dout[macro][26:0]};
      end
    end

    assign capture[macro] = fields;
  end

  always_comb begin
    selected = '0;
    for (int macro = 0; macro < 4; macro++) begin
      selected = selected | (capture[macro] & {54{last_read[macro]}});
    end
  end

  assign replay_rd_data = {5'd0, selected[53:27], 5'd0, selected[26:0]};

endmodule
