`timescale 1ns/1ps

module mee_slice_tb;

  // This testbench sees the slice only at its ports. Where the unit testbench read internal
  // signals, its checks are changed as follows.
  //
  // The stage-by-stage latency probes (wave issue, prewhitening, first round, wave end, buffer
  // writes) are replaced by the cycle in which the line's ks_ready bit rises and the cycle in which
  // a pad sent right behind it returns its result. The H registers are no longer read directly,
  // because every folded result is checked against H from the model. The drain bound of the lanes'
  // output register is checked as the longest run of xf_ready low. Interleaved beats are counted
  // from the order in which this testbench sends them.
  //
  // Dropped: the counts of cycles in which the hash unit waits for a mask, an entry read or a value
  // write, the peak fill of the ciphertext buffer, and reads from the request queue. No port shows
  // them, and any wrong outcome of that arbitration still reaches xo_data, res_value or the flags.
  // Also dropped is the direct test of the GF(2^64) multiplier, which needed a second instance of an
  // RTL module. Its faults now show in res_value.

  // CLOCK AND CYCLE COUNT
  real  period_ns = 1.0;
  logic clk = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic          core_rst_n;
  logic          rq_valid;
  logic [4:0]    rq_tag;
  logic [1:0]    rq_kind;
  logic [1:0]    rq_slot;
  logic [8:0]    rq_tensor;
  logic [33:0]   rq_addr;
  logic [47:0]   rq_version;
  logic          rq_next;
  logic [7:0]    rq_noc_id;
  logic          rq_fold;
  logic          rk_valid;
  logic [1:0]    rk_slot;
  logic [3:0]    rk_round;
  logic [127:0]  rk_data;
  logic          xf_valid;
  logic [4:0]    xf_tag;
  logic [1:0]    xf_block;
  logic [127:0]  xf_data;
  logic          xf_bad;
  logic [3:0]    xf_side;
  logic          xf_ready;
  logic [31:0]   ks_ready;
  logic          hash_busy;
  logic          xo_valid;
  logic [4:0]    xo_tag;
  logic [1:0]    xo_block;
  logic [127:0]  xo_data;
  logic [7:0]    xo_noc_id;
  logic [3:0]    xo_side;
  logic          bq_valid;
  logic [4:0]    bq_tag;
  logic          bq_error;
  logic          res_valid;
  logic          res_ready;
  logic          res_pad;
  logic          res_fold;
  logic          res_b;
  logic          res_error;
  logic [8:0]    res_tensor;
  logic [7:0]    res_noc_id;
  logic [63:0]   res_value;
  logic [31:0]   tag_free;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [31:0]   scan_out;

  mee_slice dut (
    .core_clk   (clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (32'd0),
    .scan_out   (scan_out),
    .rq_valid   (rq_valid),
    .rq_tag     (rq_tag),
    .rq_kind    (rq_kind),
    .rq_slot    (rq_slot),
    .rq_tensor  (rq_tensor),
    .rq_addr    (rq_addr),
    .rq_version (rq_version),
    .rq_next    (rq_next),
    .rq_noc_id  (rq_noc_id),
    .rq_fold    (rq_fold),
    .rk_valid   (rk_valid),
    .rk_slot    (rk_slot),
    .rk_round   (rk_round),
    .rk_data    (rk_data),
    .xf_valid   (xf_valid),
    .xf_tag     (xf_tag),
    .xf_block   (xf_block),
    .xf_data    (xf_data),
    .xf_bad     (xf_bad),
    .xf_side    (xf_side),
    .xf_ready   (xf_ready),
    .ks_ready   (ks_ready),
    .hash_busy  (hash_busy),
    .xo_valid   (xo_valid),
    .xo_tag     (xo_tag),
    .xo_block   (xo_block),
    .xo_data    (xo_data),
    .xo_noc_id  (xo_noc_id),
    .xo_side    (xo_side),
    .bq_valid   (bq_valid),
    .bq_tag     (bq_tag),
    .bq_error   (bq_error),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_pad    (res_pad),
    .res_fold   (res_fold),
    .res_b      (res_b),
    .res_error  (res_error),
    .res_tensor (res_tensor),
    .res_noc_id (res_noc_id),
    .res_value  (res_value),
    .tag_free   (tag_free)
  );

  // FAILURE AND WATCHDOG
  bit failed = 1'b0;
  int watchdog = 400000;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    if (cycle == watchdog) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog));
    end
  end

  // AES MODEL
  // Byte n of a 128-bit value is bits [127-8n -: 8], in row n % 4 and column n / 4.
  logic [7:0] sbox_table [256];

  function automatic logic [7:0] gf8_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int shift);
    return (value << shift) | (value >> (8 - shift));
  endfunction

  task automatic build_sbox();
    for (int value = 0; value < 256; value++) begin
      logic [7:0] inverse;
      logic [7:0] entry;
      inverse = 8'd0;
      for (int candidate = 1; candidate < 256; candidate++) begin
        if (value != 0 && gf8_multiply(8'(value), 8'(candidate)) == 8'd1) begin
          inverse = 8'(candidate);
        end
      end
      entry = 8'h63;
      for (int shift = 0; shift < 5; shift++) begin
        entry = entry ^ rotate_left(inverse, shift);
      end
      sbox_table[value] = entry;
    end
  endtask

  // Round key r is bits [1407-128r -: 128], as in the key-schedule vectors.
  function automatic logic [1407:0] expand_key(input logic [127:0] key);
    logic [31:0]   words [44];
    logic [31:0]   temp;
    logic [7:0]    rcon;
    logic [1407:0] schedule;
    for (int i = 0; i < 4; i++) begin
      words[i] = key[127 - 32 * i -: 32];
    end
    rcon = 8'h01;
    for (int i = 4; i < 44; i++) begin
      temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = {temp[23:0], temp[31:24]};
        temp = {sbox_table[temp[31:24]], sbox_table[temp[23:16]], sbox_table[temp[15:8]], sbox_table[temp[7:0]]};
        temp = temp ^ {rcon, 24'd0};
        rcon = gf8_multiply(rcon, 8'h02);
      end
      words[i] = words[i - 4] ^ temp;
    end
    for (int i = 0; i < 44; i++) begin
      schedule[1407 - 32 * i -: 32] = words[i];
    end
    return schedule;
  endfunction

  function automatic logic [127:0] aes_encrypt(input logic [1407:0] schedule, input logic [127:0] block);
    logic [7:0]   substituted [16];
    logic [7:0]   shifted [16];
    logic [7:0]   mixed [16];
    logic [127:0] value;
    value = block ^ schedule[1407 -: 128];
    for (int round = 1; round <= 10; round++) begin
      for (int n = 0; n < 16; n++) begin
        substituted[n] = sbox_table[value[127 - 8 * n -: 8]];
      end
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          shifted[row + 4 * column] = substituted[row + 4 * ((column + row) % 4)];
        end
      end
      for (int column = 0; column < 4; column++) begin
        logic [7:0] a0;
        logic [7:0] a1;
        logic [7:0] a2;
        logic [7:0] a3;
        a0 = shifted[4 * column];
        a1 = shifted[4 * column + 1];
        a2 = shifted[4 * column + 2];
        a3 = shifted[4 * column + 3];
        mixed[4 * column]     = gf8_multiply(a0, 8'd2) ^ gf8_multiply(a1, 8'd3) ^ a2 ^ a3;
        mixed[4 * column + 1] = a0 ^ gf8_multiply(a1, 8'd2) ^ gf8_multiply(a2, 8'd3) ^ a3;
        mixed[4 * column + 2] = a0 ^ a1 ^ gf8_multiply(a2, 8'd2) ^ gf8_multiply(a3, 8'd3);
        mixed[4 * column + 3] = gf8_multiply(a0, 8'd3) ^ a1 ^ a2 ^ gf8_multiply(a3, 8'd2);
      end
      for (int n = 0; n < 16; n++) begin
        value[127 - 8 * n -: 8] = round == 10 ? shifted[n] : mixed[n];
      end
      value = value ^ schedule[1407 - 128 * round -: 128];
    end
    return value;
  endfunction

  function automatic logic [127:0] counter_block(input logic [1:0] domain, input logic [8:0] tensor,
                                                 input logic [47:0] version, input logic [33:0] address,
                                                 input logic [1:0] block);
    return {domain, tensor, version, address, block, 33'd0};
  endfunction

  // GF(2^64) MODEL
  function automatic logic [63:0] gf_multiply(input logic [63:0] a, input logic [63:0] b);
    logic [127:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ ({64'd0, a} << bit_index);
      end
    end
    for (int bit_index = 126; bit_index >= 64; bit_index--) begin
      if (product[bit_index]) begin
        product = product ^ ({64'd1, 64'h1b} << (bit_index - 64));
      end
    end
    return product[63:0];
  endfunction

  // Beat 0 is the top quarter of the 512 bits, as in the line vectors.
  function automatic logic [63:0] line_hash(input logic [63:0] hash_key, input logic [511:0] beats,
                                            input logic [33:0] address, input logic [47:0] version);
    logic [63:0] accumulator;
    accumulator = '0;
    for (int beat = 0; beat < 4; beat++) begin
      accumulator = gf_multiply(accumulator ^ beats[447 - 128 * beat -: 64], hash_key);
      accumulator = gf_multiply(accumulator ^ beats[511 - 128 * beat -: 64], hash_key);
    end
    accumulator = gf_multiply(accumulator ^ {30'd0, address}, hash_key);
    accumulator = gf_multiply(accumulator ^ {16'd0, version}, hash_key);
    return accumulator;
  endfunction

  // REFERENCE VECTORS
  string cases = "tests/cases";

  logic [383:0]  aes_kat_vectors [14];
  logic [1407:0] round_key_vectors [4];
  logic [487:0]  keystream_vectors [64];
  logic [867:0]  line_hash_vectors [32];
  logic [255:0]  pad_vectors [16];
  logic [323:0]  hash_key_vectors [4];
  logic [191:0]  gf_vectors [31];

  logic [1407:0] schedule [4];
  logic [63:0]   hash_key_model [4];

  task automatic check_models();
    for (int i = 0; i < 14; i++) begin
      if (aes_encrypt(expand_key(aes_kat_vectors[i][383:256]), aes_kat_vectors[i][255:128]) != aes_kat_vectors[i][127:0]) begin
        fail($sformatf("testbench AES differs from known answer %0d", i));
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      schedule[slot] = expand_key(round_key_vectors[slot][1407:1280]);
      if (schedule[slot] != round_key_vectors[slot]) begin
        fail($sformatf("testbench key schedule differs for slot %0d", slot));
      end
      hash_key_model[slot] = 64'(aes_encrypt(schedule[slot], counter_block(2'd3, 9'd0, 48'd0, 34'd0, 2'd0)));
      if (hash_key_model[slot] != hash_key_vectors[slot][63:0]) begin
        fail($sformatf("testbench hash key differs for slot %0d", slot));
      end
    end
    for (int i = 0; i < 64; i++) begin
      logic [1:0] slot;
      slot = keystream_vectors[i][485:484];
      if (aes_encrypt(schedule[slot], keystream_vectors[i][255:128]) != keystream_vectors[i][127:0]
          || counter_block(2'd0, keystream_vectors[i][352:344], keystream_vectors[i][343:296],
                           keystream_vectors[i][293:260], keystream_vectors[i][257:256]) != keystream_vectors[i][255:128]) begin
        fail($sformatf("testbench keystream differs for vector %0d", i));
      end
    end
    for (int i = 0; i < 16; i++) begin
      logic [127:0] block;
      block = aes_encrypt(schedule[pad_vectors[i][253:252]], pad_vectors[i][191:64]);
      if (block[63:0] != pad_vectors[i][63:0]) begin
        fail($sformatf("testbench pad differs for vector %0d", i));
      end
    end
    for (int i = 0; i < 32; i++) begin
      logic [63:0] hash;
      hash = line_hash(line_hash_vectors[i][767:704], line_hash_vectors[i][639:128],
                       line_hash_vectors[i][801:768], line_hash_vectors[i][851:804]);
      if (hash != line_hash_vectors[i][127:64] || gf_multiply(hash, line_hash_vectors[i][703:640]) != line_hash_vectors[i][63:0]) begin
        fail($sformatf("testbench line hash differs for vector %0d", i));
      end
    end
    for (int i = 0; i < 31; i++) begin
      if (gf_multiply(gf_vectors[i][191:128], gf_vectors[i][127:64]) != gf_vectors[i][63:0]) begin
        fail($sformatf("testbench GF product differs for vector %0d", i));
      end
    end
  endtask

  // SCOREBOARD OF THE 32 TAGS
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_PAD = 2'd2;
  localparam logic [1:0] KIND_HASH_KEY = 2'd3;

  bit           tag_busy [32];
  int           tag_free_cycle [32];
  logic [1:0]   tag_kind [32];
  bit           tag_fold [32];
  logic [1:0]   tag_slot [32];
  logic [8:0]   tag_tensor [32];
  logic [47:0]  tag_version [32];    // version used
  logic [33:0]  tag_addr [32];
  logic [7:0]   tag_noc_id [32];
  logic [127:0] tag_keystream [32][4];
  logic [63:0]  tag_mask [32];       // line mask, or the pad
  logic [127:0] tag_in [32][4];
  logic [127:0] tag_cipher [32][4];
  logic [3:0]   tag_side [32][4];
  int           tag_taken_cycle [32][4];
  int           tag_sent [32];
  int           tag_seen [32];
  int           tag_bad_from [32];   // write: first bad beat, read: the one bad beat, 4 for none
  bit           tag_unhashable [32];
  bit           tag_response_sent [32];
  bit           tag_response_error [32];
  int           tag_response_wait [32];
  bit           tag_result_taken [32];
  int           tag_order [32];
  int           tag_dispatch_cycle [32];
  int           tag_ks_cycle [32];
  int           dispatch_count = 0;

  // Requests wait here until a tag is free
  logic [1:0]   pending_kind [$];
  bit           pending_fold [$];
  logic [1:0]   pending_slot [$];
  logic [8:0]   pending_tensor [$];
  logic [47:0]  pending_version [$];
  logic [33:0]  pending_addr [$];
  bit           pending_next [$];
  int           pending_bad_from [$];
  logic [511:0] pending_data [$];
  bit           pending_random_data [$];

  // TRAFFIC SETTINGS
  bit traffic_on = 1'b0;
  bit checks_on = 1'b0;           // the reset has acted and outputs are judged
  bit random_beat_order = 1'b0;   // beats of several lines interleave
  bit alternate_beats = 1'b0;     // each beat from another line than the last, where one is ready
  bit hold_beats = 1'b0;
  int beat_gap_percent = 0;
  int res_ready_percent = 100;
  int response_wait_max = 4;
  int response_error_percent = 0;
  int dispatch_gap_percent = 0;
  int slot_count = 4;             // key slots used by random requests
  int burst_percent = 0;          // chance in a cycle that beats start or stop being held
  bit burst_hold = 1'b0;
  bit corrupt_expected = 1'b0;
  bit corrupted = 1'b0;

  // Beats of one direction interleave when a beat of one line arrives while another is open
  bit open_line [2] = '{1'b0, 1'b0};
  int open_tag [2] = '{0, 0};
  int last_beat_tag = -1;

  // STATISTICS
  int beats_checked = 0;
  int results_checked = 0;
  int folded_results = 0;
  int lines_unhashable = 0;
  int read_errors = 0;
  int interleave_events = 0;
  int busy_cycles = 0;
  int ready_low_cycles = 0;
  int ready_low_run = 0;
  int ready_low_longest = 0;
  int hashed_beats_open = 0;     // beats of lines in a pass taken, whose result is not yet taken
  int tag_hashed_beats [32];
  int ks_rise_cycles [$];

  function automatic int busy_tags();
    int count;
    count = 0;
    for (int tag = 0; tag < 32; tag++) begin
      count += int'(tag_busy[tag]);
    end
    return count;
  endfunction

  function automatic bit all_idle();
    for (int tag = 0; tag < 32; tag++) begin
      if (tag_busy[tag]) begin
        return 1'b0;
      end
    end
    return pending_kind.size() == 0;
  endfunction

  task automatic queue_request(input logic [1:0] kind, input bit fold, input logic [1:0] slot,
                               input logic [8:0] tensor, input logic [47:0] version, input logic [33:0] address,
                               input bit next, input int bad_from, input logic [511:0] data, input bit random_data);
    pending_kind.push_back(kind);
    pending_fold.push_back(fold);
    pending_slot.push_back(slot);
    pending_tensor.push_back(tensor);
    pending_version.push_back(version);
    pending_addr.push_back(address);
    pending_next.push_back(next);
    pending_bad_from.push_back(bad_from);
    pending_data.push_back(data);
    pending_random_data.push_back(random_data);
  endtask

  task automatic queue_random_request(input int write_percent, input int pad_percent, input int fold_percent,
                                      input int bad_percent);
    int          choice;
    logic [1:0]  kind;
    bit          fold;
    bit          next;
    int          bad_from;
    logic [47:0] version;
    choice = $urandom_range(99);
    kind = choice < pad_percent ? KIND_PAD : choice < pad_percent + write_percent ? KIND_WRITE : KIND_READ;
    fold = kind == KIND_PAD || $urandom_range(99) < fold_percent;
    next = kind == KIND_WRITE || (kind == KIND_PAD && $urandom_range(1) == 1);
    bad_from = kind[1] == 1'b0 && $urandom_range(99) < bad_percent ? $urandom_range(3) : 4;
    version = 48'({$urandom, $urandom});
    if ($urandom_range(9) == 0) begin
      version = 48'hffff_ffff_fffe + 48'($urandom_range(1));
    end
    queue_request(kind, fold, 2'($urandom_range(slot_count - 1)), 9'($urandom), version,
                  kind == KIND_PAD ? 34'd0 : {2'($urandom), $urandom}, next, bad_from, '0, 1'b1);
  endtask

  // PER-CYCLE CHECKS
  // Everything is sampled and driven at the falling edge, so the slice sees it at the next rising edge.

  task automatic check_beat_out();
    int           tag;
    int           block;
    logic [127:0] expected;
    if (!xo_valid) begin
      return;
    end
    tag = int'(xo_tag);
    block = int'(xo_block);
    if (!tag_busy[tag] || block != tag_seen[tag]) begin
      fail($sformatf("unexpected beat out: tag %0d block %0d", tag, block));
      return;
    end
    expected = tag_in[tag][block] ^ tag_keystream[tag][block];
    if (corrupt_expected && !corrupted) begin
      expected[0] = ~expected[0];
      corrupted = 1'b1;
    end
    if (xo_data !== expected) begin
      fail($sformatf("tag %0d block %0d: xo_data %h, expected %h", tag, block, xo_data, expected));
    end
    if (xo_noc_id !== tag_noc_id[tag] || xo_side !== tag_side[tag][block]) begin
      fail($sformatf("tag %0d block %0d: xo_noc_id %h xo_side %h, expected %h and %h", tag, block, xo_noc_id,
                     xo_side, tag_noc_id[tag], tag_side[tag][block]));
    end
    if (cycle != tag_taken_cycle[tag][block] + 3) begin
      fail($sformatf("tag %0d block %0d: beat out %0d cycles after it was taken, expected 3", tag, block,
                     cycle - tag_taken_cycle[tag][block]));
    end
    tag_seen[tag]++;
    beats_checked++;
  endtask

  task automatic check_result();
    int           tag;
    bit           unhashable;
    bit           fold;
    bit           error;
    logic [63:0]  expected;
    logic [511:0] beats;
    tag = int'(res_noc_id[4:0]);
    if (!tag_busy[tag] || tag_result_taken[tag] || res_noc_id !== tag_noc_id[tag]) begin
      fail($sformatf("result with NoC ID %h, which has none pending", res_noc_id));
      return;
    end
    unhashable = tag_unhashable[tag] || tag_bad_from[tag] < 4;
    error = tag_bad_from[tag] < 4 || (tag_kind[tag] == KIND_WRITE && tag_response_error[tag]);
    if (tag_kind[tag] == KIND_PAD) begin
      fold = 1'b1;
      expected = tag_mask[tag];
      if (!(res_pad && res_fold && res_b && !res_error)) begin
        fail($sformatf("pad tag %0d: flags pad %b fold %b b %b error %b", tag, res_pad, res_fold, res_b, res_error));
      end
    end else if ((tag_kind[tag] == KIND_READ || tag_kind[tag] == KIND_WRITE) && tag_fold[tag]) begin
      fold = !unhashable;
      for (int beat = 0; beat < 4; beat++) begin
        beats[511 - 128 * beat -: 128] = tag_cipher[tag][beat];
      end
      expected = fold ? gf_multiply(line_hash(hash_key_model[tag_slot[tag]], beats, tag_addr[tag], tag_version[tag]),
                                    tag_mask[tag]) : 64'd0;
      if (tag_seen[tag] != 4) begin
        fail($sformatf("line tag %0d: result before its fourth beat", tag));
      end
      if (tag_kind[tag] == KIND_WRITE && !tag_response_sent[tag]) begin
        fail($sformatf("write tag %0d: result before its controller response", tag));
      end
      if (res_pad || res_fold != fold || res_b != (tag_kind[tag] == KIND_WRITE) || res_error != error) begin
        fail($sformatf("line tag %0d: flags pad %b fold %b b %b error %b, expected fold %b error %b", tag,
                       res_pad, res_fold, res_b, res_error, fold, error));
      end
    end else begin
      fail($sformatf("result for tag %0d, which expects none", tag));
      return;
    end
    if (res_value !== expected || res_tensor !== tag_tensor[tag]) begin
      fail($sformatf("tag %0d: res_value %h tensor %0d, expected %h tensor %0d", tag, res_value, res_tensor,
                     expected, tag_tensor[tag]));
    end
    if (tag_kind[tag] != KIND_PAD && !fold) begin
      lines_unhashable++;
    end
    if (tag_kind[tag] != KIND_PAD && fold) begin
      folded_results++;
    end
    if (tag_kind[tag] == KIND_READ && tag_bad_from[tag] < 4) begin
      read_errors++;
    end
    hashed_beats_open -= tag_hashed_beats[tag];
    tag_hashed_beats[tag] = 0;
    tag_result_taken[tag] = 1'b1;
    results_checked++;
  endtask

  task automatic check_tag_free();
    for (int tag = 0; tag < 32; tag++) begin
      bit expected;
      if (!tag_free[tag]) begin
        continue;
      end
      case (tag_kind[tag])
        KIND_READ:     expected = tag_fold[tag] ? tag_result_taken[tag] : tag_seen[tag] == 4;
        KIND_WRITE:    expected = tag_fold[tag] ? tag_result_taken[tag] : tag_seen[tag] == 4 && tag_response_sent[tag];
        KIND_PAD:      expected = tag_result_taken[tag];
        KIND_HASH_KEY: expected = 1'b1;
      endcase
      if (!tag_busy[tag] || !expected) begin
        fail($sformatf("tag %0d released early", tag));
      end
      tag_busy[tag] = 1'b0;
      tag_free_cycle[tag] = cycle;
      hashed_beats_open -= tag_hashed_beats[tag];
      tag_hashed_beats[tag] = 0;
    end
    for (int tag = 0; tag < 32; tag++) begin
      if (ks_ready[tag] && !(tag_busy[tag] && tag_kind[tag][1] == 1'b0)) begin
        fail($sformatf("ks_ready for tag %0d, which has no line", tag));
      end
      if (tag_busy[tag] && tag_kind[tag][1] == 1'b0 && tag_ks_cycle[tag] >= 0 && !ks_ready[tag]) begin
        fail($sformatf("ks_ready of tag %0d fell before the tag was freed", tag));
      end
      if (ks_ready[tag] && tag_ks_cycle[tag] < 0) begin
        tag_ks_cycle[tag] = cycle;
        ks_rise_cycles.push_back(cycle);
      end
    end
  endtask

  // PER-CYCLE DRIVERS
  task automatic drive_dispatch();
    int tag;
    int candidates [$];
    rq_valid = 1'b0;
    {rq_tag, rq_kind, rq_slot, rq_tensor, rq_next, rq_noc_id, rq_fold} = 28'($urandom);
    rq_addr = {2'($urandom), $urandom};
    rq_version = {16'($urandom), $urandom};
    if (pending_kind.size() == 0 || $urandom_range(99) < dispatch_gap_percent) begin
      return;
    end

    // A tag is dispatched again from the cycle after its tag_free pulse
    for (int candidate = 0; candidate < 32; candidate++) begin
      if (!tag_busy[candidate] && tag_free_cycle[candidate] < cycle) begin
        candidates.push_back(candidate);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    tag = candidates[$urandom_range(candidates.size() - 1)];

    tag_busy[tag] = 1'b1;
    tag_kind[tag] = pending_kind.pop_front();
    tag_fold[tag] = pending_fold.pop_front();
    tag_slot[tag] = pending_slot.pop_front();
    tag_tensor[tag] = pending_tensor.pop_front();
    rq_version = pending_version.pop_front();
    tag_addr[tag] = pending_addr.pop_front();
    rq_next = pending_next.pop_front();
    tag_bad_from[tag] = pending_bad_from.pop_front();
    begin
      logic [511:0] data;
      bit           random_data;
      data = pending_data.pop_front();
      random_data = pending_random_data.pop_front();
      for (int beat = 0; beat < 4; beat++) begin
        tag_in[tag][beat] = random_data ? {$urandom, $urandom, $urandom, $urandom} : data[511 - 128 * beat -: 128];
      end
    end
    tag_version[tag] = rq_next ? rq_version + 48'd1 : rq_version;
    tag_noc_id[tag] = {3'($urandom), 5'(tag)};
    tag_sent[tag] = 0;
    tag_seen[tag] = 0;
    tag_unhashable[tag] = 1'b0;
    tag_response_sent[tag] = 1'b0;
    tag_response_error[tag] = $urandom_range(99) < response_error_percent;
    tag_response_wait[tag] = $urandom_range(response_wait_max);
    tag_result_taken[tag] = 1'b0;
    tag_order[tag] = dispatch_count++;
    tag_dispatch_cycle[tag] = cycle;
    tag_ks_cycle[tag] = -1;
    tag_hashed_beats[tag] = 0;

    case (tag_kind[tag])
      KIND_READ, KIND_WRITE: begin
        for (int block = 0; block < 4; block++) begin
          tag_keystream[tag][block] = aes_encrypt(schedule[tag_slot[tag]],
            counter_block(2'd0, tag_tensor[tag], tag_version[tag], tag_addr[tag], 2'(block)));
        end
        tag_mask[tag] = 64'(aes_encrypt(schedule[tag_slot[tag]],
          counter_block(2'd1, tag_tensor[tag], tag_version[tag], tag_addr[tag], 2'd0)));
      end
      KIND_PAD: begin
        tag_mask[tag] = 64'(aes_encrypt(schedule[tag_slot[tag]],
          counter_block(2'd2, tag_tensor[tag], tag_version[tag], 34'd0, 2'd0)));
      end
      default: begin
        tag_mask[tag] = hash_key_model[tag_slot[tag]];
      end
    endcase

    rq_valid = 1'b1;
    rq_tag = 5'(tag);
    rq_kind = tag_kind[tag];
    rq_slot = tag_slot[tag];
    rq_tensor = tag_tensor[tag];
    rq_addr = tag_addr[tag];
    rq_noc_id = tag_noc_id[tag];
    rq_fold = tag_fold[tag];
  endtask

  task automatic drive_beats();
    int chosen;
    int candidates [$];
    xf_valid = 1'b0;
    {xf_tag, xf_block, xf_bad, xf_side} = 12'($urandom);
    xf_data = {$urandom, $urandom, $urandom, $urandom};
    if (!xf_ready) begin
      return;
    end
    if ($urandom_range(99) < burst_percent) begin
      burst_hold = !burst_hold;
    end
    if (hold_beats || burst_hold || $urandom_range(99) < beat_gap_percent) begin
      return;
    end
    for (int tag = 0; tag < 32; tag++) begin
      if (tag_busy[tag] && tag_kind[tag][1] == 1'b0 && ks_ready[tag] && tag_sent[tag] < 4
          && !(tag_fold[tag] && hash_busy)) begin
        candidates.push_back(tag);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end

    chosen = candidates[0];
    if (random_beat_order) begin
      chosen = candidates[$urandom_range(candidates.size() - 1)];
    end else if (alternate_beats) begin
      foreach (candidates[i]) begin
        if (candidates[i] != last_beat_tag && (chosen == last_beat_tag || tag_order[candidates[i]] < tag_order[chosen])) begin
          chosen = candidates[i];
        end
      end
    end else begin
      // Oldest line first, and a started line before any other
      foreach (candidates[i]) begin
        int tag;
        tag = candidates[i];
        if ((tag_sent[tag] > 0) != (tag_sent[chosen] > 0) ? tag_sent[tag] > 0 : tag_order[tag] < tag_order[chosen]) begin
          chosen = tag;
        end
      end
    end

    begin
      int block;
      int direction;
      block = tag_sent[chosen];
      xf_valid = 1'b1;
      xf_tag = 5'(chosen);
      xf_block = 2'(block);
      xf_data = tag_in[chosen][block];
      xf_bad = tag_kind[chosen] == KIND_WRITE ? block >= tag_bad_from[chosen] : block == tag_bad_from[chosen];
      tag_side[chosen][block] = xf_side;
      tag_taken_cycle[chosen][block] = cycle;
      tag_cipher[chosen][block] = tag_kind[chosen] == KIND_WRITE ? tag_in[chosen][block] ^ tag_keystream[chosen][block]
                                                                 : tag_in[chosen][block];
      if (tag_fold[chosen]) begin
        tag_hashed_beats[chosen]++;
        hashed_beats_open++;
      end
      direction = int'(tag_kind[chosen][0]);
      if (open_line[direction] && open_tag[direction] != chosen) begin
        tag_unhashable[open_tag[direction]] = 1'b1;
        tag_unhashable[chosen] = 1'b1;
        interleave_events++;
      end
      open_line[direction] = block != 3;
      open_tag[direction] = chosen;
      last_beat_tag = chosen;
      tag_sent[chosen]++;
    end
  endtask

  task automatic drive_responses();
    bq_valid = 1'b0;
    {bq_tag, bq_error} = 6'($urandom);
    for (int tag = 0; tag < 32; tag++) begin
      if (tag_busy[tag] && tag_kind[tag] == KIND_WRITE && tag_seen[tag] == 4 && !tag_response_sent[tag]) begin
        if (tag_response_wait[tag] > 0) begin
          tag_response_wait[tag]--;
        end else if (!bq_valid) begin
          bq_valid = 1'b1;
          bq_tag = 5'(tag);
          bq_error = tag_response_error[tag];
          tag_response_sent[tag] = 1'b1;
        end
      end
    end
  endtask

  // PORT RULES
  // Once the reset has acted, no control output is unknown, nor any field of a valid beat or result.
  // scan_out is left out, because the netlists drive it from the ends of the stitched chains.
  bit           result_waiting = 1'b0;
  bit           gates_forced = 1'b0;   // scan_mode high at the last rising edge
  logic [84:0]  result_fields;
  logic [146:0] beat_fields;

  always @(posedge clk) begin
    gates_forced <= scan_mode;
  end

  always @(negedge clk) begin
    if (checks_on) begin
      if ($isunknown({xf_ready, ks_ready, hash_busy, xo_valid, res_valid, tag_free})) begin
        fail("unknown control output");
      end
      if (xo_valid && $isunknown({xo_tag, xo_block, xo_noc_id, xo_side})) begin
        fail("unknown beat fields");
      end
      if (res_valid && $isunknown({res_pad, res_fold, res_b, res_error, res_tensor, res_noc_id, res_value})) begin
        fail("unknown result fields");
      end

      // The output register is clock-gated, so its fields hold between beats. A change there means
      // that a gate opened without a beat.
      if (!xo_valid && !gates_forced && {xo_tag, xo_block, xo_data, xo_noc_id, xo_side} !== beat_fields) begin
        fail($sformatf("xo fields changed without a beat, from %h to %h", beat_fields,
                       {xo_tag, xo_block, xo_data, xo_noc_id, xo_side}));
      end
    end
    beat_fields = {xo_tag, xo_block, xo_data, xo_noc_id, xo_side};
  end

  // The ciphertext buffer holds at most the hashed beats that are taken and not yet finished, so
  // hash_busy, which asks for more than 8 entries in use, cannot rise with fewer outstanding.
  // A forced drain writes at most three blocks after the beat already taken, so xf_ready is never
  // low for more than four cycles in a row.
  localparam int BUSY_ENTRIES = 8;
  localparam int READY_LOW_CYCLES = 4;

  always @(negedge clk) begin
    if (traffic_on) begin
      busy_cycles += hash_busy;
      if (hash_busy && hashed_beats_open <= BUSY_ENTRIES) begin
        fail($sformatf("hash_busy with only %0d hashed beats outstanding", hashed_beats_open));
      end

      if (!xf_ready) begin
        ready_low_cycles++;
        ready_low_run++;
        if (ready_low_run > ready_low_longest) begin
          ready_low_longest = ready_low_run;
        end
        if (ready_low_run > READY_LOW_CYCLES) begin
          fail($sformatf("xf_ready low for %0d cycles in a row", ready_low_run));
        end
      end else begin
        ready_low_run = 0;
      end

      check_beat_out();
      if (result_waiting
          && (!res_valid || {res_pad, res_fold, res_b, res_error, res_tensor, res_noc_id, res_value} !== result_fields)) begin
        fail("result withdrawn or changed before it was taken");
      end
      res_ready = $urandom_range(99) < res_ready_percent;
      if (res_valid && res_ready) begin
        check_result();
      end
      result_waiting = res_valid && !res_ready;
      result_fields = {res_pad, res_fold, res_b, res_error, res_tensor, res_noc_id, res_value};
      check_tag_free();
      drive_dispatch();
      drive_beats();
      drive_responses();
    end
  end

  // PHASES
  task automatic idle_inputs();
    rq_valid = 1'b0;
    rk_valid = 1'b0;
    xf_valid = 1'b0;
    bq_valid = 1'b0;
    res_ready = 1'b0;
    result_waiting = 1'b0;
    rq_tag = '0;
    rq_kind = '0;
    rq_slot = '0;
    rq_tensor = '0;
    rq_addr = '0;
    rq_version = '0;
    rq_next = 1'b0;
    rq_noc_id = '0;
    rq_fold = 1'b0;
    rk_slot = '0;
    rk_round = '0;
    rk_data = '0;
    xf_tag = '0;
    xf_block = '0;
    xf_data = '0;
    xf_bad = 1'b0;
    xf_side = '0;
    bq_tag = '0;
    bq_error = 1'b0;
  endtask

  task automatic clear_scoreboard();
    for (int tag = 0; tag < 32; tag++) begin
      tag_busy[tag] = 1'b0;
      tag_free_cycle[tag] = -1;
      tag_hashed_beats[tag] = 0;
    end
    pending_kind.delete();
    pending_fold.delete();
    pending_slot.delete();
    pending_tensor.delete();
    pending_version.delete();
    pending_addr.delete();
    pending_next.delete();
    pending_bad_from.delete();
    pending_data.delete();
    pending_random_data.delete();
    open_line = '{1'b0, 1'b0};
    last_beat_tag = -1;
    hashed_beats_open = 0;
  endtask

  task automatic wait_idle(input string phase, input int limit);
    int start;
    start = cycle;
    while (!all_idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        for (int tag = 0; tag < 32; tag++) begin
          if (tag_busy[tag]) begin
            $display("  tag %0d kind %0d fold %0d sent %0d seen %0d response %0d result %0d ks_ready %0d", tag,
                     tag_kind[tag], tag_fold[tag], tag_sent[tag], tag_seen[tag], tag_response_sent[tag],
                     tag_result_taken[tag], ks_ready[tag]);
          end
        end
        fail($sformatf("%s: not finished after %0d cycles", phase, limit));
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_ready_lines(input string phase, input int lines);
    int start;
    start = cycle;
    while ($countones(ks_ready) < lines) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: %0d of %0d lines ready after 2000 cycles", phase, $countones(ks_ready), lines));
        return;
      end
    end
  endtask

  // Outputs right after a reset, and the reset values while it acts
  task automatic check_reset_outputs(input string when, input bit ready);
    if (xf_ready !== ready || res_valid !== 1'b0 || xo_valid !== 1'b0 || ks_ready !== '0 || tag_free !== '0
        || hash_busy !== 1'b0) begin
      fail($sformatf("%s: xf_ready %b res_valid %b xo_valid %b ks_ready %h tag_free %h hash_busy %b", when,
                     xf_ready, res_valid, xo_valid, ks_ready, tag_free, hash_busy));
    end
  endtask

  // Words are sent slot by slot, round keys 0 to 10, from word first onward.
  task automatic install_keys(input int first);
    for (int word = first; word < 44; word++) begin
      rk_valid = 1'b1;
      rk_slot = 2'(word / 11);
      rk_round = 4'(word % 11);
      rk_data = schedule[word / 11][1407 - 128 * (word % 11) -: 128];
      @(negedge clk);
    end
    rk_valid = 1'b0;
    {rk_slot, rk_round} = 6'($urandom);
    rk_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic request_hash_keys();
    traffic_on = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      queue_request(KIND_HASH_KEY, 1'b0, 2'(slot), 9'h1ff, 48'habcdef, 34'h3_dead_beef, 1'b1, 4, '0, 1'b1);
    end
    wait_idle("hash keys", 200);
  endtask

  // Counted from the NoC request, dispatch is in cycle 3 and ks_ready reaches the slice's pins in
  // cycle 28, so the bit rises at most 25 cycles after the request cycle. A pad sent one cycle
  // behind a line in a pass shares the line's second wave, and its result then leaves within 29
  // cycles of its request. A third wave would add ten.
  localparam int KS_READY_CYCLES = 25;
  localparam int PAD_RESULT_CYCLES = 29;

  int ks_ready_latency = -1;
  int pad_result_latency = -1;

  task automatic measure_latency(input bit fold, input bit with_pad);
    int first;
    int line_tag;
    int pad_tag;
    int pad_result;
    first = dispatch_count;
    line_tag = -1;
    pad_tag = -1;
    pad_result = -1;
    random_beat_order = 1'b0;
    queue_request(KIND_READ, fold, 2'd0, 9'd5, 48'd7, 34'h12345, 1'b0, 4, '0, 1'b0);
    if (with_pad) begin
      queue_request(KIND_PAD, 1'b1, 2'd0, 9'd5, 48'd7, 34'd0, 1'b1, 4, '0, 1'b0);
    end
    while (!all_idle()) begin
      @(negedge clk);
      for (int tag = 0; tag < 32; tag++) begin
        if (tag_busy[tag] && tag_order[tag] == first) begin
          line_tag = tag;
        end
        if (tag_busy[tag] && tag_order[tag] == first + 1) begin
          pad_tag = tag;
        end
      end
      if (pad_tag >= 0 && pad_result < 0 && res_valid && res_noc_id == tag_noc_id[pad_tag]) begin
        pad_result = cycle - tag_dispatch_cycle[pad_tag];
      end
      if (line_tag >= 0 && tag_ks_cycle[line_tag] >= 0
          && tag_ks_cycle[line_tag] - tag_dispatch_cycle[line_tag] > KS_READY_CYCLES) begin
        fail($sformatf("latency: ks_ready %0d cycles after the request, bound %0d",
                       tag_ks_cycle[line_tag] - tag_dispatch_cycle[line_tag], KS_READY_CYCLES));
      end
      if (line_tag >= 0 && cycle > tag_dispatch_cycle[line_tag] + 200) begin
        fail("latency: line not finished after 200 cycles");
      end
    end
    $display("latency: fold %0d pad %0d, ks_ready %0d cycles after the request%s", fold, with_pad,
             tag_ks_cycle[line_tag] - tag_dispatch_cycle[line_tag],
             with_pad ? $sformatf(", pad result after %0d", pad_result) : "");
    ks_ready_latency = tag_ks_cycle[line_tag] - tag_dispatch_cycle[line_tag];
    pad_result_latency = pad_result;
    if (with_pad && (pad_result < 0 || pad_result > PAD_RESULT_CYCLES)) begin
      fail($sformatf("latency: pad result %0d cycles after its request, bound %0d", pad_result, PAD_RESULT_CYCLES));
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic run_reference_lines();
    // Ciphertext lines of the reference model, read in a pass: each result must be the model's value
    for (int i = 0; i < 32; i++) begin
      logic [867:0] vector;
      vector = line_hash_vectors[i];
      if (vector[703:640] != 64'(aes_encrypt(schedule[vector[865:864]],
            counter_block(2'd1, vector[860:852], vector[851:804], vector[801:768], 2'd0)))) begin
        fail($sformatf("reference line %0d: testbench mask differs from the vector", i));
      end
      queue_request(KIND_READ, 1'b1, vector[865:864], vector[860:852], vector[851:804], vector[801:768], 1'b0, 4,
                    vector[639:128], 1'b0);
    end
  endtask

  // Lines of one slot pack into full waves of three blocks, ten cycles each. Outside a pass three
  // lines take four waves and in a pass five, so the keystream of a steady stream is ready every
  // 13.3 or 16.7 cycles. The first six lines fill the pipeline and are not counted.
  task automatic measure_stream(input int lines, input bit fold, input int write_percent, input string name,
                                output real spacing);
    real bound;
    random_beat_order = 1'b0;
    res_ready_percent = 100;
    ks_rise_cycles.delete();
    for (int i = 0; i < lines; i++) begin
      bit write;
      write = $urandom_range(99) < write_percent;
      queue_request(write ? KIND_WRITE : KIND_READ, fold, 2'd1, 9'd3, 48'(i), 34'(i), write, 4, '0, 1'b1);
    end
    wait_idle(name, 40 * lines);
    spacing = real'(ks_rise_cycles[lines - 1] - ks_rise_cycles[5]) / (lines - 6);
    bound = fold ? 50.0 / 3.0 : 40.0 / 3.0;
    $display("%s: keystream every %0.2f cycles, bound %0.2f", name, spacing, bound);
    if (ks_rise_cycles.size() != lines || spacing > bound + 0.01) begin
      fail($sformatf("%s: keystream every %0.2f cycles", name, spacing));
    end
  endtask

  // Pairs of lines whose beats alternate, one pair at a time. The result counts show which lines
  // were hashed, apart from the scoreboard's own interleave model.
  task automatic alternate_pairs(input string phase, input logic [1:0] first_kind, input bit first_fold,
                                 input logic [1:0] second_kind, input bit second_fold, input int pairs,
                                 input int expected_folded, input int expected_unhashable);
    int folded_before;
    int unhashable_before;
    folded_before = folded_results;
    unhashable_before = lines_unhashable;
    for (int pair = 0; pair < pairs; pair++) begin
      hold_beats = 1'b1;
      queue_request(first_kind, first_fold, 2'(pair), 9'd40, 48'(pair), 34'(2 * pair), first_kind == KIND_WRITE, 4,
                    '0, 1'b1);
      queue_request(second_kind, second_fold, 2'(pair), 9'd41, 48'(pair), 34'(2 * pair + 1),
                    second_kind == KIND_WRITE, 4, '0, 1'b1);
      wait_ready_lines(phase, 2);
      alternate_beats = 1'b1;
      hold_beats = 1'b0;
      wait_idle(phase, 400);
      alternate_beats = 1'b0;
    end
    $display("%s: %0d lines folded, %0d counted only", phase, folded_results - folded_before,
             lines_unhashable - unhashable_before);
    if (folded_results - folded_before != expected_folded || lines_unhashable - unhashable_before != expected_unhashable) begin
      fail($sformatf("%s: expected %0d lines folded and %0d counted only", phase, expected_folded, expected_unhashable));
    end
  endtask

  // A core reset of eight cycles while lines are in flight. Requests and write responses offered
  // while the slice's own reset register is low must be dropped, and the first cycle after it
  // carries the first word of a new key install.
  task automatic reset_in_traffic();
    hold_beats = 1'b1;
    for (int i = 0; i < 40; i++) begin
      queue_random_request(40, 10, 70, 5);
    end
    repeat ($urandom_range(20, 40)) @(negedge clk);
    hold_beats = 1'b0;
    repeat ($urandom_range(5, 60)) @(negedge clk);
    $display("core reset in traffic: %0d tags busy, %0d requests waiting", busy_tags(),
             pending_kind.size());

    traffic_on = 1'b0;
    checks_on = 1'b0;
    idle_inputs();
    core_rst_n = 1'b0;
    @(negedge clk);
    for (int i = 1; i <= 8; i++) begin
      // Junk on the dispatch and response ports while the reset acts
      rq_valid = 1'b1;
      {rq_tag, rq_kind, rq_slot, rq_fold} = 10'($urandom);
      bq_valid = 1'b1;
      {bq_tag, bq_error} = 6'($urandom);
      if (i >= 2) begin
        check_reset_outputs("during reset", 1'b0);
      end
      if (i == 8) begin
        core_rst_n = 1'b1;
      end
      @(negedge clk);
    end
    idle_inputs();
    check_reset_outputs("first cycle after reset", 1'b0);
    clear_scoreboard();

    // New keys in every slot, so that nothing from before the reset can pass for a right answer
    for (int slot = 0; slot < 4; slot++) begin
      schedule[slot] = expand_key({$urandom, $urandom, $urandom, $urandom});
      hash_key_model[slot] = 64'(aes_encrypt(schedule[slot], counter_block(2'd3, 9'd0, 48'd0, 34'd0, 2'd0)));
    end
    rk_valid = 1'b1;
    rk_slot = 2'd0;
    rk_round = 4'd0;
    rk_data = schedule[0][1407 -: 128];
    @(negedge clk);
    checks_on = 1'b1;
    check_reset_outputs("after reset", 1'b1);
    install_keys(1);
    request_hash_keys();
  endtask

  // Every tag gets a line outside a pass, and its beats wait until the lines' keystream is ready.
  task automatic make_lines_ready(input string phase);
    hold_beats = 1'b1;
    for (int i = 0; i < 32; i++) begin
      queue_request(KIND_READ, 1'b0, 2'($urandom_range(3)), 9'($urandom), 48'({$urandom, $urandom}),
                    {2'($urandom), $urandom}, 1'b0, 4, '0, 1'b1);
    end
    wait_ready_lines(phase, 32);
    repeat (4) @(negedge clk);
  endtask

  // SCAN CAPTURE
  // With scan_mode high and scan_en low every clock gate is open, so every tag entry loads the input
  // register in each cycle, and the XOR path's registers follow xf_* with no beat valid. Each sweep
  // holds one NoC ID on rq_noc_id and presents every tag in turn on xf_tag: xo_noc_id must return
  // that ID for each of them three cycles later, whatever the tag's own request carried.
  task automatic scan_capture();
    logic [7:0] noc_id;
    int         order [$];
    logic [4:0] sent_tag [$];
    logic [1:0] sent_block [$];
    logic [3:0] sent_side [$];

    make_lines_ready("scan capture");
    traffic_on = 1'b0;
    idle_inputs();

    // Entries then hold a read line outside a pass, so the waiting beats still leave as reads
    rq_kind = KIND_READ;
    rq_fold = 1'b0;
    scan_mode = 1'b1;
    noc_id = 8'($urandom);
    for (int sweep = 0; sweep < 2; sweep++) begin
      noc_id = sweep == 0 ? noc_id : ~noc_id;
      rq_noc_id = noc_id;
      repeat (2) @(negedge clk);
      order.delete();
      for (int tag = 0; tag < 32; tag++) begin
        order.insert($urandom_range(order.size()), tag);
      end
      sent_tag.delete();
      sent_block.delete();
      sent_side.delete();
      for (int step = 0; step < 35; step++) begin
        if (step >= 3) begin
          if (xo_tag !== sent_tag[step - 3] || xo_block !== sent_block[step - 3] || xo_side !== sent_side[step - 3]) begin
            fail($sformatf("scan capture: xo_tag %0d xo_block %0d xo_side %h, expected %0d, %0d and %h", xo_tag,
                           xo_block, xo_side, sent_tag[step - 3], sent_block[step - 3], sent_side[step - 3]));
          end
          if (xo_noc_id !== noc_id) begin
            fail($sformatf("scan capture: the entry of tag %0d gave NoC ID %h, expected %h", sent_tag[step - 3],
                           xo_noc_id, noc_id));
          end
        end
        if (xo_valid !== 1'b0 || res_valid !== 1'b0 || tag_free !== '0 || ks_ready !== '1 || xf_ready !== 1'b1) begin
          fail($sformatf("scan capture: xo_valid %b res_valid %b tag_free %h ks_ready %h xf_ready %b", xo_valid,
                         res_valid, tag_free, ks_ready, xf_ready));
        end
        if (step < 32) begin
          xf_tag = 5'(order[step]);
          {xf_block, xf_side} = 6'($urandom);
          xf_data = {$urandom, $urandom, $urandom, $urandom};
          sent_tag.push_back(xf_tag);
          sent_block.push_back(xf_block);
          sent_side.push_back(xf_side);
        end
        @(negedge clk);
      end
    end
    scan_mode = 1'b0;
    idle_inputs();
    @(negedge clk);
    $display("scan capture: 2 sweeps of 32 tags with the clock gates forced open");

    // Back in function, the waiting beats carry the last NoC ID and the keystream written before
    for (int tag = 0; tag < 32; tag++) begin
      tag_noc_id[tag] = noc_id;
    end
    traffic_on = 1'b1;
    hold_beats = 1'b0;
    wait_idle("after scan capture", 1000);

    // The hash keys were overwritten with the gates open
    request_hash_keys();
    for (int i = 0; i < 250; i++) begin
      queue_random_request(40, 8, 80, 5);
    end
    wait_idle("traffic after scan capture", 8000);
  endtask

  // TESTS
  task automatic test_latency();
    measure_latency(1'b0, 1'b0);
    measure_latency(1'b1, 1'b1);
    $display("FIGURE ks_ready_cycles %0d", ks_ready_latency);
    $display("FIGURE pad_result_cycles %0d", pad_result_latency);

    // Reference model lines
    run_reference_lines();
    wait_idle("reference lines", 4000);
    $display("reference lines: %0d results checked", results_checked);

    // Keystream vectors through reads with zero data, so xo_data is the keystream itself
    for (int i = 0; i < 64; i += 4) begin
      queue_request(KIND_READ, 1'b0, keystream_vectors[i][485:484], keystream_vectors[i][352:344],
                    keystream_vectors[i][343:296], keystream_vectors[i][293:260], 1'b0, 4, '0, 1'b0);
    end
    wait_idle("keystream vectors", 4000);

    // Pads of the reference model
    for (int i = 0; i < 16; i++) begin
      queue_request(KIND_PAD, 1'b1, pad_vectors[i][253:252], pad_vectors[i][248:240], pad_vectors[i][239:192],
                    34'd0, 1'b0, 4, '0, 1'b0);
    end
    wait_idle("pads", 4000);
  endtask

  // Back-to-back lines of one slot, then a sustained stream in a pass with reads and writes mixed
  task automatic test_workload();
    real spacing;
    measure_stream(30, 1'b0, 0, "stream outside a pass", spacing);
    measure_stream(30, 1'b1, 0, "stream in a pass", spacing);
    measure_stream(240, 1'b1, 50, "reads and writes in a pass", spacing);
    $display("FIGURE slice_cycles_per_line %0.2f", spacing);
  endtask

  // Write lines in a pass, with controller responses before and after the hash, then with bad
  // strobes and controller errors
  task automatic test_writes();
    response_wait_max = 30;
    for (int i = 0; i < 24; i++) begin
      queue_random_request(100, 0, 100, 0);
    end
    wait_idle("writes", 8000);
    response_error_percent = 30;
    for (int i = 0; i < 48; i++) begin
      queue_random_request(100, 0, 70, 25);
    end
    wait_idle("writes with errors", 8000);
    if (lines_unhashable == 0) begin
      fail("writes: no line was counted only");
    end
  endtask

  // Alternating beats: a read and a write line are both hashed, two lines of one direction are not,
  // and a line in a pass is not hashed after its beats alternated with a line outside any pass
  task automatic test_interleave();
    int folded_before;
    int unhashable_before;
    alternate_pairs("read and write alternate", KIND_READ, 1'b1, KIND_WRITE, 1'b1, 8, 16, 0);
    alternate_pairs("two reads alternate", KIND_READ, 1'b1, KIND_READ, 1'b1, 8, 0, 16);
    alternate_pairs("read outside a pass alternates", KIND_READ, 1'b0, KIND_READ, 1'b1, 8, 0, 8);
    alternate_pairs("two writes alternate", KIND_WRITE, 1'b1, KIND_WRITE, 1'b1, 8, 0, 16);

    // A controller error on one read beat: counted only, like a bad write strobe
    folded_before = folded_results;
    unhashable_before = lines_unhashable;
    for (int i = 0; i < 8; i++) begin
      queue_request(KIND_READ, 1'b1, 2'(i), 9'd42, 48'(i), 34'(i), 1'b0, i % 4, '0, 1'b1);
    end
    wait_idle("read errors", 2000);
    $display("read errors: %0d lines folded, %0d counted only", folded_results - folded_before,
             lines_unhashable - unhashable_before);
    if (folded_results != folded_before || lines_unhashable - unhashable_before != 8) begin
      fail("read errors: every line with an error beat must be counted only");
    end
  endtask

  // Beats every cycle against the waves: a backlog of ready lines keeps the buffer port busy while
  // new keystream blocks wait for it, so forced writes must take the port
  task automatic test_flood();
    for (int round = 0; round < 4; round++) begin
      hold_beats = 1'b1;
      for (int i = 0; i < 40; i++) begin
        queue_random_request(30, 5, 0, 0);
      end
      wait_ready_lines("flood", 12);
      hold_beats = 1'b0;
      wait_idle("flood", 4000);
    end
    if (ready_low_cycles == 0) begin
      fail("flood: xf_ready never fell");
    end
  endtask

  // Keystream for 32 lines in a pass first, then all their beats at once: the slice must raise
  // hash_busy and hold the beats that come after it
  task automatic test_hash_busy();
    res_ready_percent = 30;
    for (int round = 0; round < 3; round++) begin
      hold_beats = 1'b1;
      for (int i = 0; i < 32; i++) begin
        queue_random_request(50, 0, 100, 0);
      end
      wait_ready_lines("hash pressure", 32);
      hold_beats = 1'b0;
      wait_idle("hash pressure", 4000);
    end
    if (busy_cycles == 0) begin
      fail("hash pressure: hash_busy never rose");
    end
  endtask

  // WAVE PACKING
  // A request of the staged slot joins the next wave in whichever cycle it arrives. Each pair sends
  // a first request and, 0 to 12 cycles later, a second one of the same slot, so that the second
  // meets every cycle of the first one's wave.
  task automatic queue_of_kind(input int kind, input logic [1:0] slot);
    case (kind)
      0: queue_request(KIND_READ, 1'b0, slot, 9'($urandom), 48'({$urandom, $urandom}), {2'($urandom), $urandom},
                       1'b0, 4, '0, 1'b1);
      1: queue_request(KIND_READ, 1'b1, slot, 9'($urandom), 48'({$urandom, $urandom}), {2'($urandom), $urandom},
                       1'b0, 4, '0, 1'b1);
      2: queue_request(KIND_WRITE, 1'b1, slot, 9'($urandom), 48'({$urandom, $urandom}), {2'($urandom), $urandom},
                       1'b1, 4, '0, 1'b1);
      3: queue_request(KIND_PAD, 1'b1, slot, 9'($urandom), 48'({$urandom, $urandom}), 34'd0, 1'($urandom), 4, '0,
                       1'b1);
      default: queue_request(KIND_HASH_KEY, 1'b0, slot, 9'($urandom), 48'({$urandom, $urandom}),
                             {2'($urandom), $urandom}, 1'($urandom), 4, '0, 1'b1);
    endcase
  endtask

  task automatic test_packing();
    int pairs;
    pairs = 0;
    for (int first = 0; first < 5; first++) begin
      for (int second = 0; second < 4; second++) begin
        for (int gap = 0; gap <= 12; gap++) begin
          logic [1:0] slot;
          slot = 2'($urandom);
          queue_of_kind(first, slot);
          repeat (gap) @(negedge clk);
          queue_of_kind(second, slot);
          wait_idle("packing", 400);
          pairs++;
        end
      end
    end
    $display("packing: %0d pairs of one slot", pairs);
  endtask

  // Three core resets at random points of the traffic, then a random mix
  task automatic test_reset();
    for (int i = 0; i < 3; i++) begin
      reset_in_traffic();
    end
    for (int i = 0; i < 500; i++) begin
      queue_random_request(40, 8, 80, 15);
    end
    wait_idle("after the resets", 20000);
  endtask

  // Random mix in blocks of 250 lines, each block with its own beat order, gaps, back-pressure,
  // error rate and number of key slots
  task automatic test_random();
    for (int block = 0; block < (random_lines + 249) / 250; block++) begin
      random_beat_order = $urandom_range(2) == 0;
      burst_percent = $urandom_range(1) == 0 ? 0 : $urandom_range(2, 8);
      burst_hold = 1'b0;
      beat_gap_percent = $urandom_range(40);
      res_ready_percent = $urandom_range(20, 100);
      response_error_percent = $urandom_range(20);
      dispatch_gap_percent = $urandom_range(50);
      slot_count = $urandom_range(1, 4);
      for (int i = 0; i < 250; i++) begin
        queue_random_request(40, 8, 80, 15);
      end
      wait_idle("random", 50000);
    end
    if (lines_unhashable == 0 || interleave_events == 0 || read_errors == 0) begin
      fail("random: no unhashable line, interleave or read error was exercised");
    end
  endtask

  // MAIN SEQUENCE
  string test = "";
  bit    test_started = 1'b0;
  bit    test_ended = 1'b0;
  int    seed = 1;
  int    random_lines = 4000;

  initial begin
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("lines=%d", random_lines));
    void'($value$plusargs("watchdog=%d", watchdog));
    corrupt_expected = $test$plusargs("corrupt_expected");
    idle_inputs();
    clear_scoreboard();
    core_rst_n = 1'b0;

    $readmemh({cases, "/aes_kat.hex"}, aes_kat_vectors);
    $readmemh({cases, "/round_keys.hex"}, round_key_vectors);
    $readmemh({cases, "/keystream.hex"}, keystream_vectors);
    $readmemh({cases, "/line_hash.hex"}, line_hash_vectors);
    $readmemh({cases, "/pad.hex"}, pad_vectors);
    $readmemh({cases, "/hash_key.hex"}, hash_key_vectors);
    $readmemh({cases, "/gf_mul.hex"}, gf_vectors);

    build_sbox();
    check_models();
    $display("models checked against the reference vectors");

    // Reset from time 0
    repeat (10) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    checks_on = 1'b1;
    check_reset_outputs("after reset", 1'b1);

    // Keys, then one hash-key request a slot with junk in the fields that the slice ignores
    @(negedge clk);
    install_keys(0);
    request_hash_keys();

    if (test inside {"workload", "latency", "writes", "interleave", "flood", "hash_busy", "packing",
                     "reset", "scan_capture", "random"}) begin
      test_started = 1'b1;
      wait (test_ended);
    end else begin
      fail($sformatf("unknown test '%s'", test));
    end

    traffic_on = 1'b0;
    $display("beats checked %0d, results checked %0d, lines counted only %0d, read lines with an error beat %0d",
             beats_checked, results_checked, lines_unhashable, read_errors);
    $display("interleaved beats %0d, hash_busy high in %0d cycles, xf_ready low in %0d cycles, longest %0d",
             interleave_events, busy_cycles, ready_low_cycles, ready_low_longest);
    if (beats_checked == 0) begin
      fail("no beat was checked");
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Each test runs in a process of its own, started once the steps that every run takes are
  // done. With every test in one process, each shared step was written out again at every call
  // into one function of the compiled bench, which took most of a bench build to compile.

  initial begin
    wait (test_started);
    if (test == "workload") begin
      test_workload();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "latency") begin
      test_latency();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "writes") begin
      test_writes();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "interleave") begin
      test_interleave();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "flood") begin
      test_flood();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "hash_busy") begin
      test_hash_busy();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "packing") begin
      test_packing();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "reset") begin
      test_reset();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "scan_capture") begin
      scan_capture();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "random") begin
      test_random();
      test_ended = 1'b1;
    end
  end

endmodule
