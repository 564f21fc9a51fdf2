// ============================================================================
// tbs_order.sv  Frame and command marks in acceptance order
// ============================================================================

module tbs_order #(
  parameter int TAG_BITS      = 6,
  parameter int COMMAND_SLOTS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [5:0]          accepted,
  input  logic [5:0]          accepted_legal,
  input  logic [5:0]          accepted_wrap,
  input  logic [5:0][7:0]     accepted_shot,
  output logic [7:0]          reference,
  output logic                reference_live,
  output logic [TAG_BITS-1:0] tag_plain,
  output logic [TAG_BITS-1:0] tag_wrapped,

  input  logic                command_apply,
  input  logic                command_close,
  input  logic [1:0]          command_errors,
  output logic [2:0]          command_count,
  output logic                apply_waiting,

  output logic [TAG_BITS-1:0] merge_tag,
  output logic [TAG_BITS-1:0] next_tag,
  output logic                mark_waiting,
  output logic                mark_command,
  output logic                mark_close,
  input  logic                mark_pass,

  output logic                apply_write,
  output logic [1:0]          error_increment
);

  localparam int SLOT_BITS = $clog2(COMMAND_SLOTS);

  logic                     branch_clk;
  logic                     branch_enable;
  logic                     merge_clk;
  logic [COMMAND_SLOTS-1:0] slot_clk;

  logic [TAG_BITS-1:0]      port_tag;
  logic [TAG_BITS-1:0]      port_tag_one;
  logic [TAG_BITS-1:0]      port_tag_two;
  logic                     reference_valid;

  logic                     command_mark;
  logic                     frame_mark;
  logic [5:0]               legal_accept;
  logic [5:0]               highest;
  logic [7:0]               highest_shot;

  logic [SLOT_BITS-1:0]     write_slot;
  logic [SLOT_BITS-1:0]     read_slot;
  logic [COMMAND_SLOTS-1:0][TAG_BITS-1:0] slot_tag;
  logic [COMMAND_SLOTS-1:0] slot_apply;
  logic [COMMAND_SLOTS-1:0] slot_close;
  logic [COMMAND_SLOTS-1:0][1:0] slot_errors;
  logic [COMMAND_SLOTS-1:0] slot_full;
  logic                     pass_command;

  // ---------------------------------------------------------------- clock gates
  // The port reference and the port tag change with the event inputs of the
  // same edge. An enable gathered from all six lanes misses the branch gate's
  // early clock, so these 15 registers stay on the root clock.
  assign command_mark  = command_apply | command_close | (|command_errors);
  assign branch_enable = command_mark | mark_waiting;

  tbs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  tbs_clock_gate u_merge_gate (
    .clk         (branch_clk),
    .enable      (mark_pass),
    .test_enable (scan_en),
    .gclk        (merge_clk)
  );

  // ---------------------------------------------------------------- frame marks
  // A command mark at this edge comes first, so the close of a CLOSE is seen
  // by the wrap test of the events accepted with it. Each lane makes the wrap
  // test of its own event and picks its tag, so no lane waits for the others.
  assign legal_accept   = accepted & accepted_legal;
  assign reference_live = reference_valid & ~command_close;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      highest[lane] = legal_accept[lane];
      for (int other = 0; other < 6; other++) begin
        if (other < lane) begin
          highest[lane] = highest[lane] && !(legal_accept[other] && (accepted_shot[other] >= accepted_shot[lane]));
        end else if (other > lane) begin
          highest[lane] = highest[lane] && !(legal_accept[other] && (accepted_shot[other] > accepted_shot[lane]));
        end
      end
    end
  end

  always_comb begin
    highest_shot = '0;
    for (int lane = 0; lane < 6; lane++) begin
      highest_shot = highest_shot | (accepted_shot[lane] & {8{highest[lane]}});
    end
  end

  // The wrap test comes late from the event inputs, so both tags are formed
  // ahead from registers and the wrap only selects one.
  assign port_tag_one = port_tag + TAG_BITS'(1);
  assign port_tag_two = port_tag + TAG_BITS'(2);
  assign tag_plain    = command_mark ? port_tag_one : port_tag;
  assign tag_wrapped  = command_mark ? port_tag_two : port_tag_one;
  assign frame_mark   = |accepted_wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference       <= '0;
      reference_valid <= 1'b0;
    end else if (|legal_accept) begin
      reference       <= highest_shot;
      reference_valid <= 1'b1;
    end else if (command_close) begin
      reference_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_tag <= '0;
    end else begin
      port_tag <= frame_mark ? tag_wrapped : tag_plain;
    end
  end

  // ---------------------------------------------------------------- command marks
  // The decoder stops taking words before the slots run out, so a mark
  // always finds a free slot.
  for (genvar slot = 0; slot < COMMAND_SLOTS; slot++) begin : command_slot
    tbs_clock_gate u_slot_gate (
      .clk         (branch_clk),
      .enable      (command_mark && (write_slot == SLOT_BITS'(slot))),
      .test_enable (scan_en),
      .gclk        (slot_clk[slot])
    );

    logic [TAG_BITS-1:0] tag;
    logic                apply;
    logic                close;
    logic [1:0]          errors;

    always_ff @(posedge slot_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        tag    <= '0;
        apply  <= 1'b0;
        close  <= 1'b0;
        errors <= '0;
      end else begin
        tag    <= port_tag_one;
        apply  <= command_apply;
        close  <= command_close;
        errors <= command_errors;
      end
    end

    assign slot_tag[slot]    = tag;
    assign slot_apply[slot]  = apply;
    assign slot_close[slot]  = close;
    assign slot_errors[slot] = errors;
  end

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot    <= '0;
      read_slot     <= '0;
      command_count <= '0;
      slot_full     <= '0;
    end else begin
      if (command_mark) begin
        write_slot <= write_slot + SLOT_BITS'(1);
      end
      if (pass_command) begin
        read_slot <= read_slot + SLOT_BITS'(1);
      end
      command_count <= command_count + 3'(command_mark) - 3'(pass_command);
      for (int slot = 0; slot < COMMAND_SLOTS; slot++) begin
        if (command_mark && (write_slot == SLOT_BITS'(slot))) begin
          slot_full[slot] <= 1'b1;
        end else if (pass_command && (read_slot == SLOT_BITS'(slot))) begin
          slot_full[slot] <= 1'b0;
        end
      end
    end
  end

  assign apply_waiting = |(slot_full & slot_apply);

  // ---------------------------------------------------------------- merge side
  // A command takes effect in the cycle in which the merge passes its mark,
  // so an event granted in that cycle already sees it.
  assign mark_waiting = merge_tag != port_tag;
  assign mark_command = slot_full[read_slot] && (slot_tag[read_slot] == next_tag);
  assign mark_close   = mark_command && slot_close[read_slot];
  assign pass_command = mark_pass && mark_command;

  assign apply_write     = pass_command && slot_apply[read_slot];
  assign error_increment = pass_command ? slot_errors[read_slot] : 2'd0;

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_tag <= '0;
      next_tag  <= TAG_BITS'(1);
    end else begin
      merge_tag <= next_tag;
      next_tag  <= next_tag + TAG_BITS'(1);
    end
  end

endmodule
