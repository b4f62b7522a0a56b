// Unit testbench of the encryption slice, self-checking against its own AES and GF(2^64) models.

module mee_slice_unit_tb;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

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
  logic [31:0]   scan_out;

  mee_slice dut (
    .core_clk   (clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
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

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // AES MODEL
  // Byte n of a 128-bit value is bits [127-8n -: 8]; byte n sits in row n % 4, column n / 4.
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

  // VECTORS FROM THE REFERENCE MODEL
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

  // Unit check of the multiplier alone
  logic [63:0] gf_a;
  logic [63:0] gf_b;
  logic [63:0] gf_product;

  mee_slice_gf_multiply u_gf_check (
    .a       (gf_a),
    .b       (gf_b),
    .product (gf_product)
  );

  task automatic check_models();
    for (int i = 0; i < 14; i++) begin
      if (aes_encrypt(expand_key(aes_kat_vectors[i][383:256]), aes_kat_vectors[i][255:128]) != aes_kat_vectors[i][127:0]) begin
        fail($sformatf("bench AES differs from known answer %0d", i));
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      schedule[slot] = expand_key(round_key_vectors[slot][1407:1280]);
      if (schedule[slot] != round_key_vectors[slot]) begin
        fail($sformatf("bench key schedule differs for slot %0d", slot));
      end
      hash_key_model[slot] = 64'(aes_encrypt(schedule[slot], counter_block(2'd3, 9'd0, 48'd0, 34'd0, 2'd0)));
      if (hash_key_model[slot] != hash_key_vectors[slot][63:0]) begin
        fail($sformatf("bench hash key differs for slot %0d", slot));
      end
    end
    for (int i = 0; i < 64; i++) begin
      logic [1:0] slot;
      slot = keystream_vectors[i][485:484];
      if (aes_encrypt(schedule[slot], keystream_vectors[i][255:128]) != keystream_vectors[i][127:0]
          || counter_block(2'd0, keystream_vectors[i][352:344], keystream_vectors[i][343:296],
                           keystream_vectors[i][293:260], keystream_vectors[i][257:256]) != keystream_vectors[i][255:128]) begin
        fail($sformatf("bench keystream differs for vector %0d", i));
      end
    end
    for (int i = 0; i < 16; i++) begin
      logic [127:0] block;
      block = aes_encrypt(schedule[pad_vectors[i][253:252]], pad_vectors[i][191:64]);
      if (block[63:0] != pad_vectors[i][63:0]) begin
        fail($sformatf("bench pad differs for vector %0d", i));
      end
    end
    for (int i = 0; i < 32; i++) begin
      logic [63:0] hash;
      hash = line_hash(line_hash_vectors[i][767:704], line_hash_vectors[i][639:128],
                       line_hash_vectors[i][801:768], line_hash_vectors[i][851:804]);
      if (hash != line_hash_vectors[i][127:64] || gf_multiply(hash, line_hash_vectors[i][703:640]) != line_hash_vectors[i][63:0]) begin
        fail($sformatf("bench line hash differs for vector %0d", i));
      end
    end
    for (int i = 0; i < 31; i++) begin
      if (gf_multiply(gf_vectors[i][191:128], gf_vectors[i][127:64]) != gf_vectors[i][63:0]) begin
        fail($sformatf("bench GF product differs for vector %0d", i));
      end
    end
  endtask

  task automatic check_multiplier();
    for (int i = 0; i < 31 + 200; i++) begin
      if (i < 31) begin
        gf_a = gf_vectors[i][191:128];
        gf_b = gf_vectors[i][127:64];
      end else begin
        gf_a = {$urandom, $urandom};
        gf_b = {$urandom, $urandom};
      end
      #0.01;
      if (gf_product !== gf_multiply(gf_a, gf_b)) begin
        fail($sformatf("multiplier: %h * %h gave %h", gf_a, gf_b, gf_product));
      end
    end
  endtask

  // SCOREBOARD OF THE 32 TAGS
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_PAD = 2'd2;
  localparam logic [1:0] KIND_HASH_KEY = 2'd3;

  bit           tag_busy [32];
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
  int           dispatch_count = 0;

  // Pending requests, filled by the test phases and dispatched in order as tags come free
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
  bit random_beat_order = 1'b0;   // beats of several lines interleave
  bit alternate_beats = 1'b0;     // each beat from another line than the last, where one is ready
  int beat_gap_percent = 0;
  int res_ready_percent = 100;
  int response_wait_max = 4;
  int response_error_percent = 0;
  int dispatch_gap_percent = 0;
  bit hold_beats = 1'b0;
  bit corrupt_expected = 1'b0;
  bit corrupted = 1'b0;

  // Interleave model: a beat of one line while another line of the same direction is open, in a
  // pass or not
  bit open_line [2] = '{1'b0, 1'b0};
  int open_tag [2] = '{0, 0};
  int last_beat_tag = -1;

  int results_checked = 0;
  int busy_cycles = 0;
  int buffer_peak = 0;
  int mask_waits = 0;
  int entry_read_waits = 0;
  int value_write_waits = 0;
  int queue_reads = 0;
  int interleave_events = 0;
  int folded_results = 0;
  int read_errors = 0;
  int beats_checked = 0;
  int lines_unhashable = 0;
  int ready_low_cycles = 0;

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
    queue_request(kind, fold, 2'($urandom_range(3)), 9'($urandom), version,
                  kind == KIND_PAD ? 34'd0 : {2'($urandom), $urandom}, next, bad_from, '0, 1'b1);
  endtask

  // PER-CYCLE TRAFFIC
  // Everything is driven and sampled at the falling edge, so the slice sees it at the next rising edge.

  task automatic check_beat_out();
    int          tag;
    int          block;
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
      fail($sformatf("tag %0d block %0d: xo_noc_id or xo_side wrong", tag, block));
    end
    if (cycle != tag_taken_cycle[tag][block] + 3) begin
      fail($sformatf("tag %0d block %0d: beat out %0d cycles after it was taken, expected 3", tag, block,
                     cycle - tag_taken_cycle[tag][block]));
    end
    tag_seen[tag]++;
    beats_checked++;
  endtask

  task automatic check_result();
    int          tag;
    bit          unhashable;
    bit          fold;
    bit          error;
    logic [63:0] expected;
    logic [511:0] beats;
    tag = int'(res_noc_id[4:0]);
    if (!tag_busy[tag] || tag_result_taken[tag]) begin
      fail($sformatf("result for a tag without one pending: %0d", tag));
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
    end
    for (int tag = 0; tag < 32; tag++) begin
      if (ks_ready[tag] && !(tag_busy[tag] && tag_kind[tag][1] == 1'b0)) begin
        fail($sformatf("ks_ready for tag %0d, which has no line", tag));
      end
    end
  endtask

  task automatic drive_dispatch();
    int tag;
    rq_valid = 1'b0;
    if (pending_kind.size() == 0 || $urandom_range(99) < dispatch_gap_percent) begin
      return;
    end
    tag = -1;
    for (int candidate = 0; candidate < 32; candidate++) begin
      if (!tag_busy[candidate] && tag < 0) begin
        tag = candidate;
      end
    end
    if (tag < 0) begin
      return;
    end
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
    if (!xf_ready) begin
      ready_low_cycles++;
      return;
    end
    if (hold_beats || $urandom_range(99) < beat_gap_percent) begin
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
      block = tag_sent[chosen];
      xf_valid = 1'b1;
      xf_tag = 5'(chosen);
      xf_block = 2'(block);
      xf_data = tag_in[chosen][block];
      xf_bad = tag_kind[chosen] == KIND_WRITE ? block >= tag_bad_from[chosen] : block == tag_bad_from[chosen];
      xf_side = 4'($urandom);
      tag_side[chosen][block] = xf_side;
      tag_taken_cycle[chosen][block] = cycle;
      tag_cipher[chosen][block] = tag_kind[chosen] == KIND_WRITE ? tag_in[chosen][block] ^ tag_keystream[chosen][block]
                                                                 : tag_in[chosen][block];
      begin
        int direction;
        direction = int'(tag_kind[chosen][0]);
        if (open_line[direction] && open_tag[direction] != chosen) begin
          tag_unhashable[open_tag[direction]] = 1'b1;
          tag_unhashable[chosen] = 1'b1;
        end
        open_line[direction] = block != 3;
        open_tag[direction] = chosen;
      end
      last_beat_tag = chosen;
      tag_sent[chosen]++;
    end
  endtask

  task automatic drive_responses();
    bq_valid = 1'b0;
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

  // Control outputs are never unknown after reset, nor the fields of a valid beat or result.
  always @(negedge clk) begin
    if (core_rst_n && dut.rst_n) begin
      if ($isunknown({xf_ready, ks_ready, hash_busy, xo_valid, res_valid, tag_free, scan_out})) begin
        fail("unknown control output");
      end
      if (xo_valid && $isunknown({xo_tag, xo_block, xo_noc_id, xo_side})) begin
        fail("unknown beat fields");
      end
      if (res_valid && $isunknown({res_pad, res_fold, res_b, res_error, res_tensor, res_noc_id, res_value})) begin
        fail("unknown result fields");
      end
    end
  end

  always @(negedge clk) begin
    if (traffic_on) begin
      busy_cycles += hash_busy;
      mask_waits += dut.u_hash.busy_q && dut.u_hash.operand_q == 4'd10 && !dut.u_hash.mask_ready_now;
      entry_read_waits += int'(dut.u_hash.tag_read && !dut.u_hash.tag_grant)
                        + int'(dut.u_result.tag_read && !dut.u_result.tag_grant);
      value_write_waits += dut.u_hash.value_write && !dut.u_hash.value_grant;
      queue_reads += dut.u_request.queue_pop;
      interleave_events += dut.u_hash.interleaved;
      if ($countones(dut.u_hash.entry_valid_q) > buffer_peak) begin
        buffer_peak = $countones(dut.u_hash.entry_valid_q);
      end
      check_beat_out();
      res_ready = $urandom_range(99) < res_ready_percent;
      if (res_valid && res_ready) begin
        check_result();
      end
      check_tag_free();
      drive_dispatch();
      drive_beats();
      drive_responses();
    end
  end

  // LATENCY PROBES
  // Cycle numbers count from the NoC request, so the slice input register holds the request in cycle 3.
  int  probe_start = -1;
  int  probe_issue [$];
  int  probe_prewhiten [$];
  int  probe_round [$];
  int  probe_deposit [$];
  int  probe_second_wave = 0;  // lanes filled in the second wave
  int  probe_data_write [$];
  int  probe_ks_ready = -1;
  int  probe_tag = 0;
  bit  probing = 1'b0;

  always @(negedge clk) begin
    if (probing) begin
      if (dut.u_request.input_valid_q && probe_start < 0) begin
        probe_start = cycle - 3;
      end
      if (probe_start >= 0) begin
        if (dut.u_scheduler.issue) begin
          probe_issue.push_back(cycle - probe_start);
        end
        if (dut.u_scheduler.lane_load != 3'b000) begin
          probe_prewhiten.push_back(cycle - probe_start);
        end
        if (dut.u_scheduler.lane_advance != 3'b000 && dut.u_scheduler.round_q == 4'd1) begin
          probe_round.push_back(cycle - probe_start);
        end
        if (dut.u_scheduler.deposit) begin
          probe_deposit.push_back(cycle - probe_start);
          if (probe_deposit.size() == 2) begin
            probe_second_wave = $countones(dut.u_scheduler.deposit_valid);
          end
        end
        if (dut.u_keystream.buffer_write) begin
          probe_data_write.push_back(cycle - probe_start);
        end
        if (ks_ready[probe_tag] && probe_ks_ready < 0) begin
          probe_ks_ready = cycle - probe_start;
        end
      end
    end
  end

  // DRAIN BOUND
  // Cycles from a wave's deposit until the output register is empty again.
  int deposit_cycle = -1;
  int drain_max = 0;
  int waves = 0;

  always @(negedge clk) begin
    if (core_rst_n) begin
      if (dut.u_scheduler.deposit) begin
        deposit_cycle = cycle;
        waves++;
      end else if (deposit_cycle >= 0 && dut.u_keystream.slot_valid_q == 3'b000) begin
        if (cycle - deposit_cycle - 1 > drain_max) begin
          drain_max = cycle - deposit_cycle - 1;
        end
        deposit_cycle = -1;
      end
    end
  end

  // PHASES
  task automatic idle_inputs();
    rq_valid = 1'b0;
    rk_valid = 1'b0;
    xf_valid = 1'b0;
    bq_valid = 1'b0;
    res_ready = 1'b0;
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

  task automatic wait_idle(input string phase, input int limit);
    int start;
    start = cycle;
    while (!all_idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: not finished after %0d cycles", phase, limit));
        for (int tag = 0; tag < 32; tag++) begin
          if (tag_busy[tag]) begin
            $display("  tag %0d kind %0d fold %0d sent %0d seen %0d response %0d result %0d ks_ready %0d", tag,
                     tag_kind[tag], tag_fold[tag], tag_sent[tag], tag_seen[tag], tag_response_sent[tag],
                     tag_result_taken[tag], ks_ready[tag]);
          end
        end
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic install_keys();
    for (int slot = 0; slot < 4; slot++) begin
      for (int round = 0; round <= 10; round++) begin
        @(negedge clk);
        rk_valid = 1'b1;
        rk_slot = 2'(slot);
        rk_round = 4'(round);
        rk_data = schedule[slot][1407 - 128 * round -: 128];
      end
    end
    @(negedge clk);
    rk_valid = 1'b0;
  endtask

  function automatic string cycle_list(input int cycles [$]);
    string text;
    text = "";
    foreach (cycles[i]) begin
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", cycles[i])};
    end
    return text;
  endfunction

  task automatic measure_latency(input bit fold, input bit with_pad);
    @(negedge clk);
    probe_issue.delete();
    probe_prewhiten.delete();
    probe_round.delete();
    probe_deposit.delete();
    probe_data_write.delete();
    probe_start = -1;
    probe_ks_ready = -1;
    probe_tag = 0;
    probing = 1'b1;
    random_beat_order = 1'b0;
    queue_request(KIND_READ, fold, 2'd0, 9'd5, 48'd7, 34'h12345, 1'b0, 4, '0, 1'b0);
    if (with_pad) begin
      queue_request(KIND_PAD, 1'b1, 2'd0, 9'd5, 48'd7, 34'd0, 1'b1, 4, '0, 1'b0);
    end
    wait_idle("latency", 200);
    probing = 1'b0;
    if (fold && with_pad) begin
      $display("latency: line in a pass and a pad one cycle later, line request in the slice input register in cycle 3");
    end else begin
      $display("latency: line outside a pass, request in the slice input register in cycle 3");
    end
    $display("latency: wave issues in cycles %s (required 4 and 14)", cycle_list(probe_issue));
    $display("latency: prewhitening in cycles %s (required 5 and 15)", cycle_list(probe_prewhiten));
    $display("latency: first rounds in cycles %s (required 6 and 16)", cycle_list(probe_round));
    $display("latency: waves leave the lanes in cycles %s (required 15 and 25)", cycle_list(probe_deposit));
    $display("latency: data blocks written in cycles %s (last required by 27)", cycle_list(probe_data_write));
    $display("latency: ks_ready visible in cycle %0d (required by 28)", probe_ks_ready);
    if (fold && with_pad) begin
      $display("FIGURE slice_last_keystream_write_cycle %0d", probe_data_write[3]);
      $display("FIGURE slice_ks_ready_cycle %0d", probe_ks_ready);
    end
    if (probe_issue.size() != 2 || probe_issue[0] != 4 || probe_issue[1] != 14) begin
      fail("latency: wave issue cycles");
    end
    if (probe_prewhiten.size() != 2 || probe_prewhiten[0] != 5 || probe_prewhiten[1] != 15) begin
      fail("latency: prewhitening cycles");
    end
    if (probe_round.size() != 2 || probe_round[0] != 6 || probe_round[1] != 16) begin
      fail("latency: first round cycles");
    end
    if (probe_deposit.size() != 2 || probe_deposit[0] != 15 || probe_deposit[1] != 25) begin
      fail("latency: wave end cycles");
    end
    if (probe_second_wave != (fold ? 2 : 1) + with_pad) begin
      fail($sformatf("latency: second wave carried %0d blocks", probe_second_wave));
    end
    if (probe_data_write.size() != 4 || probe_data_write[3] > 27) begin
      fail("latency: last keystream block written too late");
    end
    if (probe_ks_ready < 0 || probe_ks_ready > 28) begin
      fail("latency: ks_ready too late");
    end
  endtask

  task automatic check_hash_keys();
    for (int slot = 0; slot < 4; slot++) begin
      if (dut.u_hash.hash_key_value[slot] !== hash_key_vectors[slot][63:0]) begin
        fail($sformatf("H of slot %0d is %h, expected %h", slot, dut.u_hash.hash_key_value[slot],
                       hash_key_vectors[slot][63:0]));
      end
    end
  endtask

  task automatic run_reference_lines();
    // Ciphertext lines of the reference model, read in a pass: the result must be the model's value.
    logic [63:0] expected [$];
    for (int i = 0; i < 32; i++) begin
      logic [867:0] vector;
      vector = line_hash_vectors[i];
      if (vector[703:640] != 64'(aes_encrypt(schedule[vector[865:864]],
            counter_block(2'd1, vector[860:852], vector[851:804], vector[801:768], 2'd0)))) begin
        fail($sformatf("reference line %0d: bench mask differs from the vector", i));
      end
      queue_request(KIND_READ, 1'b1, vector[865:864], vector[860:852], vector[851:804], vector[801:768], 1'b0, 4,
                    vector[639:128], 1'b0);
    end
  endtask

  task automatic measure_stream(input int lines, input bit fold, input string figure);
    int start;
    start = cycle;
    random_beat_order = 1'b0;
    res_ready_percent = 100;
    for (int i = 0; i < lines; i++) begin
      queue_request(KIND_READ, fold, 2'd1, 9'd3, 48'(i), 34'(i), 1'b0, 4, '0, 1'b1);
    end
    wait_idle(figure, 40 * lines);
    $display("FIGURE %s %0.2f", figure, real'(cycle - start - 4) / lines);
  endtask

  // Pairs of lines whose beats alternate, one pair at a time. The result counts show which lines
  // were hashed, independent of the scoreboard's own interleave model.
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
      while (pending_kind.size() != 0 || $countones(ks_ready) != 2) begin
        @(negedge clk);
      end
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

  int seed = 1;
  int random_lines = 600;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("lines=%d", random_lines));
    corrupt_expected = $test$plusargs("corrupt_expected");
    idle_inputs();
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
    check_multiplier();
    $display("models checked against the reference vectors, %0d errors", errors);

    // Reset, held from time 0
    repeat (10) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (xf_ready !== 1'b1 || res_valid !== 1'b0 || xo_valid !== 1'b0 || ks_ready !== '0 || tag_free !== '0
        || hash_busy !== 1'b0) begin
      fail("outputs after reset");
    end

    // Key install, then one hash-key request a slot with junk in the fields the block ignores
    install_keys();
    traffic_on = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      queue_request(KIND_HASH_KEY, 1'b0, 2'(slot), 9'h1ff, 48'habcdef, 34'h3_dead_beef, 1'b1, 4, '0, 1'b1);
    end
    wait_idle("hash keys", 200);
    check_hash_keys();

    // Uncontended latency of one line, alone and with a pad that shares its second wave
    measure_latency(1'b0, 1'b0);
    measure_latency(1'b1, 1'b1);

    // Reference model lines, one at a time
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

    // Write lines in a pass, with controller responses before and after the hash
    for (int i = 0; i < 24; i++) begin
      queue_random_request(100, 0, 100, 0);
    end
    response_wait_max = 30;
    wait_idle("writes", 8000);

    // Back-to-back lines of one slot, outside and inside a pass
    measure_stream(30, 1'b0, "slice_cycles_per_line_outside_pass");
    measure_stream(30, 1'b1, "slice_cycles_per_line_in_pass");

    // Alternating beats: a read and a write line are both hashed, two lines of one direction are
    // not, and a line in a pass is not hashed after its beats alternated with a line outside any pass
    alternate_pairs("read and write alternate", KIND_READ, 1'b1, KIND_WRITE, 1'b1, 8, 16, 0);
    alternate_pairs("two reads alternate", KIND_READ, 1'b1, KIND_READ, 1'b1, 8, 0, 16);
    alternate_pairs("read outside a pass alternates", KIND_READ, 1'b0, KIND_READ, 1'b1, 8, 0, 8);
    alternate_pairs("two writes alternate", KIND_WRITE, 1'b1, KIND_WRITE, 1'b1, 8, 0, 16);

    // A controller error on one read beat: counted only, like a bad write strobe
    begin
      int folded_before;
      int unhashable_before;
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
    end

    // Beats every cycle against the waves: a backlog of ready lines keeps the buffer port busy while
    // new keystream blocks wait for it, so forced writes must take the port
    for (int round = 0; round < 4; round++) begin
      hold_beats = 1'b1;
      for (int i = 0; i < 40; i++) begin
        queue_random_request(30, 5, 0, 0);
      end
      while ($countones(ks_ready) < 12) begin
        @(negedge clk);
      end
      hold_beats = 1'b0;
      wait_idle("flood", 4000);
    end

    // Random mix: interleaved beats, bad strobes, controller errors, result back-pressure
    random_beat_order = 1'b1;
    beat_gap_percent = 20;
    res_ready_percent = 60;
    response_error_percent = 10;
    dispatch_gap_percent = 30;
    for (int i = 0; i < random_lines; i++) begin
      queue_random_request(40, 8, 80, 15);
    end
    wait_idle("random", 200 * random_lines);

    // Keystream for 32 lines in a pass first, then all their beats at once: the hash unit must raise
    // hash_busy and hold the beats that the top sends after it
    random_beat_order = 1'b0;
    beat_gap_percent = 0;
    res_ready_percent = 30;
    dispatch_gap_percent = 0;
    for (int round = 0; round < 3; round++) begin
      hold_beats = 1'b1;
      for (int i = 0; i < 32; i++) begin
        queue_random_request(50, 0, 100, 0);
      end
      while (pending_kind.size() != 0 || ks_ready != 32'hffff_ffff) begin
        @(negedge clk);
      end
      hold_beats = 1'b0;
      wait_idle("hash pressure", 4000);
    end

    traffic_on = 1'b0;
    $display("beats checked %0d, results checked %0d, unhashable lines %0d", beats_checked, results_checked,
             lines_unhashable);
    $display("waves %0d, xf_ready low in %0d cycles, longest drain of the output register %0d cycles", waves,
             ready_low_cycles, drain_max);
    $display("hash_busy high in %0d cycles, beat buffer peak %0d of 16", busy_cycles, buffer_peak);
    $display("hash waits: %0d cycles for a mask, %0d for an entry read, %0d for a value write; %0d interleaved beats",
             mask_waits, entry_read_waits, value_write_waits, interleave_events);
    $display("read lines with an error beat %0d", read_errors);
    $display("requests read back from the queue %0d", queue_reads);
    if (ready_low_cycles == 0 || busy_cycles == 0 || lines_unhashable == 0 || queue_reads == 0
        || interleave_events == 0 || read_errors == 0) begin
      fail("a stall or error case was never exercised");
    end
    if (drain_max > 8) begin
      fail("a wave's blocks took more than eight cycles to leave the output register");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
