// ============================================================================
// tbs_isqrt.sv  Pipelined floor square root of a 20-bit integer
// ============================================================================

module tbs_isqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] radicand,
  output logic [7:0]  root_high,
  output logic [9:0]  root
);

  // ---------------------------------------------------------------- one root bit
  // Restoring digit recurrence. The remainder never exceeds twice the partial
  // root and is kept one bit wider than the root in each stage register.
  function automatic logic [20:0] step(input logic [10:0] remainder,
                                       input logic [9:0]  partial,
                                       input logic [1:0]  pair);
    logic [12:0] trial_remainder;
    logic [12:0] trial;
    logic [10:0] difference;
    trial_remainder = {remainder, pair};
    trial           = {1'b0, partial, 2'b01};
    difference      = trial_remainder[10:0] - trial[10:0];
    if (trial_remainder >= trial) begin
      step = {difference, partial[8:0], 1'b1};
    end else begin
      step = {trial_remainder[10:0], partial[8:0], 1'b0};
    end
  endfunction

  // ---------------------------------------------------------------- stage 1, bits 9 to 6
  logic [10:0] remainder_a;
  logic [9:0]  partial_a;
  logic [20:0] next_a;
  logic [4:0]  stage1_remainder;
  logic [3:0]  stage1_root;
  logic [11:0] stage1_pairs;

  always_comb begin
    remainder_a = '0;
    partial_a   = '0;
    for (int i = 9; i >= 6; i--) begin
      next_a      = step(remainder_a, partial_a, radicand[2*i +: 2]);
      remainder_a = next_a[20:10];
      partial_a   = next_a[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_remainder <= '0;
      stage1_root      <= '0;
      stage1_pairs     <= '0;
    end else begin
      stage1_remainder <= remainder_a[4:0];
      stage1_root      <= partial_a[3:0];
      stage1_pairs     <= radicand[11:0];
    end
  end

  // ---------------------------------------------------------------- stage 2, bits 5 and 4
  logic [10:0] remainder_b;
  logic [9:0]  partial_b;
  logic [20:0] next_b;
  logic [6:0]  stage2_remainder;
  logic [5:0]  stage2_root;
  logic [7:0]  stage2_pairs;

  always_comb begin
    remainder_b = {6'd0, stage1_remainder};
    partial_b   = {6'd0, stage1_root};
    for (int i = 5; i >= 4; i--) begin
      next_b      = step(remainder_b, partial_b, stage1_pairs[2*i +: 2]);
      remainder_b = next_b[20:10];
      partial_b   = next_b[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_remainder <= '0;
      stage2_root      <= '0;
      stage2_pairs     <= '0;
    end else begin
      stage2_remainder <= remainder_b[6:0];
      stage2_root      <= partial_b[5:0];
      stage2_pairs     <= stage1_pairs[7:0];
    end
  end

  // ---------------------------------------------------------------- stage 3, bits 3 and 2
  logic [10:0] remainder_c;
  logic [9:0]  partial_c;
  logic [20:0] next_c;
  logic [8:0]  stage3_remainder;
  logic [7:0]  stage3_root;
  logic [3:0]  stage3_pairs;

  always_comb begin
    remainder_c = {4'd0, stage2_remainder};
    partial_c   = {4'd0, stage2_root};
    for (int i = 3; i >= 2; i--) begin
      next_c      = step(remainder_c, partial_c, stage2_pairs[2*i +: 2]);
      remainder_c = next_c[20:10];
      partial_c   = next_c[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_remainder <= '0;
      stage3_root      <= '0;
      stage3_pairs     <= '0;
    end else begin
      stage3_remainder <= remainder_c[8:0];
      stage3_root      <= partial_c[7:0];
      stage3_pairs     <= stage2_pairs[3:0];
    end
  end

  assign root_high = stage3_root;

  // ---------------------------------------------------------------- stage 4, bits 1 and 0
  logic [10:0] remainder_d;
  logic [9:0]  partial_d;
  logic [20:0] next_d;

  always_comb begin
    remainder_d = {2'd0, stage3_remainder};
    partial_d   = {2'd0, stage3_root};
    for (int i = 1; i >= 0; i--) begin
      next_d      = step(remainder_d, partial_d, stage3_pairs[2*i +: 2]);
      remainder_d = next_d[20:10];
      partial_d   = next_d[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root <= '0;
    end else begin
      root <= partial_d;
    end
  end

endmodule
