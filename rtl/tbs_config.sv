// ============================================================================
// tbs_config.sv  Staged, applied, frame and search configuration
// ============================================================================

module tbs_config (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             scan_en,

  input  logic [5:0]       window_write,
  input  logic             thresh_write,
  input  logic             control_write,
  input  logic             apply_write,
  input  logic [1:0]       error_increment,
  input  logic [25:0]      payload_first,
  input  logic [15:0]      payload_second,

  input  logic             frame_open,
  input  logic             frame_close,

  output logic [5:0]       applied_enable,

  output logic [5:0]       frame_enable,
  output logic [5:0][20:0] frame_start,
  output logic [5:0][3:0]  frame_shift,
  output logic [15:0]      frame_timeout,

  output logic [4:0][7:0]  search_k,
  output logic [3:0]       search_guard,
  output logic [5:0][3:0]  search_shift,
  output logic [3:0]       search_apply_count,
  output logic [5:0]       search_cmd_errors
);

  localparam logic [7:0] RESET_K      = 8'h30;
  localparam logic [3:0] RESET_GUARD  = 4'd1;
  localparam logic [5:0] RESET_ENABLE = 6'b111111;
  localparam logic [3:0] SHIFT_MAX    = 4'd8;

  logic             branch_clk;
  logic             branch_enable;
  logic [5:0]       window_clk;
  logic             thresh_clk;
  logic             control_clk;
  logic             apply_clk;
  logic             frame_clk;
  logic             search_clk;
  logic             error_clk;
  logic             error_enable;

  logic [3:0]       written_shift;
  logic [6:0]       error_sum;

  logic [5:0][20:0] staged_start;
  logic [5:0][3:0]  staged_shift;
  logic [4:0][7:0]  staged_k;
  logic [3:0]       staged_guard;
  logic [5:0]       staged_enable;
  logic [15:0]      staged_timeout;

  logic [5:0][20:0] applied_start;
  logic [5:0][3:0]  applied_shift;
  logic [4:0][7:0]  applied_k;
  logic [3:0]       applied_guard;
  logic [15:0]      applied_timeout;
  logic [3:0]       apply_count;

  logic [4:0][7:0]  frame_k;
  logic [3:0]       frame_guard;
  logic [3:0]       frame_apply_count;

  logic [5:0]       cmd_errors;

  // ---------------------------------------------------------------- clock gates
  assign error_enable  = (|error_increment) | frame_close;
  assign branch_enable = (|window_write) | thresh_write | control_write | apply_write | error_enable | frame_open;

  tbs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  for (genvar beam = 0; beam < 6; beam++) begin : beam_window
    tbs_clock_gate u_window_gate (
      .clk         (branch_clk),
      .enable      (window_write[beam]),
      .test_enable (scan_en),
      .gclk        (window_clk[beam])
    );
  end

  tbs_clock_gate u_thresh_gate (
    .clk         (branch_clk),
    .enable      (thresh_write),
    .test_enable (scan_en),
    .gclk        (thresh_clk)
  );

  tbs_clock_gate u_control_gate (
    .clk         (branch_clk),
    .enable      (control_write),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  tbs_clock_gate u_apply_gate (
    .clk         (branch_clk),
    .enable      (apply_write),
    .test_enable (scan_en),
    .gclk        (apply_clk)
  );

  tbs_clock_gate u_frame_gate (
    .clk         (branch_clk),
    .enable      (frame_open),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  tbs_clock_gate u_search_gate (
    .clk         (branch_clk),
    .enable      (frame_close),
    .test_enable (scan_en),
    .gclk        (search_clk)
  );

  tbs_clock_gate u_error_gate (
    .clk         (branch_clk),
    .enable      (error_enable),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  // ---------------------------------------------------------------- staged set
  // A shift above 8 is stored as 8.
  assign written_shift = (payload_first[24:21] > SHIFT_MAX) ? SHIFT_MAX : payload_first[24:21];

  for (genvar beam = 0; beam < 6; beam++) begin : beam_staged
    logic [20:0] start;
    logic [3:0]  shift;

    always_ff @(posedge window_clk[beam] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        start <= '0;
        shift <= '0;
      end else begin
        start <= payload_first[20:0];
        shift <= written_shift;
      end
    end

    assign staged_start[beam] = start;
    assign staged_shift[beam] = shift;
  end

  always_ff @(posedge thresh_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staged_k <= {5{RESET_K}};
    end else begin
      staged_k <= {payload_second[15:8], payload_second[7:0], payload_first[23:16], payload_first[15:8], payload_first[7:0]};
    end
  end

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staged_enable  <= RESET_ENABLE;
      staged_guard   <= RESET_GUARD;
      staged_timeout <= '0;
    end else begin
      staged_enable  <= payload_first[5:0];
      staged_guard   <= payload_first[9:6];
      staged_timeout <= payload_first[25:10];
    end
  end

  // ---------------------------------------------------------------- applied set
  always_ff @(posedge apply_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      applied_start   <= '0;
      applied_shift   <= '0;
      applied_k       <= {5{RESET_K}};
      applied_guard   <= RESET_GUARD;
      applied_enable  <= RESET_ENABLE;
      applied_timeout <= '0;
      apply_count     <= '0;
    end else begin
      applied_start   <= staged_start;
      applied_shift   <= staged_shift;
      applied_k       <= staged_k;
      applied_guard   <= staged_guard;
      applied_enable  <= staged_enable;
      applied_timeout <= staged_timeout;
      apply_count     <= apply_count + 4'd1;
    end
  end

  // ---------------------------------------------------------------- frame copy
  // An apply in the same cycle as frame_open reaches the next frame, not this one.
  always_ff @(posedge frame_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_start       <= '0;
      frame_shift       <= '0;
      frame_k           <= {5{RESET_K}};
      frame_guard       <= RESET_GUARD;
      frame_enable      <= RESET_ENABLE;
      frame_timeout     <= '0;
      frame_apply_count <= '0;
    end else begin
      frame_start       <= applied_start;
      frame_shift       <= applied_shift;
      frame_k           <= applied_k;
      frame_guard       <= applied_guard;
      frame_enable      <= applied_enable;
      frame_timeout     <= applied_timeout;
      frame_apply_count <= apply_count;
    end
  end

  // ---------------------------------------------------------------- search copy
  always_ff @(posedge search_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      search_k           <= {5{RESET_K}};
      search_guard       <= RESET_GUARD;
      search_shift       <= '0;
      search_apply_count <= '0;
      search_cmd_errors  <= '0;
    end else begin
      search_k           <= frame_k;
      search_guard       <= frame_guard;
      search_shift       <= frame_shift;
      search_apply_count <= frame_apply_count;
      search_cmd_errors  <= cmd_errors;
    end
  end

  // ---------------------------------------------------------------- error count
  // Errors reported in the close cycle count toward the next frame.
  assign error_sum = 7'(cmd_errors) + 7'(error_increment);

  always_ff @(posedge error_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_errors <= '0;
    end else if (frame_close) begin
      cmd_errors <= 6'(error_increment);
    end else if (error_sum > 7'd63) begin
      cmd_errors <= 6'd63;
    end else begin
      cmd_errors <= error_sum[5:0];
    end
  end

endmodule
