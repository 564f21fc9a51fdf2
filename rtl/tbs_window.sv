// ============================================================================
// tbs_window.sv  Window test, binning and beam totals
// ============================================================================

module tbs_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic             in_opens,
  input  logic             in_closes,
  input  logic             in_bank,
  input  logic [2:0]       in_beam,
  input  logic [7:0]       in_shot,
  input  logic [20:0]      in_time,

  input  logic [5:0][20:0] frame_start,
  input  logic [5:0][3:0]  frame_shift,

  output logic             out_valid,
  output logic             out_opens,
  output logic             out_closes,
  output logic             out_bank,
  output logic [2:0]       out_beam,
  output logic [7:0]       out_shot,
  output logic [15:0]      out_offset,
  output logic [7:0]       out_bin,

  output logic [5:0][15:0] frame_m
);

  logic             branch_clk;
  logic             branch_enable;
  logic             offset_clk;
  logic             bin_clk;
  logic             snapshot_clk;
  logic [5:0]       total_clk;
  logic [5:0]       total_enable;

  logic             offset_valid;
  logic             offset_opens;
  logic             offset_closes;
  logic             offset_bank;
  logic [2:0]       offset_beam;
  logic [7:0]       offset_shot;
  logic [20:0]      offset;
  logic [3:0]       offset_shift;

  logic [20:0]      start;
  logic [3:0]       shift;
  logic [20:0]      scaled;
  logic             in_window;

  logic [5:0][20:0] total;

  // ---------------------------------------------------------------- clock gates
  assign branch_enable = in_valid || in_opens || in_closes
                      || offset_valid || offset_opens || offset_closes
                      || out_valid || out_opens || out_closes;

  tbs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  tbs_clock_gate u_offset_gate (
    .clk         (branch_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (offset_clk)
  );

  tbs_clock_gate u_bin_gate (
    .clk         (branch_clk),
    .enable      (offset_valid),
    .test_enable (scan_en),
    .gclk        (bin_clk)
  );

  tbs_clock_gate u_snapshot_gate (
    .clk         (branch_clk),
    .enable      (out_closes),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  for (genvar beam = 0; beam < 6; beam++) begin : total_gate
    assign total_enable[beam] = (out_valid && out_beam == 3'(beam)) || out_opens || out_closes;

    tbs_clock_gate u_total_gate (
      .clk         (branch_clk),
      .enable      (total_enable[beam]),
      .test_enable (scan_en),
      .gclk        (total_clk[beam])
    );
  end

  // ---------------------------------------------------------------- offset
  assign start = frame_start[in_beam];
  assign shift = (frame_shift[in_beam] > 4'd8) ? 4'd8 : frame_shift[in_beam];

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid  <= 1'b0;
      offset_opens  <= 1'b0;
      offset_closes <= 1'b0;
    end else begin
      offset_valid  <= in_valid;
      offset_opens  <= in_opens;
      offset_closes <= in_closes;
    end
  end

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_bank  <= 1'b0;
      offset_beam  <= '0;
      offset_shot  <= '0;
      offset       <= '0;
      offset_shift <= '0;
    end else begin
      offset_bank  <= in_bank;
      offset_beam  <= in_beam;
      offset_shot  <= in_shot;
      offset       <= in_time - start;
      offset_shift <= shift;
    end
  end

  // ---------------------------------------------------------------- window and bin
  assign scaled = offset >> offset_shift;
  assign in_window = scaled[20:8] == 13'd0;

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_opens  <= 1'b0;
      out_closes <= 1'b0;
    end else begin
      out_valid  <= offset_valid && in_window;
      out_opens  <= offset_opens;
      out_closes <= offset_closes;
    end
  end

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bank   <= 1'b0;
      out_beam   <= '0;
      out_shot   <= '0;
      out_offset <= '0;
      out_bin    <= '0;
    end else begin
      out_bank   <= offset_bank;
      out_beam   <= offset_beam;
      out_shot   <= offset_shot;
      out_offset <= offset[15:0];
      out_bin    <= scaled[7:0];
    end
  end

  // ---------------------------------------------------------------- beam totals
  // An event that opens a frame starts the new totals, and every close takes
  // the mean count per bin of the frame before it.
  for (genvar beam = 0; beam < 6; beam++) begin : beam_total
    logic        counted;
    logic [20:0] count;

    assign counted = out_valid && (out_beam == 3'(beam));

    always_ff @(posedge total_clk[beam] or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (out_opens || out_closes) begin
        count <= 21'(counted);
      end else if (counted && !(&count)) begin
        count <= count + 21'd1;
      end
    end

    assign total[beam] = count;

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_m[beam] <= '0;
      end else begin
        frame_m[beam] <= total[beam][20] ? 16'hFFFF : total[beam][19:4];
      end
    end
  end

endmodule
