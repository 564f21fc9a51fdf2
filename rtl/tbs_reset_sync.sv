// ============================================================================
// tbs_reset_sync.sv  Reset synchronizer with test-mode bypass
// ============================================================================

module tbs_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic arst_n,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan takes the reset straight from the port so the chains can control it.
  assign rst_n_out = test_mode ? arst_n : second_stage;

endmodule
