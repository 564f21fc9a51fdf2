// ============================================================================
// gate_compare_tb.sv  RTL and netlist side by side on random traffic
// ============================================================================

`timescale 1ns / 1ps

module gate_compare_tb;

  localparam real CLK_NS        = 8.695;
  localparam real CMD_NS        = 20.0;
  localparam int  CYCLES        = 12000;
  localparam int  SHOT_CYCLES   = 9;
  localparam int  REPORT_LIMIT  = 20;

  logic         clk       = 1'b0;
  logic         cmd_clk   = 1'b0;
  logic         rst_n     = 1'b1;
  logic         cmd_rst_n = 1'b1;
  logic [5:0]   ev_valid  = '0;
  logic [191:0] ev_data   = '0;
  logic         dl_ready  = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [31:0]  cmd_data  = '0;

  logic [5:0]   rtl_ev_ready,  gate_ev_ready;
  logic         rtl_dl_valid,  gate_dl_valid;
  logic [63:0]  rtl_dl_data,   gate_dl_data;
  logic         rtl_cmd_ready, gate_cmd_ready;
  logic [7:0]   rtl_scan_out,  gate_scan_out;

  tbs rtl_dut (
    .clk (clk), .rst_n (rst_n), .cmd_clk (cmd_clk), .cmd_rst_n (cmd_rst_n),
    .ev_valid (ev_valid), .ev_ready (rtl_ev_ready), .ev_data (ev_data),
    .dl_valid (rtl_dl_valid), .dl_ready (dl_ready), .dl_data (rtl_dl_data),
    .cmd_valid (cmd_valid), .cmd_ready (rtl_cmd_ready), .cmd_data (cmd_data),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'h00), .scan_out (rtl_scan_out)
  );

  tbs_gates gate_dut (
    .clk (clk), .rst_n (rst_n), .cmd_clk (cmd_clk), .cmd_rst_n (cmd_rst_n),
    .ev_valid (ev_valid), .ev_ready (gate_ev_ready), .ev_data (ev_data),
    .dl_valid (gate_dl_valid), .dl_ready (dl_ready), .dl_data (gate_dl_data),
    .cmd_valid (cmd_valid), .cmd_ready (gate_cmd_ready), .cmd_data (cmd_data),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'h00), .scan_out (gate_scan_out)
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(CMD_NS / 2.0) cmd_clk = ~cmd_clk;
  end

  // ---------------------------------------------------------------- random source
  int unsigned state = 32'h2545_F491;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ---------------------------------------------------------------- comparison
  int cycle      = 0;
  int mismatches = 0;
  int packets    = 0;
  int accepted   = 0;
  int commands   = 0;

  task automatic differ(string name, logic [63:0] rtl_value, logic [63:0] gate_value);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("COMPARE mismatch cycle %0d %s rtl %h netlist %h", cycle, name, rtl_value, gate_value);
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle > 12) begin
      if (rtl_ev_ready !== gate_ev_ready)
        differ("ev_ready", 64'(rtl_ev_ready), 64'(gate_ev_ready));
      if (rtl_dl_valid !== gate_dl_valid)
        differ("dl_valid", 64'(rtl_dl_valid), 64'(gate_dl_valid));
      else if (rtl_dl_valid && rtl_dl_data !== gate_dl_data)
        differ("dl_data", rtl_dl_data, gate_dl_data);
      if (rtl_dl_valid && dl_ready)
        packets++;
      accepted += $countones(ev_valid & rtl_ev_ready);
    end

    // Shots rise every few cycles and wrap at 200, so frames close.
    dl_ready = (next_random() % 8) != 0;
    for (int lane = 0; lane < 6; lane++) begin
      if (!ev_valid[lane] || rtl_ev_ready[lane]) begin
        ev_valid[lane] = (next_random() % 4) == 0;
        ev_data[32*lane +: 32] = {3'(lane), 8'((cycle / SHOT_CYCLES) % 200), 21'(90 + next_random() % 48)};
      end
    end
  end

  always @(negedge cmd_clk) begin
    if (rst_n && cmd_rst_n && cycle > 12 && rtl_cmd_ready !== gate_cmd_ready)
      differ("cmd_ready", 64'(rtl_cmd_ready), 64'(gate_cmd_ready));
    if (!cmd_valid || rtl_cmd_ready) begin
      if (cmd_valid)
        commands++;
      cmd_valid = (next_random() % 64) == 0;
      case (next_random() % 6)
        0:       cmd_data = {1'b1, 4'd1, 3'd1, 21'd0, 3'(next_random() % 6)};
        1:       cmd_data = {1'b0, 6'd0, 4'(next_random() % 3), 21'(next_random() % 64)};
        2:       cmd_data = {1'b1, 4'd4, 3'd0, 24'd0};
        3:       cmd_data = {1'b1, 4'd5, 3'd0, 24'd0};
        4:       cmd_data = {1'b1, 4'd2, 3'd2, 24'd0};
        default: cmd_data = {1'b0, 31'(next_random())};
      endcase
    end
  end

  // The reset synchronizers start low in a two-state simulator, so the
  // resets are first released for a few cycles. Asserting them then gives
  // the falling edge that every asynchronous reset of the RTL waits for.
  initial begin
    #(8 * CLK_NS);
    rst_n = 1'b0;
    cmd_rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    cmd_rst_n = 1'b1;
    wait (cycle >= CYCLES);
    $display("COMPARE DONE cycles %0d accepted %0d packets %0d commands %0d mismatches %0d",
             cycle, accepted, packets, commands, mismatches);
    $finish;
  end

endmodule
