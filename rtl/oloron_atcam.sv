// Top level of the algorithmic TCAM lookup sequencer.
module oloron_atcam #(
  parameter int TABLES = 2
) (
  input  logic           core_clk,
  input  logic           core_rst_n,

  // LOOKUP
  input  logic           lkp_valid,
  output logic           lkp_ready,
  input  logic [159:0]   lkp_key,
  input  logic [5:0]     lkp_profile,
  input  logic [15:0]    lkp_tag,

  // RESULT
  output logic           res_valid,
  input  logic           res_ready,
  output logic [15:0]    res_tag,
  output logic           res_hit,
  output logic           res_error,
  output logic [23:0]    res_result,
  output logic [15:0]    res_priority,

  // RX LANES
  input  logic [15:0]    rx_clk,
  input  logic [15:0]    rx_rst_n,
  input  logic [1023:0]  rx_data,
  input  logic [15:0]    rx_ctrl,

  // TX LANES
  input  logic           tx_clk,
  input  logic           tx_rst_n,
  output logic [127:0]   tx_data,
  output logic [1:0]     tx_ctrl,

  // RING
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic           ring_in_valid,
  input  logic [53:0]    ring_in_frame,
  output logic           ring_out_valid,
  output logic [53:0]    ring_out_frame,

  // TEST
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [31:0]    scan_in,
  output logic [31:0]    scan_out
);

  // SHARED UNIT SIGNALS
  logic                   relink;
  logic                   desc_rd_en;
  logic [7:0]             desc_rd_addr;
  logic                   stat_link_up;
  logic [7:0]             stat_credits;
  logic [8:0]             stat_inflight;
  logic                   ev_link_down;
  logic                   ev_tag_error;
  logic                   ev_stale_drop;
  logic                   ev_timeout;
  logic                   ev_lookup;
  logic                   ev_result;
  logic                   ev_bucket;
  logic                   txq_write;
  logic [TABLES*64-1:0]   txq_data;

  // RESETS
  logic           core_reset;
  logic [15:0]    rx_reset;
  logic           tx_reset;
  logic           ring_reset;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  for (genvar lane = 0; lane < 16; lane++) begin : u_rx_reset_sync
    reset_sync u_sync (
      .clk       (rx_clk[lane]),
      .rst_n     (rx_rst_n[lane]),
      .test_mode (test_mode),
      .reset     (rx_reset[lane])
    );
  end

  reset_sync u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_n     (tx_rst_n),
    .test_mode (test_mode),
    .reset     (tx_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // RX PATH
  logic [1023:0]  lane_head_data;
  logic [15:0]    lane_head_ctrl;
  logic [15:0]    lane_parked;
  logic [15:0]    lane_ready;
  logic [15:0]    lane_fault;
  logic           lane_hunt;
  logic           lane_skip;
  logic           lane_read;
  logic [1023:0]  word;
  logic           word_data;
  logic           word_control;
  logic           link_aligned;
  logic           link_fault;
  logic           beat_read;
  logic           align_event;
  logic           link_error_event;
  logic           head_valid;
  logic [19:0]    head_tag;
  logic           bucket_valid;
  logic [1535:0]  bucket_data;
  logic [111:0]   lane_high_water;
  logic [15:0]    lane_overflow;

  for (genvar lane = 0; lane < 16; lane++) begin : u_rx_lane
    rx_lane #(
      .LANE (lane)
    ) u_lane (
      .rx_clk       (rx_clk[lane]),
      .rx_reset     (rx_reset[lane]),
      .rx_data      (rx_data[64 * lane +: 64]),
      .rx_ctrl      (rx_ctrl[lane]),
      .core_clk     (core_clk),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .hunt         (lane_hunt),
      .skip         (lane_skip),
      .read         (lane_read),
      .head_data    (lane_head_data[64 * lane +: 64]),
      .head_ctrl    (lane_head_ctrl[lane]),
      .parked       (lane_parked[lane]),
      .ready        (lane_ready[lane]),
      .fault        (lane_fault[lane]),
      .status_clear (lane_status_clear[lane]),
      .high_water   (lane_high_water[7 * lane +: 7]),
      .overflow     (lane_overflow[lane])
    );
  end

  deskew u_deskew (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .relink           (relink),
    .lane_head_data   (lane_head_data),
    .lane_head_ctrl   (lane_head_ctrl),
    .lane_parked      (lane_parked),
    .lane_ready   (lane_ready),
    .lane_fault       (lane_fault),
    .lane_hunt        (lane_hunt),
    .lane_skip        (lane_skip),
    .lane_read        (lane_read),
    .word             (word),
    .word_data        (word_data),
    .word_control     (word_control),
    .link_aligned     (link_aligned),
    .link_fault       (link_fault),
    .beat_read        (beat_read),
    .align_event      (align_event),
    .link_error_event (link_error_event)
  );

  bucket_gearbox u_gearbox (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .word         (word),
    .word_data    (word_data),
    .word_control (word_control),
    .head_valid   (head_valid),
    .head_tag     (head_tag),
    .bucket_valid (bucket_valid),
    .bucket_data  (bucket_data)
  );

  // CONFIGURATION AND TX WIRES
  logic                   reg_req;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_done;
  logic [31:0]            reg_rdata;
  logic                   reg_error;
  logic                   desc_ring_req;
  logic                   desc_ring_done;
  logic [31:0]            desc_ring_rdata;
  logic                   cfg_enable;
  logic [7:0]             cfg_credit_limit;
  logic [15:0]            cfg_timeout;
  logic [191:0]           cfg_profile;
  logic [TABLES*32-1:0]   cfg_table_base;
  logic [TABLES*5-1:0]    cfg_table_size;
  logic [15:0]            lane_status_clear;
  logic [255:0]           desc_rd_data;
  logic                   txq_ready;
  logic [3:0]             txq_used;
  logic                   tx_fault;
  logic                   entry_valid;
  logic [TABLES*64-1:0]   entry_data;
  logic                   entry_take;

  // RING NODE
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // REGISTERS
  config_regs #(.TABLES(TABLES)) u_config (
    .clk               (core_clk),
    .reset             (core_reset),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .desc_req          (desc_ring_req),
    .desc_done         (desc_ring_done),
    .desc_rdata        (desc_ring_rdata),
    .link_aligned      (link_aligned),
    .stat_link_up      (stat_link_up),
    .stat_credits      (stat_credits),
    .stat_inflight     (stat_inflight),
    .lane_high_water   (lane_high_water),
    .lane_overflow     (lane_overflow),
    .ev_link_down      (ev_link_down),
    .ev_tag_error      (ev_tag_error),
    .ev_stale_drop     (ev_stale_drop),
    .ev_lookup         (ev_lookup),
    .ev_result         (ev_result),
    .ev_bucket         (ev_bucket),
    .ev_timeout        (ev_timeout),
    .align_event       (align_event),
    .link_error_event  (link_error_event),
    .cfg_enable        (cfg_enable),
    .cfg_credit_limit  (cfg_credit_limit),
    .cfg_timeout       (cfg_timeout),
    .cfg_profile       (cfg_profile),
    .cfg_table_base    (cfg_table_base),
    .cfg_table_size    (cfg_table_size),
    .lane_status_clear (lane_status_clear)
  );

  // PASS DESCRIPTORS
  profile_table u_profile_table (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .desc_rd_en   (desc_rd_en),
    .desc_rd_addr (desc_rd_addr),
    .desc_rd_data (desc_rd_data),
    .ring_req     (desc_ring_req),
    .ring_write   (reg_write),
    .ring_addr    (reg_addr[10:0]),
    .ring_wdata   (reg_wdata),
    .ring_done    (desc_ring_done),
    .ring_rdata   (desc_ring_rdata)
  );

  // TX
  tx_buffer #(.TABLES(TABLES)) u_tx_buffer (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .tx_clk      (tx_clk),
    .tx_reset    (tx_reset),
    .scan_en     (scan_en),
    .txq_write   (txq_write),
    .txq_data    (txq_data),
    .txq_ready   (txq_ready),
    .txq_used    (txq_used),
    .tx_fault    (tx_fault),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .entry_take  (entry_take)
  );

  tx_lane #(.TABLES(TABLES)) u_tx_lane (
    .tx_clk      (tx_clk),
    .tx_reset    (tx_reset),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .entry_take  (entry_take),
    .tx_data     (tx_data),
    .tx_ctrl     (tx_ctrl)
  );

  // LOOKUP ENGINE WIRES
  logic [159:0] compare_key;
  logic         best_hit;
  logic [23:0]  best_result;
  logic [15:0]  best_priority;
  logic         base_hit;
  logic [15:0]  base_priority;
  logic         replace;

  logic         admit_context_request;
  logic         admit_context_grant;
  logic         admit_descriptor_request;
  logic         admit_descriptor_grant;
  logic         admit_enter;
  logic [7:0]   admit_slot;
  logic [159:0] admit_key;
  logic [15:0]  admit_tag;
  logic [5:0]   admit_profile;
  logic         admit_accept;

  logic         hash_ready;
  logic [159:0] context_key;
  logic         prefetch_capture;
  logic         escalate_valid;
  logic [7:0]   escalate_context;
  logic [5:0]   escalate_profile;
  logic [1:0]   escalate_pass;
  logic         lookup_complete;
  logic [7:0]   push_context;
  logic [5:0]   push_profile;
  logic [1:0]   push_pass;
  logic         issue_overflow;
  logic [1:0]   epoch;
  logic         link_up;
  logic         link_down;

  logic         completion_valid;
  logic [7:0]   completion_slot;
  logic [15:0]  completion_tag;
  logic         completion_hit;
  logic [23:0]  completion_result;
  logic [15:0]  completion_priority;
  logic         tag_read_request;
  logic [7:0]   tag_read_slot;
  logic         tag_read_grant;
  logic [15:0]  tag_read_data;
  logic         result_taken;

  assign stat_link_up = link_up;
  assign ev_result = result_taken;

  // LOOKUP ENGINE
  admit u_admit (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .lkp_valid          (lkp_valid),
    .lkp_ready          (lkp_ready),
    .lkp_key            (lkp_key),
    .lkp_profile        (lkp_profile),
    .lkp_tag            (lkp_tag),
    .cfg_enable         (cfg_enable),
    .link_up            (link_up),
    .link_down          (link_down),
    .result_taken       (result_taken),
    .context_request    (admit_context_request),
    .context_grant      (admit_context_grant),
    .descriptor_request (admit_descriptor_request),
    .descriptor_grant   (admit_descriptor_grant),
    .enter              (admit_enter),
    .slot               (admit_slot),
    .key                (admit_key),
    .tag                (admit_tag),
    .profile            (admit_profile),
    .accept             (admit_accept),
    .stat_inflight      (stat_inflight),
    .ev_lookup          (ev_lookup)
  );

  compare u_compare (
    .clk           (core_clk),
    .bucket_valid  (bucket_valid),
    .bucket_data   (bucket_data),
    .key           (compare_key),
    .base_hit      (base_hit),
    .base_priority (base_priority),
    .best_hit      (best_hit),
    .best_result   (best_result),
    .best_priority (best_priority),
    .replace       (replace)
  );

  pass_seq #(
    .TABLES (TABLES)
  ) u_pass_seq (
    .clk                      (core_clk),
    .core_reset               (core_reset),
    .scan_en                  (scan_en),
    .head_valid               (head_valid),
    .head_tag                 (head_tag),
    .bucket_valid             (bucket_valid),
    .link_aligned             (link_aligned),
    .link_fault               (link_fault),
    .beat_read                (beat_read),
    .relink                   (relink),
    .tx_fault                 (tx_fault),
    .cfg_credit_limit         (cfg_credit_limit),
    .cfg_timeout              (cfg_timeout),
    .cfg_profile              (cfg_profile),
    .compare_key              (compare_key),
    .base_hit                 (base_hit),
    .base_priority            (base_priority),
    .best_hit                 (best_hit),
    .best_result              (best_result),
    .best_priority            (best_priority),
    .replace                  (replace),
    .desc_rd_en               (desc_rd_en),
    .desc_rd_addr             (desc_rd_addr),
    .admit_context_request    (admit_context_request),
    .admit_context_grant      (admit_context_grant),
    .admit_descriptor_request (admit_descriptor_request),
    .admit_descriptor_grant   (admit_descriptor_grant),
    .admit_slot               (admit_slot),
    .admit_key                (admit_key),
    .admit_tag                (admit_tag),
    .admit_profile            (admit_profile),
    .hash_ready               (hash_ready),
    .context_key              (context_key),
    .prefetch_capture         (prefetch_capture),
    .escalate_valid           (escalate_valid),
    .escalate_context         (escalate_context),
    .escalate_profile         (escalate_profile),
    .escalate_pass            (escalate_pass),
    .lookup_complete          (lookup_complete),
    .push_valid               (txq_write),
    .push_context             (push_context),
    .push_profile             (push_profile),
    .push_pass                (push_pass),
    .issue_overflow           (issue_overflow),
    .epoch                    (epoch),
    .link_up                  (link_up),
    .link_down                (link_down),
    .completion_valid         (completion_valid),
    .completion_slot          (completion_slot),
    .completion_tag           (completion_tag),
    .completion_hit           (completion_hit),
    .completion_result        (completion_result),
    .completion_priority      (completion_priority),
    .tag_read_request         (tag_read_request),
    .tag_read_slot            (tag_read_slot),
    .tag_read_grant           (tag_read_grant),
    .tag_read_data            (tag_read_data),
    .stat_credits             (stat_credits),
    .ev_link_down             (ev_link_down),
    .ev_tag_error             (ev_tag_error),
    .ev_stale_drop            (ev_stale_drop),
    .ev_timeout               (ev_timeout),
    .ev_bucket                (ev_bucket)
  );

  hash_issue #(
    .TABLES (TABLES)
  ) u_hash_issue (
    .clk              (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .link_down        (link_down),
    .epoch            (epoch),
    .context_key      (context_key),
    .prefetch_capture (prefetch_capture),
    .admit_key        (admit_key),
    .desc_rd_data     (desc_rd_data),
    .escalate_valid   (escalate_valid),
    .escalate_context (escalate_context),
    .escalate_profile (escalate_profile),
    .escalate_pass    (escalate_pass),
    .admit_enter      (admit_enter),
    .admit_slot       (admit_slot),
    .admit_profile    (admit_profile),
    .lookup_complete  (lookup_complete),
    .hash_ready       (hash_ready),
    .issue_overflow   (issue_overflow),
    .cfg_credit_limit (cfg_credit_limit),
    .cfg_table_base   (cfg_table_base),
    .cfg_table_size   (cfg_table_size),
    .txq_write        (txq_write),
    .txq_data         (txq_data),
    .txq_ready        (txq_ready),
    .txq_used         (txq_used),
    .push_context     (push_context),
    .push_profile     (push_profile),
    .push_pass        (push_pass)
  );

  rob u_rob (
    .clk                 (core_clk),
    .core_reset          (core_reset),
    .completion_valid    (completion_valid),
    .completion_slot     (completion_slot),
    .completion_tag      (completion_tag),
    .completion_hit      (completion_hit),
    .completion_result   (completion_result),
    .completion_priority (completion_priority),
    .link_down           (link_down),
    .accept              (admit_accept),
    .tag_read_request    (tag_read_request),
    .tag_read_slot       (tag_read_slot),
    .tag_read_grant      (tag_read_grant),
    .tag_read_data       (tag_read_data),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_tag             (res_tag),
    .res_hit             (res_hit),
    .res_error           (res_error),
    .res_result          (res_result),
    .res_priority        (res_priority),
    .result_taken        (result_taken)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs stay low.
  assign scan_out = '0;

endmodule
