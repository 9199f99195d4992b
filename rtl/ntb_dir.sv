// One direction of the bridge: window stage, translation cache, PTT, stall queue, ATS ports and memory test.
module ntb_dir #(
  parameter int PTT_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_hdr,
  input  logic [31:0]  rx_sb,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_hdr,
  output logic [31:0]  tx_sb,
  output logic         ats_tx_valid,
  input  logic         ats_tx_ready,
  output logic [127:0] ats_tx_msg,
  input  logic         ats_rx_valid,
  output logic         ats_rx_ready,
  input  logic [127:0] ats_rx_msg,
  input  logic [5:0]   shift,
  input  logic         win_req,
  input  logic         win_write,
  input  logic [9:0]   win_index,
  input  logic [127:0] win_wdata,
  output logic         win_done,
  output logic [127:0] win_rdata,
  output logic         ready,
  output logic         inval_queue_full,
  output logic [6:0]   ptt_used,
  output logic [7:0]   queue_used,
  output logic         event_accepted,
  output logic         event_hit,
  output logic         event_miss,
  output logic         event_error,
  output logic         event_invalidation,
  output logic         event_drop,
  input  logic [3:0]   mbist_start,
  output logic [3:0]   mbist_group_done,
  output logic [22:0]  mbist_macro_done,
  output logic [22:0]  mbist_macro_fail
);

  import ntb_pkg::*;

  // STAGE TOKENS
  // Each stage register from A to C3 carries what occupies it: a header or one of the slots.
  localparam int TOKEN_HEADER = 0;
  localparam int TOKEN_LOOKUP = 1;
  localparam int TOKEN_FILL = 2;
  localparam int TOKEN_READ = 3;
  localparam int TOKEN_CLEAR = 4;
  localparam int TOKEN_CLEAR_ALL = 5;
  localparam int TOKEN_WINDOW = 6;
  localparam int TOKEN_LAST = 7;

  logic [7:0] token_a;
  logic [7:0] token_w1;
  logic [7:0] token_w2;
  logic [7:0] token_w3;
  logic [7:0] token_c1;
  logic [7:0] token_c2;
  logic [7:0] token_c3;

  // SCRUB, READY AND EPOCH
  logic       scrub;
  logic [7:0] scrub_set;
  logic [3:0] epoch;
  logic       running;

  ntb_scrub u_scrub (
    .clk        (clk),
    .rst        (rst),
    .mbist_mode (mbist_mode),
    .scrub      (scrub),
    .scrub_set  (scrub_set),
    .ready      (ready),
    .epoch      (epoch)
  );

  assign running = ready & ~mbist_mode;

  // SLOTS
  logic slot_next;
  logic grant_read;
  logic grant_clear_all;
  logic grant_window;
  logic slot_read;
  logic slot_clear;
  logic slot_clear_all;
  logic slot_window;
  logic slot_fill;
  logic slot_last;
  logic read_available;
  logic clear_all_available;
  logic clear_all_last;
  logic window_pending;
  logic fill_valid;
  logic fill_consume;

  ntb_slot_arbiter u_arbiter (
    .clk                 (clk),
    .rst                 (rst),
    .ready               (ready),
    .running             (running),
    .read_available      (read_available),
    .clear_all_available (clear_all_available),
    .clear_all_last      (clear_all_last),
    .window_pending      (window_pending),
    .fill_valid          (fill_valid),
    .fill_consume        (fill_consume),
    .slot_next           (slot_next),
    .grant_read          (grant_read),
    .grant_clear_all     (grant_clear_all),
    .grant_window        (grant_window),
    .slot_read           (slot_read),
    .slot_clear          (slot_clear),
    .slot_clear_all      (slot_clear_all),
    .slot_window         (slot_window),
    .slot_fill           (slot_fill),
    .slot_last           (slot_last)
  );

  // INGRESS
  logic         accept;
  logic [127:0] a_header;
  logic [31:0]  a_sideband;
  logic [7:0]   queue_stored;

  ntb_ingress #(
    .PTT_ENTRIES (PTT_ENTRIES)
  ) u_ingress (
    .clk          (clk),
    .rst          (rst),
    .running      (running),
    .slot_next    (slot_next),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_hdr       (rx_hdr),
    .rx_sb        (rx_sb),
    .accept       (accept),
    .a_header     (a_header),
    .a_sideband   (a_sideband),
    .header_at_a  (token_a[TOKEN_HEADER]),
    .header_at_t  (token_c3[TOKEN_HEADER]),
    .queue_stored (queue_stored),
    .ptt_used     (ptt_used)
  );

  // TOKEN PIPELINE
  logic [2:0] w3_error;
  logic       w3_lookup;

  assign w3_lookup = token_w3[TOKEN_HEADER] & (w3_error == ERROR_NONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      token_a <= '0;
      token_w1 <= '0;
      token_w2 <= '0;
      token_w3 <= '0;
      token_c1 <= '0;
      token_c2 <= '0;
      token_c3 <= '0;
    end
    else begin
      token_a <= {slot_last, slot_window, slot_clear_all, slot_clear, slot_read, slot_fill, 1'b0, accept};
      token_w1 <= token_a;
      token_w2 <= token_w1;
      token_w3 <= token_w2;
      token_c1 <= token_w3 | {6'd0, w3_lookup, 1'b0};
      token_c2 <= token_c1;
      token_c3 <= token_c2;
    end
  end

  // WINDOW STAGE
  logic [127:0] w3_header;
  logic [31:0]  w3_sideband;
  logic [7:0]   w3_target;
  logic [81:0]  w3_key;
  logic         win_bist_ce;
  logic         win_bist_we;
  logic [7:0]   win_bist_addr;
  logic         win_bist_data;
  logic         win_bist_check;
  logic         win_bist_expect;
  logic         win_bist_clear;
  logic [3:0]   win_bist_fail;

  ntb_window u_window (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .shift          (shift),
    .a_lookup       (token_a[TOKEN_HEADER]),
    .a_window       (token_a[TOKEN_WINDOW]),
    .a_header       (a_header),
    .a_sideband     (a_sideband),
    .win_req        (win_req),
    .win_write      (win_write),
    .win_index      (win_index),
    .win_wdata      (win_wdata),
    .win_done       (win_done),
    .win_rdata      (win_rdata),
    .window_pending (window_pending),
    .window_grant   (grant_window),
    .scrub          (scrub),
    .scrub_set      (scrub_set),
    .w3_header      (w3_header),
    .w3_sideband    (w3_sideband),
    .w3_error       (w3_error),
    .w3_target      (w3_target),
    .w3_key         (w3_key),
    .bist_ce        (win_bist_ce),
    .bist_we        (win_bist_we),
    .bist_addr      (win_bist_addr),
    .bist_data      (win_bist_data),
    .bist_check     (win_bist_check),
    .bist_expect    (win_bist_expect),
    .bist_clear     (win_bist_clear),
    .bist_fail      (win_bist_fail)
  );

  // INVALIDATION QUEUE
  logic        inval_valid;
  logic        inval_global;
  logic [4:0]  inval_itag;
  logic [81:0] inval_key;
  logic [2:0]  inval_count;
  logic [81:0] inval_head_key;
  logic [7:0]  clear_all_set;
  logic        inval_pop;

  ntb_inval_queue u_inval_queue (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .push                (inval_valid),
    .push_global         (inval_global),
    .push_key            (inval_key),
    .count               (inval_count),
    .full                (inval_queue_full),
    .read_available      (read_available),
    .clear_all_available (clear_all_available),
    .clear_all_last      (clear_all_last),
    .grant_read          (grant_read),
    .grant_clear_all     (grant_clear_all),
    .w3_read             (token_w3[TOKEN_READ]),
    .w3_clear_all        (token_w3[TOKEN_CLEAR_ALL]),
    .w3_last             (token_w3[TOKEN_LAST]),
    .head_key            (inval_head_key),
    .clear_all_set       (clear_all_set),
    .pop                 (inval_pop)
  );

  // C1 TO C3
  logic [73:0]  w3_key_tag;
  logic [73:0]  c1_key_tag;
  logic [127:0] c3_header;
  logic [31:0]  c3_sideband;
  logic [2:0]   c3_error;
  logic [7:0]   c3_target;

  assign w3_key_tag = token_w3[TOKEN_READ] ? inval_head_key[81:8] : w3_key[81:8];

  ntb_header_pipe u_header_pipe (
    .clk         (clk),
    .w3_header   (w3_header),
    .w3_sideband (w3_sideband),
    .w3_error    (w3_error),
    .w3_target   (w3_target),
    .w3_key_tag  (w3_key_tag),
    .c1_key_tag  (c1_key_tag),
    .c3_header   (c3_header),
    .c3_sideband (c3_sideband),
    .c3_error    (c3_error),
    .c3_target   (c3_target)
  );

  // CACHE
  logic [81:0] fill_key;
  logic [7:0]  fill_candidate;
  logic [44:0] fill_result;
  logic        fill_stale;
  logic        fill_write;
  logic [2:0]  fill_way;
  logic [7:0]  c3_candidate;
  logic        hit_any;
  logic [44:0] hit_result;
  logic        low_bist_ce;
  logic        low_bist_we;
  logic [7:0]  low_bist_addr;
  logic        low_bist_data;
  logic        low_bist_check;
  logic        low_bist_expect;
  logic        low_bist_clear;
  logic        high_bist_ce;
  logic        high_bist_we;
  logic [7:0]  high_bist_addr;
  logic        high_bist_data;
  logic        high_bist_check;
  logic        high_bist_expect;
  logic        high_bist_clear;
  logic [7:0]  tag_bist_fail;
  logic [7:0]  data_bist_fail;

  // A fill whose entry is stale when it reaches C1 is dropped, and its slot stays empty.
  assign fill_consume = token_w3[TOKEN_FILL];
  assign fill_write = fill_consume & ~fill_stale;

  ntb_cache u_cache (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .mbist_mode       (mbist_mode),
    .read             (token_w3[TOKEN_HEADER] | token_w3[TOKEN_READ]),
    .read_set         (token_w3[TOKEN_READ] ? inval_head_key[7:0] : w3_key[7:0]),
    .fill             (fill_write),
    .fill_key         (fill_key),
    .fill_result      (fill_result),
    .fill_candidate   (fill_candidate),
    .fill_way         (fill_way),
    .clear            (token_w3[TOKEN_CLEAR]),
    .clear_all        (scrub | token_w3[TOKEN_CLEAR_ALL]),
    .clear_all_set    (scrub ? scrub_set : clear_all_set),
    .c1_key_tag       (c1_key_tag),
    .c3_candidate     (c3_candidate),
    .hit_any          (hit_any),
    .hit_result       (hit_result),
    .low_bist_ce      (low_bist_ce),
    .low_bist_we      (low_bist_we),
    .low_bist_addr    (low_bist_addr),
    .low_bist_data    (low_bist_data),
    .low_bist_check   (low_bist_check),
    .low_bist_expect  (low_bist_expect),
    .low_bist_clear   (low_bist_clear),
    .high_bist_ce     (high_bist_ce),
    .high_bist_we     (high_bist_we),
    .high_bist_addr   (high_bist_addr),
    .high_bist_data   (high_bist_data),
    .high_bist_check  (high_bist_check),
    .high_bist_expect (high_bist_expect),
    .high_bist_clear  (high_bist_clear),
    .tag_bist_fail    (tag_bist_fail),
    .data_bist_fail   (data_bist_fail)
  );

  // PTT
  logic [5:0]  c3_index;
  logic [36:0] c3_identity;
  logic [7:0]  enqueue_position;
  logic [5:0]  head_index;
  logic [1:0][PTT_ENTRIES-1:0] head_select;
  logic        head_wait;
  logic [7:0]  head_position;
  logic        head_leave;
  logic [PTT_ENTRIES-1:0] has_result_vector;
  logic        head_failed;
  logic [44:0] head_result;
  logic [36:0] head_identity;
  logic        completion_valid;
  logic        completion_current;
  logic [PTT_ENTRIES-1:0] completion_select;
  logic        completion_success;
  logic [44:0] completion_result;
  logic        completion_drop;
  logic        stale_waiting_any;
  logic        request_ready;
  logic        request_pick;
  logic        request_valid;
  logic [5:0]  request_index;
  logic [81:0] request_key;

  ntb_ptt #(
    .PTT_ENTRIES (PTT_ENTRIES)
  ) u_ptt (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .w3_key             (w3_key),
    .c2_lookup          (token_c2[TOKEN_LOOKUP]),
    .c3_lookup          (token_c3[TOKEN_LOOKUP]),
    .c3_hit             (hit_any),
    .c3_candidate       (c3_candidate),
    .enqueue_position   (enqueue_position),
    .c3_index           (c3_index),
    .c3_identity        (c3_identity),
    .head_index         (head_index),
    .head_select        (head_select),
    .head_position      (head_position),
    .head_leave         (head_leave & head_wait),
    .has_result_vector  (has_result_vector),
    .head_failed        (head_failed),
    .head_result        (head_result),
    .head_identity      (head_identity),
    .completion_valid   (completion_valid),
    .completion_current (completion_current),
    .completion_select  (completion_select),
    .completion_success (completion_success),
    .completion_result  (completion_result),
    .completion_drop    (completion_drop),
    .inval_valid        (inval_valid),
    .inval_global       (inval_global),
    .inval_key          (inval_key),
    .stale_waiting_any  (stale_waiting_any),
    .request_ready      (request_ready),
    .request_pick       (request_pick),
    .request_valid      (request_valid),
    .request_index      (request_index),
    .request_key        (request_key),
    .fill_valid         (fill_valid),
    .fill_key           (fill_key),
    .fill_candidate     (fill_candidate),
    .fill_result        (fill_result),
    .fill_stale         (fill_stale),
    .fill_consume       (fill_consume),
    .fill_update        (fill_write),
    .fill_set           (fill_key[7:0]),
    .fill_way           (fill_way),
    .used               (ptt_used)
  );

  // T STAGE
  logic         queue_busy;
  logic         egress_ready;
  logic         enqueue;
  logic [127:0] enqueue_header;
  logic [31:0]  enqueue_sideband;
  logic [7:0]   enqueue_target;
  logic [5:0]   enqueue_index;
  logic         enqueue_wait;
  logic         direct_valid;
  logic [127:0] direct_header;
  logic [31:0]  direct_sideband;
  logic         hit;
  logic         miss;

  ntb_dispatch u_dispatch (
    .c3_header_token  (token_c3[TOKEN_HEADER]),
    .c3_lookup        (token_c3[TOKEN_LOOKUP]),
    .c3_header        (c3_header),
    .c3_sideband      (c3_sideband),
    .c3_error         (c3_error),
    .c3_target        (c3_target),
    .c3_identity      (c3_identity),
    .hit_any          (hit_any),
    .hit_result       (hit_result),
    .c3_index         (c3_index),
    .queue_busy       (queue_busy),
    .egress_ready     (egress_ready),
    .hit              (hit),
    .miss             (miss),
    .enqueue          (enqueue),
    .enqueue_header   (enqueue_header),
    .enqueue_sideband (enqueue_sideband),
    .enqueue_target   (enqueue_target),
    .enqueue_index    (enqueue_index),
    .enqueue_wait     (enqueue_wait),
    .direct_valid     (direct_valid),
    .direct_header    (direct_header),
    .direct_sideband  (direct_sideband)
  );

  // STALL QUEUE
  logic         stage_valid;
  logic [127:0] stage_header;
  logic [31:0]  stage_sideband;
  logic         stage_take;
  logic         queue_bist_ce;
  logic         queue_bist_we;
  logic [6:0]   queue_bist_addr;
  logic         queue_bist_data;
  logic         queue_bist_check;
  logic         queue_bist_expect;
  logic         queue_bist_clear;
  logic [2:0]   queue_bist_fail;

  assign stage_take = stage_valid & egress_ready;

  ntb_stall_queue #(
    .PTT_ENTRIES (PTT_ENTRIES)
  ) u_queue (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .mbist_mode        (mbist_mode),
    .enqueue           (enqueue),
    .enqueue_header    (enqueue_header),
    .enqueue_sideband  (enqueue_sideband),
    .enqueue_target    (enqueue_target),
    .enqueue_index     (enqueue_index),
    .enqueue_wait      (enqueue_wait),
    .enqueue_position  (enqueue_position),
    .busy              (queue_busy),
    .stored            (queue_stored),
    .used              (queue_used),
    .head_index        (head_index),
    .head_select       (head_select),
    .head_wait         (head_wait),
    .head_position     (head_position),
    .has_result        (has_result_vector),
    .head_failed       (head_failed),
    .head_result       (head_result),
    .head_identity     (head_identity),
    .head_leave        (head_leave),
    .stage_valid       (stage_valid),
    .stage_header      (stage_header),
    .stage_sideband    (stage_sideband),
    .stage_take        (stage_take),
    .bist_ce           (queue_bist_ce),
    .bist_we           (queue_bist_we),
    .bist_addr         (queue_bist_addr),
    .bist_data         (queue_bist_data),
    .bist_check        (queue_bist_check),
    .bist_expect       (queue_bist_expect),
    .bist_clear        (queue_bist_clear),
    .bist_fail         (queue_bist_fail)
  );

  // EGRESS
  logic departed;
  logic departed_error;

  ntb_egress u_egress (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (stage_take | direct_valid),
    .in_header      (stage_valid ? stage_header : direct_header),
    .in_sideband    (stage_valid ? stage_sideband : direct_sideband),
    .ready          (egress_ready),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_hdr         (tx_hdr),
    .tx_sb          (tx_sb),
    .departed       (departed),
    .departed_error (departed_error)
  );

  // ATS RECEIVE
  logic [31:0] itag_busy;
  logic        drop;

  ntb_ats_rx #(
    .PTT_ENTRIES (PTT_ENTRIES)
  ) u_ats_rx (
    .clk                (clk),
    .rst                (rst),
    .running            (running),
    .epoch              (epoch),
    .ats_rx_valid       (ats_rx_valid),
    .ats_rx_ready       (ats_rx_ready),
    .ats_rx_msg         (ats_rx_msg),
    .completion_valid   (completion_valid),
    .completion_current (completion_current),
    .completion_select  (completion_select),
    .completion_success (completion_success),
    .completion_result  (completion_result),
    .completion_drop    (completion_drop),
    .inval_valid        (inval_valid),
    .inval_global       (inval_global),
    .inval_itag         (inval_itag),
    .inval_key          (inval_key),
    .itag_busy          (itag_busy),
    .queue_count        (inval_count),
    .queue_pop          (inval_pop),
    .event_drop         (drop)
  );

  // INVALIDATION TRACKER
  // Departures reach the tracker a cycle late, which only delays a completion.
  logic departed_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      departed_late <= 1'b0;
    end
    else begin
      departed_late <= departed;
    end
  end

  logic        completion_ready;
  logic [4:0]  completion_itag;
  logic [15:0] completion_requester;
  logic        completion_taken;

  ntb_itag_tracker u_tracker (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .push                 (inval_valid),
    .push_itag            (inval_itag),
    .push_requester       (inval_key[81:66]),
    .busy                 (itag_busy),
    .c2_header            (token_c2[TOKEN_HEADER]),
    .clear_done           (token_c2[TOKEN_CLEAR] | (token_c2[TOKEN_CLEAR_ALL] & token_c2[TOKEN_LAST])),
    .departed             (departed_late),
    .stale_waiting_any    (stale_waiting_any),
    .completion_ready     (completion_ready),
    .completion_itag      (completion_itag),
    .completion_requester (completion_requester),
    .completion_taken     (completion_taken)
  );

  // ATS TRANSMIT
  logic invalidation_sent;

  ntb_ats_tx u_ats_tx (
    .clk                  (clk),
    .rst                  (rst),
    .epoch                (epoch),
    .completion_ready     (completion_ready),
    .completion_itag      (completion_itag),
    .completion_requester (completion_requester),
    .completion_taken     (completion_taken),
    .request_ready        (request_ready),
    .request_pick         (request_pick),
    .request_valid        (request_valid),
    .request_index        (request_index),
    .request_key          (request_key),
    .ats_tx_valid         (ats_tx_valid),
    .ats_tx_ready         (ats_tx_ready),
    .ats_tx_msg           (ats_tx_msg),
    .event_invalidation   (invalidation_sent)
  );

  // EVENTS
  // Registered, so the counters of the register block start from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_accepted <= 1'b0;
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_error <= 1'b0;
      event_invalidation <= 1'b0;
      event_drop <= 1'b0;
    end
    else begin
      event_accepted <= accept;
      event_hit <= hit;
      event_miss <= miss;
      event_error <= departed_error;
      event_invalidation <= invalidation_sent;
      event_drop <= drop;
    end
  end

  // MEMORY TEST CONTROLLERS
  ntb_mbist_ctrl #(
    .ADDR_BITS (8)
  ) u_win_bist (
    .clk         (clk),
    .rst         (rst),
    .start       (mbist_start[0]),
    .done        (mbist_group_done[0]),
    .bist_ce     (win_bist_ce),
    .bist_we     (win_bist_we),
    .bist_addr   (win_bist_addr),
    .bist_data   (win_bist_data),
    .bist_check  (win_bist_check),
    .bist_expect (win_bist_expect),
    .bist_clear  (win_bist_clear)
  );

  ntb_mbist_ctrl #(
    .ADDR_BITS (8)
  ) u_way_low_bist (
    .clk         (clk),
    .rst         (rst),
    .start       (mbist_start[1]),
    .done        (mbist_group_done[1]),
    .bist_ce     (low_bist_ce),
    .bist_we     (low_bist_we),
    .bist_addr   (low_bist_addr),
    .bist_data   (low_bist_data),
    .bist_check  (low_bist_check),
    .bist_expect (low_bist_expect),
    .bist_clear  (low_bist_clear)
  );

  ntb_mbist_ctrl #(
    .ADDR_BITS (8)
  ) u_way_high_bist (
    .clk         (clk),
    .rst         (rst),
    .start       (mbist_start[2]),
    .done        (mbist_group_done[2]),
    .bist_ce     (high_bist_ce),
    .bist_we     (high_bist_we),
    .bist_addr   (high_bist_addr),
    .bist_data   (high_bist_data),
    .bist_check  (high_bist_check),
    .bist_expect (high_bist_expect),
    .bist_clear  (high_bist_clear)
  );

  ntb_mbist_ctrl #(
    .ADDR_BITS (7)
  ) u_queue_bist (
    .clk         (clk),
    .rst         (rst),
    .start       (mbist_start[3]),
    .done        (mbist_group_done[3]),
    .bist_ce     (queue_bist_ce),
    .bist_we     (queue_bist_we),
    .bist_addr   (queue_bist_addr),
    .bist_data   (queue_bist_data),
    .bist_check  (queue_bist_check),
    .bist_expect (queue_bist_expect),
    .bist_clear  (queue_bist_clear)
  );

  // MACRO NUMBERING
  // 0 to 3 window, 4 to 7 tags of ways 0 to 3, 8 to 11 their data, 12 to 15 tags of ways 4 to
  // 7, 16 to 19 their data, 20 to 22 stall queue.
  assign mbist_macro_done = {{3{mbist_group_done[3]}}, {8{mbist_group_done[2]}}, {8{mbist_group_done[1]}}, {4{mbist_group_done[0]}}};
  assign mbist_macro_fail = {queue_bist_fail, data_bist_fail[7:4], tag_bist_fail[7:4], data_bist_fail[3:0], tag_bist_fail[3:0], win_bist_fail};

endmodule
