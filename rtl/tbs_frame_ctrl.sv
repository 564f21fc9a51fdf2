// ============================================================================
// tbs_frame_ctrl.sv  Frame numbers, frame done, timeout and initial clear
// ============================================================================

module tbs_frame_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             frame_open,
  input  logic             frame_close,
  input  logic             legal_leave,
  input  logic [15:0]      frame_timeout,
  output logic             timeout_due,

  output logic             init_active,
  output logic [8:0]       init_addr,

  input  logic [5:0][15:0] frame_m,
  input  logic [11:0]      frame_stored,
  input  logic [11:0]      frame_overflow,
  input  logic [7:0]       frame_merge_drops,

  output logic             frame_done,
  output logic             done_bank,
  output logic [7:0]       done_frame,
  output logic [5:0][15:0] done_m,
  output logic [11:0]      done_stored,
  output logic [11:0]      done_overflow,
  output logic [7:0]       done_merge_drops
);

  // The last histogram write of the closed frame lands six cycles after
  // frame_close, so frame_done follows one cycle later.
  localparam int         FRAME_DONE_DELAY = 7;
  localparam logic [8:0] CLEAR_LAST       = 9'd383;

  logic        branch_clk;
  logic        branch_enable;
  logic        number_clk;
  logic        timer_clk;
  logic        timer_enable;
  logic        done_clk;

  logic        frame_running;
  logic [7:0]  next_frame;
  logic [7:0]  open_frame;
  logic [7:0]  closed_frame;
  logic [2:0]  done_delay;
  logic        timeout_set;
  logic [23:0] timer;
  logic [15:0] timeout_units;
  logic        timer_restart;
  logic        timer_last;

  // ---------------------------------------------------------------- clock gates
  assign timeout_set   = frame_timeout != 16'd0;
  assign timer_enable  = legal_leave || frame_close || (frame_running && timeout_set && !timeout_due);
  assign branch_enable = frame_open || frame_close || legal_leave || frame_done
                      || (frame_running && timeout_set) || init_active || (done_delay != 3'd0);

  tbs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  tbs_clock_gate u_number_gate (
    .clk         (branch_clk),
    .enable      (frame_open || frame_close),
    .test_enable (scan_en),
    .gclk        (number_clk)
  );

  tbs_clock_gate u_timer_gate (
    .clk         (branch_clk),
    .enable      (timer_enable),
    .test_enable (scan_en),
    .gclk        (timer_clk)
  );

  tbs_clock_gate u_done_gate (
    .clk         (branch_clk),
    .enable      (done_delay == 3'(FRAME_DONE_DELAY - 1)),
    .test_enable (scan_en),
    .gclk        (done_clk)
  );

  // ---------------------------------------------------------------- initial clear
  // Both histogram banks are zeroed after reset, one address of every macro
  // per cycle, while the event ports stay not ready.
  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr   <= '0;
    end else if (init_active) begin
      init_active <= init_addr != CLEAR_LAST;
      init_addr   <= init_addr + 9'd1;
    end
  end

  // ---------------------------------------------------------------- frame numbers
  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_running <= 1'b0;
      next_frame    <= '0;
      open_frame    <= '0;
      closed_frame  <= '0;
    end else begin
      frame_running <= frame_open || !frame_close;
      if (frame_open) begin
        open_frame <= next_frame;
        next_frame <= next_frame + 8'd1;
      end
      if (frame_close) begin
        closed_frame <= open_frame;
      end
    end
  end

  // ---------------------------------------------------------------- frame done
  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= done_delay == 3'(FRAME_DONE_DELAY - 1);
      if (frame_close) begin
        done_delay <= 3'd1;
      end else if (done_delay == 3'(FRAME_DONE_DELAY - 1)) begin
        done_delay <= '0;
      end else if (done_delay != 3'd0) begin
        done_delay <= done_delay + 3'd1;
      end
    end
  end

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_bank        <= 1'b0;
      done_frame       <= '0;
      done_m           <= '0;
      done_stored      <= '0;
      done_overflow    <= '0;
      done_merge_drops <= '0;
    end else begin
      done_bank        <= closed_frame[0];
      done_frame       <= closed_frame;
      done_m           <= frame_m;
      done_stored      <= frame_stored;
      done_overflow    <= frame_overflow;
      done_merge_drops <= frame_merge_drops;
    end
  end

  // ---------------------------------------------------------------- frame timeout
  // legal_leave trails the grant by one cycle and the merge checks the last
  // two cycles itself, so timeout_due is raised two cycles early: it is high
  // from the cycle timeout*256 after the last legal grant.
  assign timeout_units = frame_timeout - 16'd1;
  assign timer_restart = legal_leave || !frame_running;
  assign timer_last    = (timer[23:8] == timeout_units) && (timer[7:0] == 8'd253);

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer       <= '0;
      timeout_due <= 1'b0;
    end else if (timer_restart || frame_close) begin
      timer       <= '0;
      timeout_due <= 1'b0;
    end else begin
      timer       <= timer + 24'd1;
      timeout_due <= timer_last;
    end
  end

endmodule
