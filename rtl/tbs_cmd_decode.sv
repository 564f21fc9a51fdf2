// ============================================================================
// tbs_cmd_decode.sv  Command packet decoder
// ============================================================================

module tbs_cmd_decode #(
  parameter int COMMAND_SLOTS = 4
) (
  input  logic        clk,
  input  logic        rst_link_rd_n,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,

  input  logic [2:0]  command_count,
  input  logic        apply_waiting,

  output logic [5:0]  window_write,
  output logic        thresh_write,
  output logic        control_write,
  output logic        command_apply,
  output logic        command_close,
  output logic [1:0]  command_errors,
  output logic [25:0] payload_first,
  output logic [15:0] payload_second
);

  localparam logic [3:0] TYPE_WINDOW  = 4'd1;
  localparam logic [3:0] TYPE_THRESH  = 4'd2;
  localparam logic [3:0] TYPE_CONTROL = 4'd3;
  localparam logic [3:0] TYPE_APPLY   = 4'd4;
  localparam logic [3:0] TYPE_CLOSE   = 4'd5;

  localparam logic [1:0] KIND_SKIP    = 2'd0;
  localparam logic [1:0] KIND_WINDOW  = 2'd1;
  localparam logic [1:0] KIND_THRESH  = 2'd2;
  localparam logic [1:0] KIND_CONTROL = 2'd3;

  logic        branch_clk;
  logic        branch_enable;
  logic        word_clk;
  logic        word_take;
  logic        state_clk;
  logic        first_clk;
  logic        second_clk;

  logic [31:0] word;
  logic        word_present;

  logic        in_packet;
  logic [2:0]  remaining;
  logic [1:0]  packet_kind;
  logic [2:0]  packet_beam;

  logic        header_word;
  logic        payload_word;
  logic        last_payload;
  logic [3:0]  header_type;
  logic [2:0]  header_length;
  logic [2:0]  header_beam;
  logic [1:0]  header_kind;
  logic        header_apply;
  logic        header_close;
  logic        header_error;
  logic        packet_cut;
  logic        first_write;
  logic        second_write;
  logic        pulse_active;
  logic        ordered_header;
  logic        ordered_decoded;
  logic        ordered_command;
  logic [2:0]  ordered_ahead;
  logic        apply_ahead;
  logic        staged_last;
  logic        staged_hold;
  logic        word_decode;

  logic [5:0]  decoded_window;
  logic        decoded_thresh;
  logic        decoded_control;
  logic        decoded_apply;
  logic        decoded_close;
  logic [1:0]  decoded_errors;

  logic [5:0]  window_write_next;
  logic        thresh_write_next;
  logic        control_write_next;
  logic        apply_write_next;
  logic        close_request_next;
  logic [1:0]  error_increment_next;

  // An APPLY, a CLOSE or a header with an error takes a mark slot in the
  // order unit, and words stop before the slots can run out. The last word
  // of a WINDOW, THRESH or CONTROL packet waits in the word stage while an
  // APPLY ahead of it has not taken effect, so the APPLY copies the staged
  // set as it stood when the APPLY was decoded.
  assign ordered_header  = header_word & (header_apply | header_close | header_error | packet_cut);
  assign ordered_decoded = decoded_apply | decoded_close | (|decoded_errors);
  assign ordered_command = command_apply | command_close | (|command_errors);
  assign ordered_ahead   = command_count + 3'(ordered_header) + 3'(ordered_decoded) + 3'(ordered_command);
  assign apply_ahead     = apply_waiting | decoded_apply | command_apply;
  assign staged_last     = word_present & ~word[31] & in_packet & (remaining == 3'd1) & (packet_kind != KIND_SKIP);
  assign staged_hold     = staged_last & apply_ahead;
  assign word_decode     = word_present & ~staged_hold;
  assign word_ready      = ~staged_hold & (ordered_ahead < 3'(COMMAND_SLOTS));
  assign word_take       = word_valid & word_ready;

  // ---------------------------------------------------------------- clock gates
  assign pulse_active = |{decoded_window, decoded_thresh, decoded_control, decoded_apply, decoded_close, decoded_errors,
                          window_write, thresh_write, control_write, command_apply, command_close, command_errors};
  assign branch_enable = word_valid | word_present | pulse_active;

  tbs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  tbs_clock_gate u_word_gate (
    .clk         (branch_clk),
    .enable      (word_take),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  tbs_clock_gate u_state_gate (
    .clk         (branch_clk),
    .enable      (word_decode),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  tbs_clock_gate u_first_gate (
    .clk         (branch_clk),
    .enable      (first_write),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  tbs_clock_gate u_second_gate (
    .clk         (branch_clk),
    .enable      (second_write),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  // ---------------------------------------------------------------- word capture
  always_ff @(posedge word_clk or negedge rst_link_rd_n) begin
    if (!rst_link_rd_n) begin
      word <= '0;
    end else begin
      word <= word_data;
    end
  end

  always_ff @(posedge branch_clk or negedge rst_link_rd_n) begin
    if (!rst_link_rd_n) begin
      word_present <= 1'b0;
    end else begin
      word_present <= word_take | staged_hold;
    end
  end

  // ---------------------------------------------------------------- header decode
  assign header_type   = word[30:27];
  assign header_length = word[26:24];
  assign header_beam   = word[2:0];

  always_comb begin
    header_kind = KIND_SKIP;
    if (header_type == TYPE_WINDOW && header_length == 3'd1 && header_beam < 3'd6) begin
      header_kind = KIND_WINDOW;
    end
    if (header_type == TYPE_THRESH && header_length == 3'd2) begin
      header_kind = KIND_THRESH;
    end
    if (header_type == TYPE_CONTROL && header_length == 3'd1) begin
      header_kind = KIND_CONTROL;
    end
  end

  assign header_apply = header_type == TYPE_APPLY && header_length == 3'd0;
  assign header_close = header_type == TYPE_CLOSE && header_length == 3'd0;

  assign header_word  = word_decode & word[31];
  assign payload_word = word_decode & ~word[31] & in_packet;
  assign last_payload = payload_word & (remaining == 3'd1);

  // ---------------------------------------------------------------- packet state
  always_ff @(posedge state_clk or negedge rst_link_rd_n) begin
    if (!rst_link_rd_n) begin
      in_packet   <= 1'b0;
      remaining   <= '0;
      packet_kind <= KIND_SKIP;
      packet_beam <= '0;
    end else if (header_word) begin
      in_packet   <= header_length != 3'd0;
      remaining   <= header_length;
      packet_kind <= header_kind;
      packet_beam <= header_beam;
    end else if (payload_word) begin
      in_packet   <= ~last_payload;
      remaining   <= remaining - 3'd1;
    end
  end

  // payload slots
  assign first_write  = payload_word & (packet_kind == KIND_WINDOW || packet_kind == KIND_CONTROL || (packet_kind == KIND_THRESH && remaining == 3'd2));
  assign second_write = payload_word & packet_kind == KIND_THRESH & remaining == 3'd1;

  always_ff @(posedge first_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      payload_first <= '0;
    end else begin
      payload_first <= word[25:0];
    end
  end

  always_ff @(posedge second_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      payload_second <= '0;
    end else begin
      payload_second <= word[15:0];
    end
  end

  // ---------------------------------------------------------------- commit pulses
  // Errors count when the header shows them, so a bad header that also cuts
  // a packet counts two.
  assign packet_cut   = header_word & in_packet;
  assign header_error = header_word & header_kind == KIND_SKIP & ~header_apply & ~header_close;

  always_comb begin
    for (int beam = 0; beam < 6; beam++) begin
      window_write_next[beam] = last_payload & packet_kind == KIND_WINDOW & packet_beam == 3'(beam);
    end
  end

  assign thresh_write_next    = last_payload & packet_kind == KIND_THRESH;
  assign control_write_next   = last_payload & packet_kind == KIND_CONTROL;
  assign apply_write_next     = header_word & header_apply;
  assign close_request_next   = header_word & header_close;
  assign error_increment_next = 2'(packet_cut) + 2'(header_error);

  always_ff @(posedge branch_clk or negedge rst_link_rd_n) begin
    if (!rst_link_rd_n) begin
      decoded_window  <= '0;
      decoded_thresh  <= 1'b0;
      decoded_control <= 1'b0;
      decoded_apply   <= 1'b0;
      decoded_close   <= 1'b0;
      decoded_errors  <= '0;
    end else begin
      decoded_window  <= window_write_next;
      decoded_thresh  <= thresh_write_next;
      decoded_control <= control_write_next;
      decoded_apply   <= apply_write_next;
      decoded_close   <= close_request_next;
      decoded_errors  <= error_increment_next;
    end
  end

  // ---------------------------------------------------------------- core-side outputs
  // cmd_rst_n clears the decoded pulses at any instant, so they are retimed
  // on rst_core_n before they reach the configuration gates. A flop that meets
  // the reset edge then settles within the cycle, and its payload is stable.
  always_ff @(posedge branch_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      window_write   <= '0;
      thresh_write   <= 1'b0;
      control_write  <= 1'b0;
      command_apply  <= 1'b0;
      command_close  <= 1'b0;
      command_errors <= '0;
    end else begin
      window_write   <= decoded_window;
      thresh_write   <= decoded_thresh;
      control_write  <= decoded_control;
      command_apply  <= decoded_apply;
      command_close  <= decoded_close;
      command_errors <= decoded_errors;
    end
  end

endmodule
