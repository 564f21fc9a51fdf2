// ============================================================================
// tbs.sv  Fecamp-TBS telemetry band selector top level
// ============================================================================

module tbs #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_clk,
  input  logic         cmd_rst_n,

  input  logic [5:0]   ev_valid,
  output logic [5:0]   ev_ready,
  input  logic [191:0] ev_data,

  output logic         dl_valid,
  input  logic         dl_ready,
  output logic [63:0]  dl_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Every event in the lanes and every command slot can start a segment of
  // its own, and the tags must tell all of them and the current one apart.
  localparam int COMMAND_SLOTS = 4;
  localparam int TAG_BITS      = $clog2(6 * FIFO_DEPTH + COMMAND_SLOTS + 1);

  // ---------------------------------------------------------------- memory nets
  logic [0:3]       hist_a_clk;
  logic [0:3]       hist_a_men;
  logic [0:3][8:0]  hist_a_addr;
  logic [0:3][31:0] hist_a_dout;
  logic [0:3]       hist_b_clk;
  logic [0:3]       hist_b_men;
  logic [0:3][8:0]  hist_b_addr;
  logic [0:3][31:0] hist_b_din;

  logic [0:3]       event_clk;
  logic [0:3]       event_men;
  logic [0:3]       event_wen;
  logic [0:3]       event_ren;
  logic [0:3][8:0]  event_addr;
  logic [0:3][63:0] event_din;
  logic [0:3][63:0] event_bm;
  logic [0:3][63:0] event_dout;

  // ---------------------------------------------------------------- unit nets
  logic             rst_core_n;
  logic             rst_link_rd_n;
  logic             rst_link_wr_n;
  logic             link_arst_n;

  logic             word_valid;
  logic             word_ready;
  logic [31:0]      word_data;

  logic [5:0]       window_write;
  logic             thresh_write;
  logic             control_write;
  logic             command_apply;
  logic             command_close;
  logic [1:0]       command_errors;
  logic [2:0]       command_count;
  logic             apply_waiting;
  logic             apply_write;
  logic [1:0]       error_increment;
  logic [25:0]      payload_first;
  logic [15:0]      payload_second;

  logic [5:0]       applied_enable;
  logic [5:0]       frame_enable;
  logic [5:0][20:0] frame_start;
  logic [5:0][3:0]  frame_shift;
  logic [15:0]      frame_timeout;
  logic [4:0][7:0]  search_k;
  logic [3:0]       search_guard;
  logic [5:0][3:0]  search_shift;
  logic [3:0]       search_apply_count;
  logic [5:0]       search_cmd_errors;

  logic [5:0]       head_valid;
  logic [5:0]       head_legal;
  logic [5:0][7:0]  head_shot;
  logic [5:0][20:0] head_time;
  logic [5:0][TAG_BITS-1:0] head_tag;
  logic [5:0]       pop;

  logic [5:0]       accepted;
  logic [5:0]       accepted_legal;
  logic [5:0][7:0]  accepted_shot;
  logic [5:0]       accepted_wrap;
  logic [7:0]       reference;
  logic             reference_live;
  logic [TAG_BITS-1:0] tag_plain;
  logic [TAG_BITS-1:0] tag_wrapped;
  logic [TAG_BITS-1:0] merge_tag;
  logic [TAG_BITS-1:0] next_tag;
  logic             mark_waiting;
  logic             mark_command;
  logic             mark_close;
  logic             mark_pass;

  logic             init_active;
  logic [8:0]       init_addr;

  logic             frame_open;
  logic             frame_close;
  logic             legal_leave;
  logic             timeout_due;
  logic [7:0]       frame_merge_drops;

  logic             merge_valid;
  logic             merge_opens;
  logic             merge_closes;
  logic             merge_bank;
  logic [2:0]       merge_beam;
  logic [7:0]       merge_shot;
  logic [20:0]      merge_time;

  logic             binned_valid;
  logic             binned_opens;
  logic             binned_closes;
  logic             binned_bank;
  logic [2:0]       binned_beam;
  logic [7:0]       binned_shot;
  logic [15:0]      binned_offset;
  logic [7:0]       binned_bin;
  logic [5:0][15:0] frame_m;

  logic             frame_done;
  logic             done_bank;
  logic [7:0]       done_frame;
  logic [5:0][15:0] done_m;
  logic [11:0]      done_stored;
  logic [11:0]      done_overflow;
  logic [7:0]       done_merge_drops;
  logic [11:0]      frame_stored;
  logic [11:0]      frame_overflow;

  logic             search_rd_en;
  logic [8:0]       search_rd_addr;
  logic             search_bank;
  logic [63:0]      search_rd_data;

  logic             replay_rd_en;
  logic [9:0]       replay_rd_addr;
  logic             replay_bank;
  logic [63:0]      replay_rd_data;

  logic             flag_valid;
  logic [2:0]       flag_beam;
  logic [5:0]       flag_word;
  logic [3:0][4:0]  flag_bits;

  logic             bands_ready;
  logic [5:0][2:0]  band_count;
  logic [2:0]       band_read_beam;
  logic [3:0][7:0]  band_read_first;
  logic [3:0][7:0]  band_read_last;

  logic             packet_valid;
  logic [63:0]      packet_data;
  logic             packet_ready;
  logic             status_push;
  logic [11:0]      status_cut;

  // ---------------------------------------------------------------- resets
  assign link_arst_n = rst_n && cmd_rst_n;

  tbs_reset_sync u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .arst_n    (rst_n),
    .rst_n_out (rst_core_n)
  );

  tbs_reset_sync u_link_read_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .arst_n    (link_arst_n),
    .rst_n_out (rst_link_rd_n)
  );

  tbs_reset_sync u_link_write_reset (
    .clk       (cmd_clk),
    .test_mode (test_mode),
    .arst_n    (link_arst_n),
    .rst_n_out (rst_link_wr_n)
  );

  // The scan chains are stitched in the flow, so the outputs stay low here.
  assign scan_out = '0;

  // ---------------------------------------------------------------- command path
  tbs_cmd_cdc u_cmd_cdc (
    .cmd_clk       (cmd_clk),
    .rst_link_wr_n (rst_link_wr_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .clk           (clk),
    .rst_link_rd_n (rst_link_rd_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data)
  );

  tbs_cmd_decode #(
    .COMMAND_SLOTS (COMMAND_SLOTS)
  ) u_cmd_decode (
    .clk             (clk),
    .rst_link_rd_n   (rst_link_rd_n),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .command_count   (command_count),
    .apply_waiting   (apply_waiting),
    .window_write    (window_write),
    .thresh_write    (thresh_write),
    .control_write   (control_write),
    .command_apply   (command_apply),
    .command_close   (command_close),
    .command_errors  (command_errors),
    .payload_first   (payload_first),
    .payload_second  (payload_second)
  );

  tbs_config u_config (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .window_write       (window_write),
    .thresh_write       (thresh_write),
    .control_write      (control_write),
    .apply_write        (apply_write),
    .error_increment    (error_increment),
    .payload_first      (payload_first),
    .payload_second     (payload_second),
    .frame_open         (frame_open),
    .frame_close        (frame_close),
    .applied_enable     (applied_enable),
    .frame_enable       (frame_enable),
    .frame_start        (frame_start),
    .frame_shift        (frame_shift),
    .frame_timeout      (frame_timeout),
    .search_k           (search_k),
    .search_guard       (search_guard),
    .search_shift       (search_shift),
    .search_apply_count (search_apply_count),
    .search_cmd_errors  (search_cmd_errors)
  );

  // ---------------------------------------------------------------- event lanes
  for (genvar lane = 0; lane < 6; lane++) begin : lane_fifo
    assign accepted_shot[lane] = ev_data[32*lane+21 +: 8];

    tbs_lane_fifo #(
      .FIFO_DEPTH (FIFO_DEPTH),
      .TAG_BITS   (TAG_BITS),
      .LANE       (lane)
    ) u_fifo (
      .clk            (clk),
      .rst_n          (rst_core_n),
      .scan_en        (scan_en),
      .ev_valid       (ev_valid[lane]),
      .ev_ready       (ev_ready[lane]),
      .ev_data        (ev_data[32*lane +: 32]),
      .accepted       (accepted[lane]),
      .accepted_legal (accepted_legal[lane]),
      .accepted_wrap  (accepted_wrap[lane]),
      .reference      (reference),
      .reference_live (reference_live),
      .tag_plain      (tag_plain),
      .tag_wrapped    (tag_wrapped),
      .applied_enable (applied_enable[lane]),
      .apply_waiting  (apply_waiting),
      .frame_enable   (frame_enable[lane]),
      .frame_open     (frame_open),
      .init_active    (init_active),
      .head_valid     (head_valid[lane]),
      .head_legal     (head_legal[lane]),
      .head_shot      (head_shot[lane]),
      .head_time      (head_time[lane]),
      .head_tag       (head_tag[lane]),
      .pop            (pop[lane])
    );
  end

  // ---------------------------------------------------------------- order marks
  tbs_order #(
    .TAG_BITS      (TAG_BITS),
    .COMMAND_SLOTS (COMMAND_SLOTS)
  ) u_order (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .accepted        (accepted),
    .accepted_legal  (accepted_legal),
    .accepted_wrap   (accepted_wrap),
    .accepted_shot   (accepted_shot),
    .reference       (reference),
    .reference_live  (reference_live),
    .tag_plain       (tag_plain),
    .tag_wrapped     (tag_wrapped),
    .command_apply   (command_apply),
    .command_close   (command_close),
    .command_errors  (command_errors),
    .command_count   (command_count),
    .apply_waiting   (apply_waiting),
    .merge_tag       (merge_tag),
    .next_tag        (next_tag),
    .mark_waiting    (mark_waiting),
    .mark_command    (mark_command),
    .mark_close      (mark_close),
    .mark_pass       (mark_pass),
    .apply_write     (apply_write),
    .error_increment (error_increment)
  );

  // ---------------------------------------------------------------- merge
  tbs_merge #(
    .TAG_BITS (TAG_BITS)
  ) u_merge (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_legal        (head_legal),
    .head_shot         (head_shot),
    .head_time         (head_time),
    .head_tag          (head_tag),
    .pop               (pop),
    .merge_tag         (merge_tag),
    .next_tag          (next_tag),
    .mark_waiting      (mark_waiting),
    .mark_command      (mark_command),
    .mark_close        (mark_close),
    .mark_pass         (mark_pass),
    .applied_enable    (applied_enable),
    .frame_enable      (frame_enable),
    .timeout_due       (timeout_due),
    .init_active       (init_active),
    .frame_open        (frame_open),
    .frame_close       (frame_close),
    .legal_leave       (legal_leave),
    .frame_merge_drops (frame_merge_drops),
    .out_valid         (merge_valid),
    .out_opens         (merge_opens),
    .out_closes        (merge_closes),
    .out_bank          (merge_bank),
    .out_beam          (merge_beam),
    .out_shot          (merge_shot),
    .out_time          (merge_time)
  );

  // ---------------------------------------------------------------- window
  tbs_window u_window (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .in_valid    (merge_valid),
    .in_opens    (merge_opens),
    .in_closes   (merge_closes),
    .in_bank     (merge_bank),
    .in_beam     (merge_beam),
    .in_shot     (merge_shot),
    .in_time     (merge_time),
    .frame_start (frame_start),
    .frame_shift (frame_shift),
    .out_valid   (binned_valid),
    .out_opens   (binned_opens),
    .out_closes  (binned_closes),
    .out_bank    (binned_bank),
    .out_beam    (binned_beam),
    .out_shot    (binned_shot),
    .out_offset  (binned_offset),
    .out_bin     (binned_bin),
    .frame_m     (frame_m)
  );

  // ---------------------------------------------------------------- frame control
  tbs_frame_ctrl u_frame_ctrl (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .frame_open        (frame_open),
    .frame_close       (frame_close),
    .legal_leave       (legal_leave),
    .frame_timeout     (frame_timeout),
    .timeout_due       (timeout_due),
    .init_active       (init_active),
    .init_addr         (init_addr),
    .frame_m           (frame_m),
    .frame_stored      (frame_stored),
    .frame_overflow    (frame_overflow),
    .frame_merge_drops (frame_merge_drops),
    .frame_done        (frame_done),
    .done_bank         (done_bank),
    .done_frame        (done_frame),
    .done_m            (done_m),
    .done_stored       (done_stored),
    .done_overflow     (done_overflow),
    .done_merge_drops  (done_merge_drops)
  );

  // ---------------------------------------------------------------- histogram
  tbs_hist u_hist (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .in_valid       (binned_valid),
    .in_bank        (binned_bank),
    .in_beam        (binned_beam),
    .in_bin         (binned_bin),
    .init_active    (init_active),
    .init_addr      (init_addr),
    .frame_close    (frame_close),
    .frame_done     (frame_done),
    .done_bank      (done_bank),
    .search_rd_en   (search_rd_en),
    .search_rd_addr (search_rd_addr),
    .search_bank    (search_bank),
    .search_rd_data (search_rd_data),
    .hist_a_clk     (hist_a_clk),
    .hist_a_men     (hist_a_men),
    .hist_a_addr    (hist_a_addr),
    .hist_a_dout    (hist_a_dout),
    .hist_b_clk     (hist_b_clk),
    .hist_b_men     (hist_b_men),
    .hist_b_addr    (hist_b_addr),
    .hist_b_din     (hist_b_din)
  );

  // ---------------------------------------------------------------- event buffer
  tbs_event_buf u_event_buf (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .in_valid       (binned_valid),
    .in_opens       (binned_opens),
    .in_closes      (binned_closes),
    .in_bank        (binned_bank),
    .in_beam        (binned_beam),
    .in_shot        (binned_shot),
    .in_offset      (binned_offset),
    .replay_rd_en   (replay_rd_en),
    .replay_rd_addr (replay_rd_addr),
    .replay_bank    (replay_bank),
    .replay_rd_data (replay_rd_data),
    .frame_stored   (frame_stored),
    .frame_overflow (frame_overflow),
    .event_clk      (event_clk),
    .event_men      (event_men),
    .event_wen      (event_wen),
    .event_ren      (event_ren),
    .event_addr     (event_addr),
    .event_din      (event_din),
    .event_bm       (event_bm),
    .event_dout     (event_dout)
  );

  // ---------------------------------------------------------------- search and bands
  tbs_search u_search (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .frame_done     (frame_done),
    .done_bank      (done_bank),
    .done_m         (done_m),
    .search_k       (search_k),
    .search_rd_en   (search_rd_en),
    .search_rd_addr (search_rd_addr),
    .search_bank    (search_bank),
    .search_rd_data (search_rd_data),
    .flag_valid     (flag_valid),
    .flag_beam      (flag_beam),
    .flag_word      (flag_word),
    .flag_bits      (flag_bits)
  );

  tbs_band u_band (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .search_guard    (search_guard),
    .flag_valid      (flag_valid),
    .flag_beam       (flag_beam),
    .flag_word       (flag_word),
    .flag_bits       (flag_bits),
    .bands_ready     (bands_ready),
    .band_count      (band_count),
    .band_read_beam  (band_read_beam),
    .band_read_first (band_read_first),
    .band_read_last  (band_read_last)
  );

  // ---------------------------------------------------------------- replay and downlink
  tbs_replay u_replay (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .frame_close     (frame_close),
    .frame_done      (frame_done),
    .done_bank       (done_bank),
    .done_frame      (done_frame),
    .done_m          (done_m),
    .done_stored     (done_stored),
    .search_shift    (search_shift),
    .bands_ready     (bands_ready),
    .band_count      (band_count),
    .band_read_beam  (band_read_beam),
    .band_read_first (band_read_first),
    .band_read_last  (band_read_last),
    .replay_rd_en    (replay_rd_en),
    .replay_rd_addr  (replay_rd_addr),
    .replay_bank     (replay_bank),
    .replay_rd_data  (replay_rd_data),
    .packet_valid    (packet_valid),
    .packet_data     (packet_data),
    .packet_ready    (packet_ready),
    .status_push     (status_push),
    .status_cut      (status_cut)
  );

  tbs_downlink u_downlink (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .done_frame         (done_frame),
    .done_stored        (done_stored),
    .done_overflow      (done_overflow),
    .done_merge_drops   (done_merge_drops),
    .search_apply_count (search_apply_count),
    .search_cmd_errors  (search_cmd_errors),
    .status_push        (status_push),
    .status_cut         (status_cut),
    .packet_valid       (packet_valid),
    .packet_data        (packet_data),
    .packet_ready       (packet_ready),
    .dl_valid           (dl_valid),
    .dl_data            (dl_data),
    .dl_ready           (dl_ready)
  );

  // ---------------------------------------------------------------- histogram macros
  tbs_hist_ram u_hist_ram [0:3] (
    .a_clk  (hist_a_clk),
    .a_men  (hist_a_men),
    .a_addr (hist_a_addr),
    .a_dout (hist_a_dout),
    .b_clk  (hist_b_clk),
    .b_men  (hist_b_men),
    .b_addr (hist_b_addr),
    .b_din  (hist_b_din)
  );

  // ---------------------------------------------------------------- event macros
  tbs_event_ram u_event_ram [0:3] (
    .clk  (event_clk),
    .men  (event_men),
    .wen  (event_wen),
    .ren  (event_ren),
    .addr (event_addr),
    .din  (event_din),
    .bm   (event_bm),
    .dout (event_dout)
  );

endmodule
