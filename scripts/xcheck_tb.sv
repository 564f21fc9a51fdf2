// ============================================================================
// xcheck_tb.sv  Four-state reset check of the netlist in Icarus
// ============================================================================

`timescale 1ns / 10ps

module xcheck_tb;

  localparam real CLK_NS     = 8.695;
  localparam real CMD_NS     = 20.0;
  localparam int  LIMIT      = 20;
  localparam int  CLEAR_WAIT = 2000;

  logic         clk       = 1'b0;
  logic         cmd_clk   = 1'b0;
  logic         rst_n     = 1'b1;
  logic         cmd_rst_n = 1'b1;
  logic [5:0]   ev_valid  = '0;
  logic [191:0] ev_data   = '0;
  logic [5:0]   ev_ready;
  logic         dl_valid;
  logic [63:0]  dl_data;
  logic         cmd_valid = 1'b0;
  logic [31:0]  cmd_data  = '0;
  logic         cmd_ready;
  logic [7:0]   scan_out;

  tbs dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_clk   (cmd_clk),
    .cmd_rst_n (cmd_rst_n),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_data   (ev_data),
    .dl_valid  (dl_valid),
    .dl_ready  (1'b1),
    .dl_data   (dl_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(CMD_NS / 2.0) cmd_clk = ~cmd_clk;
  end

  // ---------------------------------------------------------------- checks
  // Outputs are judged at the falling edges, once a reset has been asserted.
  bit armed = 1'b0;
  int unknowns = 0;
  int packets = 0;
  int status_packets = 0;

  task automatic unknown(string name, logic [63:0] value);
    unknowns++;
    if (unknowns <= LIMIT)
      $display("XCHECK unknown %s = %h at %0.1f ns", name, value, $realtime);
  endtask

  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown(ev_ready))
        unknown("ev_ready", 64'(ev_ready));
      if ($isunknown(dl_valid))
        unknown("dl_valid", 64'(dl_valid));
      if (dl_valid === 1'b1) begin
        packets++;
        if ($isunknown(dl_data))
          unknown("dl_data", dl_data);
        else if (dl_data[63:62] == 2'b10)
          status_packets++;
      end
    end
  end

  always @(negedge cmd_clk) begin
    if (armed && $isunknown(cmd_ready))
      unknown("cmd_ready", 64'(cmd_ready));
  end

  // ---------------------------------------------------------------- stimulus
  logic [31:0] command_words [$];
  logic        command_ready = 1'b0;

  // Ready comes from a register, so its value at a falling edge is the one
  // that the next rising edge sees.
  always @(negedge cmd_clk) begin
    if (cmd_valid && command_ready && cmd_rst_n && rst_n)
      void'(command_words.pop_front());
    cmd_valid = command_words.size() > 0;
    cmd_data  = cmd_valid ? command_words[0] : '0;
    command_ready = cmd_ready === 1'b1;
  end

  task automatic send_event(int lane, int shot, int time_tag);
    logic ready;
    ev_data[32*lane +: 32] = {3'(lane), 8'(shot), 21'(time_tag)};
    ev_valid[lane] = 1'b1;
    do begin
      ready = ev_ready[lane] === 1'b1;
      @(negedge clk);
    end while (!ready);
    ev_valid[lane] = 1'b0;
  endtask

  task automatic wait_ready();
    int cycles = 0;
    while (ev_ready !== 6'h3F && cycles < CLEAR_WAIT) begin
      @(negedge clk);
      cycles++;
    end
    if (ev_ready !== 6'h3F)
      $display("XCHECK stall ev_ready = %b after %0d cycles", ev_ready, cycles);
  endtask

  task automatic frame(int shots);
    for (int shot = 0; shot < shots; shot++) begin
      send_event(0, shot, 100 + (shot % 7));
      send_event(1, shot, 60 + (shot % 3));
      send_event(1, shot, 200 + shot);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    cmd_rst_n = 1'b0;
    @(negedge clk);
    armed = 1'b1;
    #200;
    rst_n = 1'b1;
    cmd_rst_n = 1'b1;
    wait_ready();

    // a frame closed by a wrap, a second by a close command
    frame(40);
    frame(25);
    command_words.push_back({1'b1, 4'd5, 3'd0, 24'd0});
    repeat (3000) @(negedge clk);

    // each reset alone
    cmd_rst_n = 1'b0;
    #100;
    cmd_rst_n = 1'b1;
    repeat (200) @(negedge clk);
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    wait_ready();
    frame(10);
    command_words.push_back({1'b1, 4'd5, 3'd0, 24'd0});
    repeat (1500) @(negedge clk);

    $display("XCHECK DONE unknowns %0d packets %0d status %0d", unknowns, packets, status_packets);
    $finish;
  end

  initial begin
    #2.0e5;
    $display("XCHECK TIMEOUT");
    $finish;
  end

endmodule
