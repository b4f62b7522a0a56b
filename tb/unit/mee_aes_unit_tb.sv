// Unit testbench for the AES round, the S-box, the key expansion and the key load crossing.
`timescale 1ns / 1ps

module mee_aes_unit_tb;

  // CLOCKS AND RESETS
  // The key clock is offset from the core clock so that its edges never coincide with core edges.
  logic core_clk = 1'b0;
  logic key_clk = 1'b0;
  logic core_rst_pin = 1'b0;
  logic key_rst_pin = 1'b0;
  logic core_rst_n;
  logic key_rst_n;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #2.5 key_clk = ~key_clk;
  end

  mee_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_pin  (core_rst_pin),
    .scan_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  mee_reset_sync u_key_reset (
    .clk        (key_clk),
    .rst_n_pin  (key_rst_pin),
    .scan_mode  (1'b0),
    .rst_n_sync (key_rst_n)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // S-BOX AGAINST ITS DEFINITION
  logic [7:0] sbox_in;
  logic [7:0] sbox_out;

  mee_sbox u_sbox (
    .in_byte  (sbox_in),
    .out_byte (sbox_out)
  );

  function automatic logic [7:0] gf256_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ a;
      end
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] reference_sbox(input logic [7:0] value);
    logic [7:0] inverse = 8'h00;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf256_multiply(value, candidate[7:0]) == 8'h01) begin
        inverse = candidate[7:0];
      end
    end
    return inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
           ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
  endfunction

  task automatic check_sbox();
    for (int value = 0; value < 256; value++) begin
      sbox_in = value[7:0];
      #0.1;
      if (sbox_out !== reference_sbox(value[7:0])) begin
        fail($sformatf("S-box(%02h) = %02h, expected %02h", value, sbox_out, reference_sbox(value[7:0])));
      end
    end
  endtask

  // KEY EXPANSION AND TEN ROUNDS
  logic         start = 1'b0;
  logic [127:0] cipher_key = '0;
  logic [127:0] plaintext = '0;
  logic         rk_valid;
  logic [3:0]   rk_round;
  logic [127:0] rk_data;
  logic         busy;
  logic [127:0] state;
  logic [127:0] round_result;

  mee_key_expand u_key_expand (
    .core_clk (core_clk),
    .rst_n    (core_rst_n),
    .start    (start),
    .key      (cipher_key),
    .rk_valid (rk_valid),
    .rk_round (rk_round),
    .rk_data  (rk_data),
    .busy     (busy)
  );

  mee_aes_round u_round (
    .state       (state),
    .round_key   (rk_data),
    .final_round (rk_round == 4'd10),
    .result      (round_result)
  );

  // Each round key is used in the cycle that it is emitted
  always_ff @(posedge core_clk) begin
    if (rk_valid) begin
      state <= (rk_round == 4'd0) ? plaintext ^ rk_data : round_result;
    end
  end

  task automatic check_cipher(input string name, input logic [127:0] key, input logic [127:0] block,
                              input logic [127:0] expected, input logic [127:0] expected_last_key);
    @(negedge core_clk);
    cipher_key = key;
    plaintext = block;
    start = 1'b1;
    @(negedge core_clk);
    start = 1'b0;
    for (int round = 0; round <= 10; round++) begin
      if (!rk_valid || !busy || rk_round != round[3:0]) begin
        fail($sformatf("%s: cycle %0d after start has rk_valid %b, busy %b, rk_round %0d",
                       name, round + 1, rk_valid, busy, rk_round));
      end
      if (round == 0 && rk_data !== key) begin
        fail($sformatf("%s: round key 0 is %h", name, rk_data));
      end
      if (round == 10 && rk_data !== expected_last_key) begin
        fail($sformatf("%s: round key 10 is %h, expected %h", name, rk_data, expected_last_key));
      end
      @(negedge core_clk);
    end
    if (rk_valid || busy) begin
      fail($sformatf("%s: rk_valid still high after round key 10", name));
    end
    if (state !== expected) begin
      fail($sformatf("%s: ciphertext %h, expected %h", name, state, expected));
    end else begin
      $display("%s: ciphertext %h", name, state);
    end
  endtask

  // KEY LOAD
  logic         key_load_valid = 1'b0;
  logic         key_load_ready;
  logic [1:0]   key_load_slot = 2'd0;
  logic [31:0]  key_load_data = '0;
  logic         key_pending;
  logic [127:0] key_value;
  logic [1:0]   key_slot;
  logic         install_done = 1'b0;

  mee_key_load u_key_load (
    .key_clk        (key_clk),
    .key_rst_n      (key_rst_n),
    .key_load_valid (key_load_valid),
    .key_load_ready (key_load_ready),
    .key_load_slot  (key_load_slot),
    .key_load_data  (key_load_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .key_pending    (key_pending),
    .key_value      (key_value),
    .key_slot       (key_slot),
    .install_done   (install_done)
  );

  // Port monitor: four accepted words since the last key reset make one key
  logic [129:0] expected_keys [$];
  logic [127:0] shadow_key;
  int           shadow_words = 0;
  int           accepted_words = 0;
  realtime      fourth_word_time;
  realtime      install_time;
  realtime      worst_copy_time = 0.0;
  realtime      worst_release_time = 0.0;
  realtime      worst_handshake_time = 0.0;
  logic         ready_before = 1'b0;

  always @(posedge key_clk) begin
    if (!key_rst_n) begin
      shadow_words = 0;
      install_time = 0.0;
      fourth_word_time = 0.0;
    end else if (key_load_valid && key_load_ready) begin
      if (key_pending) begin
        fail("key word accepted while a key is pending");
      end
      shadow_key = {shadow_key[95:0], key_load_data};
      shadow_words++;
      accepted_words++;
      if (shadow_words == 4) begin
        expected_keys.push_back({key_load_slot, shadow_key});
        shadow_words = 0;
        fourth_word_time = $realtime;
      end
    end
    if (key_load_ready && !ready_before && install_time > 0.0 && $realtime - install_time > worst_release_time) begin
      worst_release_time = $realtime - install_time;
    end
    if (key_load_ready && !ready_before && fourth_word_time > 0.0 && install_delay == 1
        && $realtime - fourth_word_time > worst_handshake_time) begin
      worst_handshake_time = $realtime - fourth_word_time;
    end
    ready_before = key_load_ready;
  end

  // Installer: takes each pending key after install_delay core cycles
  int           install_delay = 20;
  int           install_wait = 0;
  logic         pending_before = 1'b0;
  logic [129:0] pending_view;
  int           installed_keys = 0;

  always @(posedge core_clk) begin
    if (key_pending && !pending_before && fourth_word_time > 0.0 && $realtime - fourth_word_time > worst_copy_time) begin
      worst_copy_time = $realtime - fourth_word_time;
    end
    if (key_pending && pending_before && {key_slot, key_value} !== pending_view) begin
      fail("pending key changed before its install");
    end
    pending_view = {key_slot, key_value};
    pending_before = key_pending;

    install_done <= 1'b0;
    if (key_pending !== 1'b1 || install_done) begin
      install_wait <= install_delay;
    end else if (install_wait > 0) begin
      install_wait <= install_wait - 1;
    end else begin
      install_done <= 1'b1;
      install_time = $realtime;
      installed_keys++;
      if (expected_keys.size() == 0) begin
        fail($sformatf("key %h in slot %0d installed but never loaded", key_value, key_slot));
      end else begin
        if (expected_keys[0] !== {key_slot, key_value}) begin
          fail($sformatf("installed key %h in slot %0d, expected %h in slot %0d",
                         key_value, key_slot, expected_keys[0][127:0], expected_keys[0][129:128]));
        end
        void'(expected_keys.pop_front());
      end
    end
  end

  // Handshake phases hit by a key reset
  int reset_collecting = 0;
  int reset_before_acknowledge = 0;
  int reset_acknowledged = 0;
  int reset_releasing = 0;
  int reset_pending = 0;

  always @(negedge key_rst_n) begin
    if (u_key_load.ready_q && u_key_load.word_count != 2'd0) begin
      reset_collecting++;
    end
    if (u_key_load.request_q && !u_key_load.acknowledge_q) begin
      reset_before_acknowledge++;
    end
    if (u_key_load.request_q && u_key_load.acknowledge_q) begin
      reset_acknowledged++;
    end
    if (!u_key_load.request_q && !u_key_load.ready_q && u_key_load.acknowledge_seen) begin
      reset_releasing++;
    end
    if (key_pending) begin
      reset_pending++;
    end
  end

  // Drive one key, word 0 first; a key reset abandons it
  task automatic send_key(input logic [127:0] key, input logic [1:0] slot);
    for (int word = 0; word < 4; word++) begin
      int accepted_before;
      @(negedge key_clk);
      key_load_valid = 1'b1;
      key_load_data = key[127 - 32 * word -: 32];
      key_load_slot = slot;
      accepted_before = accepted_words;
      while (accepted_words == accepted_before) begin
        @(posedge key_clk);
        #0.1;
        if (!key_rst_n) begin
          key_load_valid = 1'b0;
          return;
        end
      end
    end
    @(negedge key_clk);
    key_load_valid = 1'b0;
  endtask

  task automatic wait_idle(input string name);
    int cycles = 0;
    while (expected_keys.size() != 0 || key_pending || !key_load_ready) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("%s: no return to idle (%0d keys outstanding, pending %b, ready %b)",
                       name, expected_keys.size(), key_pending, key_load_ready));
        return;
      end
    end
  endtask

  task automatic key_reset_after(input int core_cycles);
    repeat (core_cycles) @(negedge core_clk);
    key_rst_pin = 1'b0;
    repeat (4) @(posedge key_clk);
    #1.1;
    key_rst_pin = 1'b1;
    wait (key_rst_n);
  endtask

  // SEQUENCE
  initial begin
    check_sbox();

    repeat (10) @(posedge key_clk);
    key_rst_pin = 1'b1;
    repeat (2) @(negedge core_clk);
    core_rst_pin = 1'b1;
    repeat (4) @(negedge core_clk);
    if ($isunknown({rk_valid, rk_round, busy, key_pending, key_slot, key_load_ready})) begin
      fail("control output unknown after reset");
    end

    check_cipher("FIPS-197 B", 128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734,
                 128'h3925841d02dc09fbdc118597196a0b32, 128'hd014f9a8c9ee2589e13f0cc8b6630ca6);
    check_cipher("FIPS-197 C.1", 128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff,
                 128'h69c4e0d86a7b0430d8cdb78070b4c55a, 128'h13111d7fe3944a17f307a78b4d2b30c5);

    // One load
    wait_idle("first ready");
    send_key(128'h0f1e2d3c4b5a69788796a5b4c3d2e1f0, 2'd1);
    wait_idle("one load");

    // Two loads back to back: the second waits until the first is installed
    install_delay = 200;
    fork
      begin
        send_key(128'h11111111222222223333333344444444, 2'd2);
        send_key(128'h55555555666666667777777788888888, 2'd3);
      end
    join
    wait_idle("back to back");
    install_delay = 20;

    // Key reset of minimum length at every core cycle of a load and its handshake, with a slow and
    // with a fast install
    for (int offset = 0; offset < 300; offset++) begin
      logic [127:0] key_one;
      logic [127:0] key_two;
      install_delay = (offset < 150) ? 20 : 1;
      key_one = {4{offset[8:0], 23'h5a0000}};
      key_two = {4{offset[8:0], 23'h250000}};
      fork
        send_key(key_one, offset[1:0]);
        key_reset_after(offset % 150);
      join
      send_key(key_two, ~offset[1:0]);
      wait_idle($sformatf("key reset at core cycle %0d", offset));
    end

    $display("key resets while collecting %0d, requesting %0d, acknowledged %0d, releasing %0d, key pending %0d",
             reset_collecting, reset_before_acknowledge, reset_acknowledged, reset_releasing, reset_pending);
    if (reset_collecting == 0 || reset_before_acknowledge == 0 || reset_acknowledged == 0
        || reset_releasing == 0 || reset_pending == 0) begin
      fail("a handshake phase was never hit by a key reset");
    end
    if (installed_keys < 303) begin
      fail($sformatf("only %0d keys installed", installed_keys));
    end
    $display("keys installed %0d, fourth word to key_pending at most %0.1f ns, install_done to ready at most %0.1f ns",
             installed_keys, worst_copy_time, worst_release_time);
    $display("fourth word to ready with an install of one cycle at most %0.1f ns", worst_handshake_time);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "mee_aes_unit_tb failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: timeout");
    $fatal(1, "mee_aes_unit_tb timed out");
  end

endmodule
