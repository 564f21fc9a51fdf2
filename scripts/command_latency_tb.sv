// ============================================================================
// command_latency_tb.sv  Mark and effect edges of ordered commands
// ============================================================================

`timescale 1ns/1ps

module command_latency_tb;
  logic         clk       = 1'b0;
  logic         cmd_clk   = 1'b0;
  logic         rst_n     = 1'b1;
  logic         cmd_rst_n = 1'b1;
  logic [5:0]   ev_valid  = '0;
  logic [5:0]   ev_ready;
  logic [191:0] ev_data   = '0;
  logic         dl_valid;
  logic         dl_ready  = 1'b1;
  logic [63:0]  dl_data;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [31:0]  cmd_data  = '0;
  logic [7:0]   scan_out;

  longint       core_edges  = 0;
  longint       accept_edge = 0;
  int           samples     = 0;

  tbs dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_data   (ev_data),
    .dl_valid  (dl_valid),
    .dl_ready  (dl_ready),
    .dl_data   (dl_data),
    .cmd_clk   (cmd_clk),
    .cmd_rst_n (cmd_rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------- clocks
  always #4.3475 clk = ~clk;

  initial begin
    #3.1;
    forever #10.0 cmd_clk = ~cmd_clk;
  end

  // ---------------------------------------------------------------- edges
  // The mark is placed at the edge that samples a command pulse of the
  // order unit, and the command acts at the edge of its pass cycle.
  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (dut.u_order.command_mark)
      $display("MARK %0d", core_edges + 1 - accept_edge);
    if (dut.u_order.apply_write) begin
      $display("EFFECT %0d", core_edges + 1 - accept_edge);
      samples <= samples + 1;
    end
  end

  task automatic send(input logic [31:0] word);
    @(negedge cmd_clk);
    cmd_valid = 1'b1;
    cmd_data  = word;
    do @(posedge cmd_clk); while (!cmd_ready);
    accept_edge = core_edges;
    #1 cmd_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------- APPLY at spread phases
  // Both resets fall after time zero, so that every asynchronous reset
  // branch runs.
  initial begin
    #20;
    rst_n     = 1'b0;
    cmd_rst_n = 1'b0;
    #200;
    rst_n     = 1'b1;
    cmd_rst_n = 1'b1;
    #6000;
    for (int n = 0; n < 80; n++) begin
      send(32'hA000_0000);
      #(400.0 + 0.731 * n);
    end
    #400;
    $display("SAMPLES %0d", samples);
    $finish;
  end
endmodule
