// ============================================================================
// tbs_downlink.sv  Packet arbiter, status queue and downlink output
// ============================================================================

module tbs_downlink (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       done_frame,
  input  logic [11:0]      done_stored,
  input  logic [11:0]      done_overflow,
  input  logic [7:0]       done_merge_drops,
  input  logic [3:0]       search_apply_count,
  input  logic [5:0]       search_cmd_errors,

  input  logic             status_push,
  input  logic [11:0]      status_cut,

  input  logic             packet_valid,
  input  logic [63:0]      packet_data,
  output logic             packet_ready,

  output logic             dl_valid,
  output logic [63:0]      dl_data,
  input  logic             dl_ready
);

  logic             branch_clk;
  logic [1:0]       queue_count;
  logic [1:0][63:0] queue_data;
  logic             skid_valid;
  logic [63:0]      skid_data;

  logic             queue_pop;
  logic             queue_take;
  logic [63:0]      status_word;

  logic             in_valid;
  logic             in_fire;
  logic [63:0]      in_data;
  logic             out_free;

  // ---------------------------------------------------------------- branch gate
  tbs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (dl_valid || skid_valid || (queue_count != 2'd0) || packet_valid || status_push),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  // ---------------------------------------------------------------- status word
  assign status_word = {2'b10, done_frame, search_apply_count, done_stored, done_overflow,
                        status_cut, done_merge_drops, search_cmd_errors};

  // ---------------------------------------------------------------- status queue
  // A status pushed into a full queue is dropped unless the head leaves in the
  // same cycle.
  assign queue_pop  = (queue_count != 2'd0) && !skid_valid;
  assign queue_take = status_push && ((queue_count != 2'd2) || queue_pop);

  logic head_clk;
  logic tail_clk;
  logic head_write;
  logic tail_write;

  assign head_write = queue_pop || (queue_take && (queue_count == 2'd0));
  assign tail_write = queue_take && (queue_count == (queue_pop ? 2'd2 : 2'd1));

  tbs_clock_gate u_head_gate (
    .clk         (branch_clk),
    .enable      (head_write),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  tbs_clock_gate u_tail_gate (
    .clk         (branch_clk),
    .enable      (tail_write),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_data[0] <= '0;
    end else if (queue_pop && (queue_count == 2'd2)) begin
      queue_data[0] <= queue_data[1];
    end else begin
      queue_data[0] <= status_word;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_data[1] <= '0;
    end else begin
      queue_data[1] <= status_word;
    end
  end

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count - 2'(queue_pop) + 2'(queue_take);
    end
  end

  // ---------------------------------------------------------------- arbiter
  assign in_valid     = (queue_count != 2'd0) || packet_valid;
  assign in_data      = (queue_count != 2'd0) ? queue_data[0] : packet_data;
  assign in_fire      = in_valid && !skid_valid;
  assign packet_ready = !skid_valid && (queue_count == 2'd0);

  // ---------------------------------------------------------------- skid buffer
  logic skid_clk;

  tbs_clock_gate u_skid_gate (
    .clk         (branch_clk),
    .enable      (in_fire),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

  // ---------------------------------------------------------------- output register
  // dl_ready arrives late in the cycle. It steers only the hold multiplexers of
  // the output register and the skid flag, never a clock gate enable.
  logic out_clk;

  assign out_free = !dl_valid || dl_ready;

  tbs_clock_gate u_out_gate (
    .clk         (branch_clk),
    .enable      (skid_valid || in_valid),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_data <= '0;
    end else if (out_free) begin
      dl_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      dl_valid   <= skid_valid || in_fire;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || in_fire;
    end
  end

endmodule
