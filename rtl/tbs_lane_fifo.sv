// ============================================================================
// tbs_lane_fifo.sv  Skid FIFO of one event lane
// ============================================================================

module tbs_lane_fifo #(
  parameter int FIFO_DEPTH = 8,
  parameter int TAG_BITS   = 6,
  parameter int LANE       = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       ev_valid,
  output logic                       ev_ready,
  input  logic [31:0]                ev_data,
  output logic                       accepted,
  output logic                       accepted_legal,
  output logic                       accepted_wrap,
  input  logic [7:0]                 reference,
  input  logic                       reference_live,
  input  logic [TAG_BITS-1:0]        tag_plain,
  input  logic [TAG_BITS-1:0]        tag_wrapped,

  input  logic                       applied_enable,
  input  logic                       apply_waiting,
  input  logic                       frame_enable,
  input  logic                       frame_open,
  input  logic                       init_active,

  output logic                       head_valid,
  output logic                       head_legal,
  output logic [7:0]                 head_shot,
  output logic [20:0]                head_time,
  output logic [TAG_BITS-1:0]        head_tag,
  input  logic                       pop
);

  localparam int ENTRY_BITS = TAG_BITS + 30;

  logic                                 branch_clk;
  logic [FIFO_DEPTH-1:0]                entry_clk;
  logic [FIFO_DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [FIFO_DEPTH-1:0]                write_select;
  logic [FIFO_DEPTH-1:0]                read_select;
  logic [3:0]                           count;
  logic                                 discard;
  logic                                 push;
  logic                                 in_legal;
  logic [TAG_BITS-1:0]                  in_tag;
  logic [ENTRY_BITS-1:0]                in_entry;
  logic [ENTRY_BITS-1:0]                head_entry;
  logic [ENTRY_BITS-1:0]                second_entry;
  logic [ENTRY_BITS-1:0]                after_head;
  logic [ENTRY_BITS-1:0]                head_next;

  logic                                 discard_next;
  logic [3:0]                           count_kept;
  logic                                 ready_if_pop;
  logic                                 ready_if_kept;

  // ---------------------------------------------------------------- clock gates
  tbs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (ev_valid || head_valid),
    .test_enable (scan_en),
    .gclk        (branch_clk)
  );

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : entry_gate
    tbs_clock_gate u_entry_gate (
      .clk         (branch_clk),
      .enable      (push && write_select[slot]),
      .test_enable (scan_en),
      .gclk        (entry_clk[slot])
    );
  end

  // ---------------------------------------------------------------- write side
  // The beam field is replaced by a legal flag, since a legal event's beam
  // equals the lane number. Each entry also keeps the order tag of its edge.
  assign push     = ev_valid && ev_ready && !discard;
  assign in_legal = (ev_data[31:29] == 3'(LANE)) && (ev_data[28:21] < 8'd200);

  assign accepted       = push;
  assign accepted_legal = in_legal;
  assign accepted_wrap  = push && in_legal && reference_live && (ev_data[28:21] < reference);
  assign in_tag         = accepted_wrap ? tag_wrapped : tag_plain;

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : entry_store
    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= in_entry;
      end
    end

    assign entry[slot] = stored;
  end

  // ---------------------------------------------------------------- head register
  // The merge works from a registered copy of the oldest entry, so its grant
  // path starts at a flop and not behind the read multiplexer.
  always_comb begin
    second_entry = '0;
    for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
      second_entry = second_entry | (entry[slot] & {ENTRY_BITS{read_select[(slot + FIFO_DEPTH - 1) % FIFO_DEPTH]}});
    end
  end

  assign in_entry   = {in_tag, in_legal, ev_data[28:0]};
  assign after_head = (count == 4'd1) ? in_entry : second_entry;
  assign head_next  = pop ? after_head : (head_valid ? head_entry : in_entry);

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_entry <= '0;
    end else begin
      head_entry <= head_next;
    end
  end

  assign head_tag   = head_entry[ENTRY_BITS-1:30];
  assign head_legal = head_entry[29];
  assign head_shot  = head_entry[28:21];
  assign head_time  = head_entry[20:0];

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= FIFO_DEPTH'(1);
      read_select  <= FIFO_DEPTH'(1);
      count        <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
      count      <= count_kept - 4'(pop);
      head_valid <= (count_kept - 4'(pop)) != 4'd0;
    end
  end

  // ---------------------------------------------------------------- ready
  // The ready register looks at the count after this edge. Pop arrives late
  // from the merge, so both outcomes are prepared and pop picks one.
  assign count_kept    = count + 4'(push);
  assign ready_if_pop  = (count_kept - 4'd1) < 4'(FIFO_DEPTH);
  assign ready_if_kept = count_kept < 4'(FIFO_DEPTH);

  // Frame open copies the applied enable into the frame copy at this edge.
  // While an APPLY waits for its mark, events are kept, because the APPLY
  // may enable the lane for them.
  assign discard_next = !applied_enable && !(frame_open ? applied_enable : frame_enable) && !apply_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ready <= 1'b0;
      discard  <= 1'b0;
    end else begin
      ev_ready <= !init_active && (discard_next || (pop ? ready_if_pop : ready_if_kept));
      discard  <= !init_active && discard_next;
    end
  end

endmodule
