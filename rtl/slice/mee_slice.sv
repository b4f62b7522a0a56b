// Encryption slice: three AES round lanes, keystream buffer and line hash for 32 outstanding lines.
module mee_slice (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out,

  // DISPATCH
  input  logic          rq_valid,
  input  logic [4:0]    rq_tag,
  input  logic [1:0]    rq_kind,
  input  logic [1:0]    rq_slot,
  input  logic [8:0]    rq_tensor,
  input  logic [33:0]   rq_addr,
  input  logic [47:0]   rq_version,
  input  logic          rq_next,
  input  logic [7:0]    rq_noc_id,
  input  logic          rq_fold,

  // ROUND-KEY INSTALL
  input  logic          rk_valid,
  input  logic [1:0]    rk_slot,
  input  logic [3:0]    rk_round,
  input  logic [127:0]  rk_data,

  // DATA BEATS
  input  logic          xf_valid,
  input  logic [4:0]    xf_tag,
  input  logic [1:0]    xf_block,
  input  logic [127:0]  xf_data,
  input  logic          xf_bad,
  input  logic [3:0]    xf_side,
  output logic          xf_ready,
  output logic [31:0]   ks_ready,
  output logic          hash_busy,
  output logic          xo_valid,
  output logic [4:0]    xo_tag,
  output logic [1:0]    xo_block,
  output logic [127:0]  xo_data,
  output logic [7:0]    xo_noc_id,
  output logic [3:0]    xo_side,

  // CONTROLLER WRITE RESPONSES
  input  logic          bq_valid,
  input  logic [4:0]    bq_tag,
  input  logic          bq_error,

  // RESULTS
  output logic          res_valid,
  input  logic          res_ready,
  output logic          res_pad,
  output logic          res_fold,
  output logic          res_b,
  output logic          res_error,
  output logic [8:0]    res_tensor,
  output logic [7:0]    res_noc_id,
  output logic [63:0]   res_value,
  output logic [31:0]   tag_free
);

  // RESET AND TEST
  // The top delivers core_rst_n synchronized and registered; this second register is the slice's own
  // reset for every synchronous clear.
  logic rst_n;
  logic test_en;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  assign test_en = scan_en | scan_mode;

  // Chains are stitched in layout.
  assign scan_out = '0;

  // REQUESTS AND TAG ENTRIES
  logic              request_valid;
  logic [4:0]        request_tag;
  logic [1:0]        request_kind;
  logic [1:0]        request_slot;
  logic              request_fold;
  logic [8:0]        request_tensor;
  logic [47:0]       request_version;
  logic [33:0]       request_addr;
  logic              head_valid;
  logic [4:0]        head_tag;
  logic [1:0]        head_kind;
  logic [1:0]        head_slot;
  logic              head_fold;
  logic [8:0]        head_tensor;
  logic [47:0]       head_version;
  logic [33:0]       head_addr;
  logic              bypass_allowed;
  logic              bypass_done;
  logic              head_pop;
  logic              hash_tag_read;
  logic [4:0]        hash_tag_read_tag;
  logic              hash_tag_grant;
  logic              result_tag_read;
  logic [4:0]        result_tag_read_tag;
  logic              result_tag_grant;
  logic [1:0]        read_kind;
  logic [8:0]        read_tensor;
  logic [47:0]       read_version;
  logic [33:0]       read_addr;
  logic [7:0]        read_noc_id;
  logic [4:0]        entry_tag;
  logic [1:0]        entry_kind;
  logic              entry_fold;
  logic [1:0]        entry_slot;
  logic [7:0]        entry_noc_id;
  logic [31:0][1:0]  tag_kind;
  logic [31:0]       tag_fold;

  mee_slice_request u_request (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .rq_valid        (rq_valid),
    .rq_tag          (rq_tag),
    .rq_kind         (rq_kind),
    .rq_slot         (rq_slot),
    .rq_tensor       (rq_tensor),
    .rq_addr         (rq_addr),
    .rq_version      (rq_version),
    .rq_next         (rq_next),
    .rq_noc_id       (rq_noc_id),
    .rq_fold         (rq_fold),
    .request_valid   (request_valid),
    .request_tag     (request_tag),
    .request_kind    (request_kind),
    .request_slot    (request_slot),
    .request_fold    (request_fold),
    .request_tensor  (request_tensor),
    .request_version (request_version),
    .request_addr    (request_addr),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_kind       (head_kind),
    .head_slot       (head_slot),
    .head_fold       (head_fold),
    .head_tensor     (head_tensor),
    .head_version    (head_version),
    .head_addr       (head_addr),
    .bypass_allowed  (bypass_allowed),
    .bypass_done     (bypass_done),
    .head_pop        (head_pop),
    .hash_read       (hash_tag_read),
    .hash_tag        (hash_tag_read_tag),
    .result_read     (result_tag_read),
    .result_tag      (result_tag_read_tag),
    .hash_grant      (hash_tag_grant),
    .result_grant    (result_tag_grant),
    .read_kind       (read_kind),
    .read_tensor     (read_tensor),
    .read_version    (read_version),
    .read_addr       (read_addr),
    .read_noc_id     (read_noc_id),
    .beat_tag        (entry_tag),
    .beat_kind       (entry_kind),
    .beat_fold       (entry_fold),
    .beat_slot       (entry_slot),
    .beat_noc_id     (entry_noc_id),
    .tag_kind        (tag_kind),
    .tag_fold        (tag_fold)
  );

  // WAVE SCHEDULER
  logic                  keys_writing;
  logic                  key_read_a;
  logic                  key_read_b;
  logic [1:0]            key_slot;
  logic [2:0]            key_index;
  logic [2:0]            lane_load;
  logic [2:0]            lane_advance;
  logic                  final_round;
  logic [2:0][127:0]     lane_counter;
  logic                  deposit;
  logic [2:0]            deposit_valid;
  logic [2:0][4:0]       deposit_tag;
  logic [2:0][1:0]       deposit_domain;
  logic [2:0][1:0]       deposit_block;
  logic [1:0]            deposit_slot;

  mee_slice_scheduler u_scheduler (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .request_valid   (request_valid),
    .request_tag     (request_tag),
    .request_kind    (request_kind),
    .request_slot    (request_slot),
    .request_fold    (request_fold),
    .request_tensor  (request_tensor),
    .request_version (request_version),
    .request_addr    (request_addr),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_kind       (head_kind),
    .head_slot       (head_slot),
    .head_fold       (head_fold),
    .head_tensor     (head_tensor),
    .head_version    (head_version),
    .head_addr       (head_addr),
    .bypass_allowed  (bypass_allowed),
    .bypass_done     (bypass_done),
    .head_pop        (head_pop),
    .keys_writing    (keys_writing),
    .key_read_a      (key_read_a),
    .key_read_b      (key_read_b),
    .key_slot        (key_slot),
    .key_index       (key_index),
    .lane_load       (lane_load),
    .lane_advance    (lane_advance),
    .final_round     (final_round),
    .lane_counter    (lane_counter),
    .deposit         (deposit),
    .deposit_valid   (deposit_valid),
    .deposit_tag     (deposit_tag),
    .deposit_domain  (deposit_domain),
    .deposit_block   (deposit_block),
    .deposit_slot    (deposit_slot)
  );

  // ROUND KEYS
  logic [127:0] round_key_zero;
  logic [127:0] round_key;

  mee_slice_round_keys u_round_keys (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .rk_valid       (rk_valid),
    .rk_slot        (rk_slot),
    .rk_round       (rk_round),
    .rk_data        (rk_data),
    .keys_writing   (keys_writing),
    .read_a         (key_read_a),
    .read_b         (key_read_b),
    .read_slot      (key_slot),
    .read_index     (key_index),
    .round_key_zero (round_key_zero),
    .round_key      (round_key)
  );

  // ROUND LANES
  logic [2:0][127:0] lane_result;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    mee_slice_lane u_lane (
      .clk            (core_clk),
      .test_en        (test_en),
      .load           (lane_load[lane]),
      .advance        (lane_advance[lane]),
      .final_round    (final_round),
      .counter        (lane_counter[lane]),
      .round_key_zero (round_key_zero),
      .round_key      (round_key),
      .result         (lane_result[lane])
    );
  end

  // KEYSTREAM BUFFER AND XOR PATH
  logic         beat_valid;
  logic [4:0]   beat_tag;
  logic [1:0]   beat_block;
  logic         beat_bad;
  logic         beat_write;
  logic         beat_hashed;
  logic [1:0]   beat_slot;
  logic [127:0] beat_ciphertext;
  logic         keystream_done;
  logic [4:0]   keystream_done_tag;
  logic         mask_write;
  logic [4:0]   mask_write_tag;
  logic [63:0]  mask_write_data;
  logic         hash_key_write;
  logic [4:0]   hash_key_tag;
  logic [1:0]   hash_key_slot;
  logic [63:0]  hash_key_data;

  mee_slice_keystream u_keystream (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_en            (test_en),
    .deposit            (deposit),
    .deposit_valid      (deposit_valid),
    .deposit_tag        (deposit_tag),
    .deposit_domain     (deposit_domain),
    .deposit_block      (deposit_block),
    .deposit_slot       (deposit_slot),
    .deposit_data       (lane_result),
    .xf_valid           (xf_valid),
    .xf_tag             (xf_tag),
    .xf_block           (xf_block),
    .xf_data            (xf_data),
    .xf_bad             (xf_bad),
    .xf_side            (xf_side),
    .xf_ready           (xf_ready),
    .xo_valid           (xo_valid),
    .xo_tag             (xo_tag),
    .xo_block           (xo_block),
    .xo_data            (xo_data),
    .xo_noc_id          (xo_noc_id),
    .xo_side            (xo_side),
    .entry_tag          (entry_tag),
    .entry_kind         (entry_kind),
    .entry_fold         (entry_fold),
    .entry_slot         (entry_slot),
    .entry_noc_id       (entry_noc_id),
    .beat_valid         (beat_valid),
    .beat_tag           (beat_tag),
    .beat_block         (beat_block),
    .beat_bad           (beat_bad),
    .beat_write         (beat_write),
    .beat_hashed        (beat_hashed),
    .beat_slot          (beat_slot),
    .beat_ciphertext    (beat_ciphertext),
    .keystream_done     (keystream_done),
    .keystream_done_tag (keystream_done_tag),
    .mask_write         (mask_write),
    .mask_write_tag     (mask_write_tag),
    .mask_write_data    (mask_write_data),
    .hash_key_write     (hash_key_write),
    .hash_key_tag       (hash_key_tag),
    .hash_key_slot      (hash_key_slot),
    .hash_key_data      (hash_key_data)
  );

  // LINE HASH
  logic        interleaved;
  logic [4:0]  interleaved_open_tag;
  logic [4:0]  interleaved_beat_tag;
  logic [31:0] mask_ready;
  logic [31:0] unhashable;
  logic [31:0] error;
  logic [31:0] result_ready;
  logic        hash_mask_read;
  logic [4:0]  hash_mask_read_tag;
  logic        hash_mask_grant;
  logic [63:0] mask_read_data;
  logic        value_write;
  logic [4:0]  value_tag;
  logic [63:0] value_data;
  logic        value_grant;
  logic        hash_done;
  logic [4:0]  hash_done_tag;

  mee_slice_hash u_hash (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .test_en              (test_en),
    .beat_valid           (beat_valid),
    .beat_write           (beat_write),
    .beat_hashed          (beat_hashed),
    .beat_bad             (beat_bad),
    .beat_tag             (beat_tag),
    .beat_block           (beat_block),
    .beat_slot            (beat_slot),
    .beat_ciphertext      (beat_ciphertext),
    .hash_busy            (hash_busy),
    .interleaved          (interleaved),
    .interleaved_open_tag (interleaved_open_tag),
    .interleaved_beat_tag (interleaved_beat_tag),
    .hash_key_write       (hash_key_write),
    .hash_key_slot        (hash_key_slot),
    .hash_key_data        (hash_key_data),
    .unhashable           (unhashable),
    .mask_ready           (mask_ready),
    .tag_read             (hash_tag_read),
    .tag_read_tag         (hash_tag_read_tag),
    .tag_grant            (hash_tag_grant),
    .read_addr            (read_addr),
    .read_version         (read_version),
    .mask_read            (hash_mask_read),
    .mask_read_tag        (hash_mask_read_tag),
    .mask_grant           (hash_mask_grant),
    .mask_data            (mask_read_data),
    .value_write          (value_write),
    .value_tag            (value_tag),
    .value_data           (value_data),
    .value_grant          (value_grant),
    .done                 (hash_done),
    .done_tag             (hash_done_tag)
  );

  // MASK STORE
  logic       result_value_read;
  logic [4:0] result_value_read_tag;
  logic       result_value_grant;

  mee_slice_mask_store u_mask_store (
    .clk          (core_clk),
    .test_en      (test_en),
    .block_write  (mask_write),
    .block_tag    (mask_write_tag),
    .block_data   (mask_write_data),
    .value_write  (value_write),
    .value_tag    (value_tag),
    .value_data   (value_data),
    .value_grant  (value_grant),
    .hash_read    (hash_mask_read),
    .hash_tag     (hash_mask_read_tag),
    .hash_grant   (hash_mask_grant),
    .result_read  (result_value_read),
    .result_tag   (result_value_read_tag),
    .result_grant (result_value_grant),
    .read_data    (mask_read_data)
  );

  // TAG STATUS
  logic       result_taken;
  logic [4:0] result_tag;

  mee_slice_tag_status u_tag_status (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .tag_kind             (tag_kind),
    .tag_fold             (tag_fold),
    .keystream_done       (keystream_done),
    .keystream_done_tag   (keystream_done_tag),
    .mask_write           (mask_write),
    .mask_write_tag       (mask_write_tag),
    .hash_key_write       (hash_key_write),
    .hash_key_tag         (hash_key_tag),
    .beat_valid           (beat_valid),
    .beat_tag             (beat_tag),
    .beat_block           (beat_block),
    .beat_bad             (beat_bad),
    .interleaved          (interleaved),
    .interleaved_open_tag (interleaved_open_tag),
    .interleaved_beat_tag (interleaved_beat_tag),
    .hash_done            (hash_done),
    .hash_done_tag        (hash_done_tag),
    .result_taken         (result_taken),
    .result_tag           (result_tag),
    .bq_valid             (bq_valid),
    .bq_tag               (bq_tag),
    .bq_error             (bq_error),
    .ks_ready             (ks_ready),
    .tag_free             (tag_free),
    .mask_ready           (mask_ready),
    .unhashable           (unhashable),
    .error                (error),
    .result_ready         (result_ready)
  );

  // RESULT PORT
  mee_slice_result u_result (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .result_ready   (result_ready),
    .unhashable     (unhashable),
    .error          (error),
    .tag_read       (result_tag_read),
    .tag_read_tag   (result_tag_read_tag),
    .tag_grant      (result_tag_grant),
    .read_kind      (read_kind),
    .read_tensor    (read_tensor),
    .read_noc_id    (read_noc_id),
    .value_read     (result_value_read),
    .value_read_tag (result_value_read_tag),
    .value_grant    (result_value_grant),
    .value_data     (mask_read_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_pad        (res_pad),
    .res_fold       (res_fold),
    .res_b          (res_b),
    .res_error      (res_error),
    .res_tensor     (res_tensor),
    .res_noc_id     (res_noc_id),
    .res_value      (res_value),
    .result_taken   (result_taken),
    .result_tag     (result_tag)
  );

endmodule
