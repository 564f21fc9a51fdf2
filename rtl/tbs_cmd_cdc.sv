// ============================================================================
// tbs_cmd_cdc.sv  Command FIFO from cmd_clk to clk
// ============================================================================

module tbs_cmd_cdc (
  input  logic        cmd_clk,
  input  logic        rst_link_wr_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,

  input  logic        clk,
  input  logic        rst_link_rd_n,
  input  logic        scan_en,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data
);

  localparam int DEPTH = 4;

  logic                   write_strobe;
  logic [2:0]             write_binary;
  logic [2:0]             write_binary_next;
  logic [2:0]             write_gray;
  logic [2:0]             write_gray_next;
  logic [2:0]             write_gray_after;
  logic [2:0]             read_gray_synced;
  logic                   read_running_synced;
  logic                   full_next;
  logic                   write_pointer_clk;
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0][31:0] entry;

  logic                   read_strobe;
  logic [2:0]             read_binary;
  logic [2:0]             read_binary_next;
  logic [2:0]             read_gray;
  logic [2:0]             write_gray_synced;
  logic                   read_pointer_clk;
  logic                   read_running;
  logic                   running_clk;

  // ---------------------------------------------------------------- write side
  assign write_strobe      = cmd_valid & cmd_ready;
  assign write_binary_next = write_binary + 3'd1;
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  tbs_clock_gate u_write_pointer_gate (
    .clk         (cmd_clk),
    .enable      (write_strobe),
    .test_enable (scan_en),
    .gclk        (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_link_wr_n) begin
    if (!rst_link_wr_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
    end
  end

  // FIFO entries
  for (genvar i = 0; i < DEPTH; i++) begin : entry_storage
    assign entry_write[i] = write_strobe & (write_binary[1:0] == 2'(i));

    tbs_clock_gate u_entry_gate (
      .clk         (cmd_clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    logic [31:0] stored;

    always_ff @(posedge entry_clk[i] or negedge rst_link_wr_n) begin
      if (!rst_link_wr_n) begin
        stored <= '0;
      end else begin
        stored <= cmd_data;
      end
    end

    assign entry[i] = stored;
  end

  // room and reset handshake
  tbs_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clk   (cmd_clk),
    .rst_n (rst_link_wr_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // cmd_ready waits for the clk side to leave reset as well.
  tbs_sync #(.WIDTH(1)) u_read_running_sync (
    .clk   (cmd_clk),
    .rst_n (rst_link_wr_n),
    .d     (read_running),
    .q     (read_running_synced)
  );

  assign write_gray_after = write_strobe ? write_gray_next : write_gray;
  assign full_next        = write_gray_after == {~read_gray_synced[2:1], read_gray_synced[0]};

  always_ff @(posedge cmd_clk or negedge rst_link_wr_n) begin
    if (!rst_link_wr_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= read_running_synced & ~full_next;
    end
  end

  // ---------------------------------------------------------------- read side
  // The flag is clocked only until it sets, once after each reset.
  tbs_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (~read_running),
    .test_enable (scan_en),
    .gclk        (running_clk)
  );

  always_ff @(posedge running_clk or negedge rst_link_rd_n) begin
    if (!rst_link_rd_n) begin
      read_running <= 1'b0;
    end else begin
      read_running <= 1'b1;
    end
  end

  tbs_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_link_rd_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign word_valid       = read_gray != write_gray_synced;
  assign read_strobe      = word_valid & word_ready;
  assign read_binary_next = read_binary + 3'd1;

  tbs_clock_gate u_read_pointer_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .gclk        (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge rst_link_rd_n) begin
    if (!rst_link_rd_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Entries cross without a synchronizer. The entry under the read pointer was
  // written two or more clk edges before word_valid showed it, so it is stable.
  assign word_data = entry[read_binary[1:0]];

endmodule
