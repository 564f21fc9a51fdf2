// ============================================================================
// tbs_merge.sv  Round-robin merge of the six event lanes
// ============================================================================

module tbs_merge #(
  parameter int TAG_BITS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [5:0]       head_valid,
  input  logic [5:0]       head_legal,
  input  logic [5:0][7:0]  head_shot,
  input  logic [5:0][20:0] head_time,
  input  logic [5:0][TAG_BITS-1:0] head_tag,
  output logic [5:0]       pop,

  input  logic [TAG_BITS-1:0] merge_tag,
  input  logic [TAG_BITS-1:0] next_tag,
  input  logic             mark_waiting,
  input  logic             mark_command,
  input  logic             mark_close,
  output logic             mark_pass,

  input  logic [5:0]       applied_enable,
  input  logic [5:0]       frame_enable,
  input  logic             timeout_due,
  input  logic             init_active,

  output logic             frame_open,
  output logic             frame_close,
  output logic             legal_leave,
  output logic [7:0]       frame_merge_drops,

  output logic             out_valid,
  output logic             out_opens,
  output logic             out_closes,
  output logic             out_bank,
  output logic [2:0]       out_beam,
  output logic [7:0]       out_shot,
  output logic [20:0]      out_time
);

  localparam logic [8:0] HOLD_CYCLES = 9'd448;

  logic             branch_clk;
  logic             branch_enable;
  logic             grant_clk;
  logic             output_clk;
  logic             drops_clk;

  // merge state
  logic [5:0]       last_granted;
  logic             frame_mark;
  logic             frame_active;
  logic             frame_bank;
  logic             close_pending;
  logic [8:0]       hold_count;
  logic             legal_granted_before;

  // grant logic
  logic [5:0]       match_now;
  logic [5:0]       match_next;
  logic [5:0]       current;
  logic [5:0]       candidate;
  logic             exhausted;
  logic             frame_pass;
  logic             command_pass;
  logic             pass_through;
  logic             close_now;
  logic [5:0]       nearest;
  logic [5:0]       eligible;
  logic [5:0][5:0]  ahead;
  logic [5:0]       grant;
  logic [5:0]       head_legal_held;
  logic             would_close;
  logic             held;
  logic             granted_legal;
  logic             hold_active;
  logic             close_slot;
  logic             take;
  logic             take_legal;
  logic             opens;
  logic             closes;
  logic             timeout_close;
  logic [7:0]       granted_shot;
  logic [20:0]      granted_time;
  logic [2:0]       granted_lane;

  // merge output stage
  logic             grant_valid;
  logic             grant_legal;
  logic [2:0]       grant_lane;
  logic [7:0]       grant_shot;
  logic [20:0]      grant_time;
  logic             grant_bank;
  logic             lane_enabled;
  logic             keep;
  logic             drop;
  logic [7:0]       merge_drops;

  // ---------------------------------------------------------------- clock gates
  assign branch_enable = (|head_valid) || close_pending || mark_waiting || timeout_due
                      || (hold_count != 9'd0) || grant_valid || frame_open || frame_close
                      || out_valid || out_opens || out_closes;

  tbs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  tbs_clock_gate u_grant_gate (
    .clk         (branch_clk),
    .enable      (|head_valid),
    .test_enable (scan_en),
    .gclk        (grant_clk)
  );

  tbs_clock_gate u_output_gate (
    .clk         (branch_clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  tbs_clock_gate u_drops_gate (
    .clk         (branch_clk),
    .enable      (grant_valid || frame_close),
    .test_enable (scan_en),
    .gclk        (drops_clk)
  );

  // ---------------------------------------------------------------- segments
  // Only heads of the current segment take part. Once none is left, the next
  // mark is passed in the same cycle and the next segment's heads take part
  // at once, which keeps one grant a cycle across marks. A CLOSE stops the
  // merge instead.
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      match_now[lane]  = head_valid[lane] && (head_tag[lane] == merge_tag);
      match_next[lane] = head_valid[lane] && (head_tag[lane] == next_tag);
    end
  end

  assign exhausted    = !(|match_now);
  assign frame_pass   = exhausted && mark_waiting && !mark_command && !close_pending;
  assign command_pass = exhausted && mark_waiting && mark_command && !close_pending;
  assign mark_pass    = frame_pass || command_pass;
  assign pass_through = frame_pass || (command_pass && !mark_close);
  assign current      = pass_through ? match_next : match_now;

  // ---------------------------------------------------------------- oldest shot
  // Within a segment the shots never fall, so the nearest legal head is the
  // one with the smallest shot.
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      candidate[lane] = current[lane] && head_legal[lane];
    end

    for (int lane = 0; lane < 6; lane++) begin
      nearest[lane] = candidate[lane];
      for (int other = 0; other < 6; other++) begin
        if (other != lane && candidate[other]) begin
          nearest[lane] = nearest[lane] && (head_shot[lane] <= head_shot[other]);
        end
      end
    end

    eligible = current & (~head_legal | nearest);
  end

  // ---------------------------------------------------------------- round robin
  // A lane is granted when it is eligible and no eligible lane comes before it
  // in the order that starts after the last grant. The order is decoded from
  // the last grant alone, so it is ready early.
  function automatic logic [5:0] ahead_mask(input int lane, input int other);
    logic [5:0] mask;
    for (int last = 0; last < 6; last++) begin
      mask[last] = ((other - last + 5) % 6) < ((lane - last + 5) % 6);
    end
    return mask;
  endfunction

  for (genvar lane = 0; lane < 6; lane++) begin : search_order
    for (genvar other = 0; other < 6; other++) begin : order_bit
      assign ahead[lane][other] = |(last_granted & ahead_mask(lane, other));
    end

    assign grant[lane] = eligible[lane] && !(|(eligible & ahead[lane]));
  end

  always_comb begin
    granted_shot = '0;
    granted_time = '0;
    granted_lane = '0;
    for (int lane = 0; lane < 6; lane++) begin
      granted_shot = granted_shot | (head_shot[lane] & {8{grant[lane]}});
      granted_time = granted_time | (head_time[lane] & {21{grant[lane]}});
      granted_lane = granted_lane | (3'(lane) & {3{grant[lane]}});
    end
  end

  // ---------------------------------------------------------------- close hold
  // After a frame mark the first legal head closes the frame, and it is held
  // back during the hold, while an illegal one still goes. A pending close
  // stops every grant until it is applied, which can be in the cycle in which
  // the merge passes the mark of its CLOSE.
  assign would_close   = (frame_mark || frame_pass) && frame_active;
  assign hold_active   = (hold_count != 9'd0) || init_active;
  assign close_now     = close_pending || (command_pass && mark_close);
  assign close_slot    = close_now && !hold_active;
  assign held          = hold_active && would_close;
  assign pop           = grant & ~head_legal_held & {6{!close_pending}};
  assign take          = |pop;
  assign take_legal    = |(pop & head_legal);
  assign granted_legal = |(grant & head_legal);

  assign head_legal_held = head_legal & {6{held}};

  assign opens  = take_legal && (frame_mark || frame_pass || !frame_active);
  assign closes = (take_legal && would_close) || (close_slot && frame_active);

  // The frame control raises timeout_due two cycles behind the legal events,
  // so it is ignored when a legal event left in this cycle or the one before.
  assign timeout_close = timeout_due && frame_active && !close_now
                      && !legal_granted_before && !take_legal;

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_granted         <= 6'b100000;
      frame_mark           <= 1'b0;
      frame_active         <= 1'b0;
      frame_bank           <= 1'b1;
      close_pending        <= 1'b0;
      hold_count           <= '0;
      legal_granted_before <= 1'b0;
    end else begin
      legal_granted_before <= take_legal;
      close_pending        <= (close_now && !close_slot) || timeout_close;

      if (take) begin
        last_granted <= pop;
      end

      if (opens) begin
        frame_mark <= 1'b0;
      end else if (frame_pass) begin
        frame_mark <= 1'b1;
      end

      if (opens) begin
        frame_active <= 1'b1;
        frame_bank   <= !frame_bank;
      end else if (closes) begin
        frame_active <= 1'b0;
      end

      if (closes) begin
        hold_count <= HOLD_CYCLES - 9'd1;
      end else if (hold_count != 9'd0) begin
        hold_count <= hold_count - 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------- merge output
  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      frame_open  <= 1'b0;
      frame_close <= 1'b0;
    end else begin
      grant_valid <= take;
      frame_open  <= opens;
      frame_close <= closes;
    end
  end

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_legal <= 1'b0;
      grant_lane  <= '0;
      grant_shot  <= '0;
      grant_time  <= '0;
      grant_bank  <= 1'b0;
    end else begin
      grant_legal <= granted_legal;
      grant_lane  <= granted_lane;
      grant_shot  <= granted_shot;
      grant_time  <= granted_time;
      grant_bank  <= opens ? !frame_bank : frame_bank;
    end
  end

  assign legal_leave = grant_valid && grant_legal;

  // ---------------------------------------------------------------- lane enable and drops
  // The opening event is checked against the applied set, which is the set
  // being copied into the frame copy at this edge.
  assign lane_enabled = frame_open ? applied_enable[grant_lane] : frame_enable[grant_lane];
  assign keep         = grant_valid && grant_legal && lane_enabled;
  assign drop         = grant_valid && !keep;

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_drops       <= '0;
      frame_merge_drops <= '0;
    end else if (frame_close) begin
      merge_drops       <= 8'(drop);
      frame_merge_drops <= merge_drops;
    end else if (drop && merge_drops != 8'hFF) begin
      merge_drops <= merge_drops + 8'd1;
    end
  end

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_opens  <= 1'b0;
      out_closes <= 1'b0;
    end else begin
      out_valid  <= keep;
      out_opens  <= frame_open;
      out_closes <= frame_close;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bank <= 1'b0;
      out_beam <= '0;
      out_shot <= '0;
      out_time <= '0;
    end else begin
      out_bank <= grant_bank;
      out_beam <= grant_lane;
      out_shot <= grant_shot;
      out_time <= grant_time;
    end
  end

endmodule
