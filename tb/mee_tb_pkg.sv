// Cryptography, transaction and pass records of the top-level testbench.
`timescale 1ns/1ps

package mee_tb_pkg;

  // ENCODINGS

  localparam bit [1:0] OKAY   = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  localparam bit [1:0] DOMAIN_DATA     = 2'd0;
  localparam bit [1:0] DOMAIN_MASK     = 2'd1;
  localparam bit [1:0] DOMAIN_PAD      = 2'd2;
  localparam bit [1:0] DOMAIN_HASH_KEY = 2'd3;

  localparam bit [47:0] VERSION_MAX = '1;
  localparam int        NO_KEY      = -1;
  localparam int        NEVER       = 32'h7fff_ffff;

  typedef bit [10:0][127:0] key_schedule_t;

  // AES-128
  // The functions below are kept as calls, because inlining them at every call site made the
  // compiled bench about ten times larger.

  localparam bit [7:0] SBOX [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  function automatic bit [7:0] xtime(bit [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic bit [31:0] sub_word(bit [31:0] word);
    return {SBOX[word[31:24]], SBOX[word[23:16]], SBOX[word[15:8]], SBOX[word[7:0]]};
  endfunction

  function automatic key_schedule_t aes_expand(bit [127:0] key);
    /* verilator no_inline_task */
    bit [31:0]     words [44];
    bit [31:0]     temp;
    bit [7:0]      rcon;
    key_schedule_t schedule;
    for (int i = 0; i < 4; i++)
      words[i] = key[127 - 32 * i -: 32];
    rcon = 8'h01;
    for (int i = 4; i < 44; i++) begin
      temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end
      words[i] = words[i - 4] ^ temp;
    end
    for (int round = 0; round < 11; round++)
      schedule[round] = {words[4 * round], words[4 * round + 1], words[4 * round + 2], words[4 * round + 3]};
    return schedule;
  endfunction

  // Byte i of the state is bits [127-8i -: 8], in row i % 4 and column i / 4
  function automatic bit [127:0] aes_round(bit [127:0] state, bit [127:0] round_key, bit last);
    /* verilator no_inline_task */
    bit [7:0] bytes   [16];
    bit [7:0] shifted [16];
    bit [7:0] a0, a1, a2, a3;
    bit [127:0] result;
    for (int i = 0; i < 16; i++)
      bytes[i] = SBOX[state[127 - 8 * i -: 8]];
    for (int column = 0; column < 4; column++)
      for (int row = 0; row < 4; row++)
        shifted[row + 4 * column] = bytes[row + 4 * ((column + row) % 4)];
    if (!last) begin
      for (int column = 0; column < 4; column++) begin
        a0 = shifted[4 * column];
        a1 = shifted[4 * column + 1];
        a2 = shifted[4 * column + 2];
        a3 = shifted[4 * column + 3];
        shifted[4 * column]     = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
        shifted[4 * column + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
        shifted[4 * column + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
        shifted[4 * column + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
      end
    end
    for (int i = 0; i < 16; i++)
      result[127 - 8 * i -: 8] = shifted[i];
    return result ^ round_key;
  endfunction

  function automatic bit [127:0] aes_encrypt(key_schedule_t schedule, bit [127:0] block);
    /* verilator no_inline_task */
    bit [127:0] state;
    state = block ^ schedule[0];
    for (int round = 1; round < 11; round++)
      state = aes_round(state, schedule[round], round == 10);
    return state;
  endfunction

  // GF(2^64), x^64 + x^4 + x^3 + x + 1, bit i is the coefficient of x^i

  function automatic bit [63:0] gf_mul(bit [63:0] a, bit [63:0] b);
    /* verilator no_inline_task */
    bit [63:0] product;
    bit [63:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 64; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = shifted[63] ? ({shifted[62:0], 1'b0} ^ 64'h1b) : {shifted[62:0], 1'b0};
    end
    return product;
  endfunction

  // COUNTER BLOCKS AND LINE VALUES

  function automatic bit [127:0] counter_block(bit [1:0] domain, bit [8:0] tensor, bit [47:0] version,
                                               bit [33:0] line, bit [1:0] block);
    /* verilator no_inline_task */
    return {domain, tensor, version, line, block, 33'h0};
  endfunction

  function automatic bit [127:0] keystream_block(key_schedule_t schedule, bit [8:0] tensor, bit [47:0] version,
                                                 bit [33:0] line, bit [1:0] block);
    /* verilator no_inline_task */
    return aes_encrypt(schedule, counter_block(DOMAIN_DATA, tensor, version, line, block));
  endfunction

  function automatic bit [63:0] hash_key(key_schedule_t schedule);
    /* verilator no_inline_task */
    bit [127:0] block;
    block = aes_encrypt(schedule, counter_block(DOMAIN_HASH_KEY, '0, '0, '0, '0));
    return block[63:0];
  endfunction

  function automatic bit [63:0] line_mask(key_schedule_t schedule, bit [8:0] tensor, bit [47:0] version, bit [33:0] line);
    /* verilator no_inline_task */
    bit [127:0] block;
    block = aes_encrypt(schedule, counter_block(DOMAIN_MASK, tensor, version, line, '0));
    return block[63:0];
  endfunction

  function automatic bit [63:0] pass_pad(key_schedule_t schedule, bit [8:0] tensor, bit [47:0] version);
    /* verilator no_inline_task */
    bit [127:0] block;
    block = aes_encrypt(schedule, counter_block(DOMAIN_PAD, tensor, version, '0, '0));
    return block[63:0];
  endfunction

  // Ciphertext beat k gives w(2k+1) = bits [63:0] and w(2k+2) = bits [127:64]
  function automatic bit [63:0] line_hash(bit [63:0] h, bit [511:0] beats, bit [33:0] line, bit [47:0] version);
    /* verilator no_inline_task */
    bit [63:0] accumulator;
    accumulator = '0;
    for (int word = 0; word < 8; word++)
      accumulator = gf_mul(accumulator ^ beats[64 * word +: 64], h);
    accumulator = gf_mul(accumulator ^ {30'h0, line}, h);
    accumulator = gf_mul(accumulator ^ {16'h0, version}, h);
    return accumulator;
  endfunction

  function automatic bit [63:0] line_value(bit [63:0] h, bit [63:0] mask, bit [511:0] beats,
                                           bit [33:0] line, bit [47:0] version);
    /* verilator no_inline_task */
    return gf_mul(line_hash(h, beats, line, version), mask);
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps every simulator on the same sequence for one seed.

  class Random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      void'(next64());
    endfunction

    function bit [63:0] next64();
      bit [63:0] mixed;
      state += 64'h9e37_79b9_7f4a_7c15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
      return mixed ^ (mixed >> 31);
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low)
        return low;
      value = next64();
      return low + int'(value % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [127:0] next128();
      return {next64(), next64()};
    endfunction
  endclass

  // Stored line content that nothing has written, fixed by the address
  function automatic bit [511:0] unwritten_line(bit [33:0] line);
    /* verilator no_inline_task */
    bit [63:0] mixed;
    bit [511:0] beats;
    mixed = {30'h0, line} ^ 64'h5851_f42d_4c95_7f2d;
    for (int word = 0; word < 8; word++) begin
      mixed += 64'h9e37_79b9_7f4a_7c15;
      mixed = (mixed ^ (mixed >> 31)) * 64'hbf58_476d_1ce4_e5b9;
      beats[64 * word +: 64] = mixed ^ (mixed >> 29);
    end
    return beats;
  endfunction

  // PASSES

  class Pass;
    int        index;
    bit [8:0]  tensor;
    bit        write;                  // write pass
    int        count;                  // data lines
    bit [1:0]  slot;                   // slot of the configuration packet, for the pad
    bit [47:0] version;                // version used by its lines and pad
    bit [63:0] fold;                   // expected fold of the items known so far
    int        lines_accepted;
    int        items_known;            // pad and lines whose contribution is known
    int        responses_pending;      // write responses still due (lines and packet)
    int        open_cycle;
    int        packet_response_cycle;  // -1 until the packet's B
    int        last_data_cycle;        // latest controller beat of any known item
    int        last_response_cycle;
    bit        read_unfolded;          // a read line counted without being folded
    bit        predicted;              // every item known, final poison computed
    bit        final_poison;
    bit        confirmed;              // closed as seen at the ports
    int        confirmed_cycle;

    function new(int index, bit [8:0] tensor, bit write, int count, bit [1:0] slot, bit [47:0] version, int cycle);
      this.index = index;
      this.tensor = tensor;
      this.write = write;
      this.count = count;
      this.slot = slot;
      this.version = version;
      this.fold = '0;
      this.lines_accepted = 0;
      this.items_known = 0;
      this.read_unfolded = 0;
      this.responses_pending = 1;
      this.open_cycle = cycle;
      this.packet_response_cycle = -1;
      this.last_data_cycle = cycle;
      this.last_response_cycle = -1;
      this.predicted = 0;
      this.final_poison = 1;
      this.confirmed = 0;
      this.confirmed_cycle = -1;
    endfunction

    function bit full();
      return lines_accepted >= count;
    endfunction
  endclass

  // NOC TRANSACTIONS

  class Txn;
    int          serial;
    bit          write;
    bit          config_packet;
    bit          fixed_id;              // the test chose the ID
    bit [7:0]    id;
    bit [39:0]   addr;
    bit [7:0]    len;
    bit [2:0]    size;
    bit [1:0]    burst;
    bit [1:0]    slot;
    bit [8:0]    tensor;
    bit [127:0]  wdata [$];
    bit [15:0]   wstrb [$];
    bit          controller_error;      // the controller answers its write with SLVERR
    int          controller_delay;      // extra controller latency for this line
    int          read_error_beat;       // the controller answers this beat with SLVERR

    // Outcome, set when the port takes it
    bit          accepted;
    int          accept_cycle;
    bit          forward;
    bit [1:0]    resp;
    Pass         pass;                  // null outside a pass
    int          bad_beat;              // first beat with partial strobes, 4 if none
    int          keys [$];              // candidate key ids
    bit [47:0]   versions [$];          // candidate versions
    int          key_id;                // resolved
    bit [47:0]   version;
    bit          resolved;

    // Controller side
    bit          mc_seen;
    bit [6:0]    mc_id;
    int          mc_request_cycle;
    bit [511:0]  cipher;
    bit [3:0]    cipher_seen;
    int          cipher_cycle [4];
    int          mc_w_beats;
    bit          mc_b_seen;
    int          mc_b_cycle;
    bit          interleaved;
    bit          value_known;

    // NoC side
    int          w_beats_sent;
    int          beats_seen;
    bit [511:0]  rdata;
    int          first_beat_cycle;
    int          noc_beat_cycle [4];
    bit          done;
    int          done_cycle;
    bit          dropped;               // lost to a core reset

    function new(int serial);
      this.serial = serial;
      this.size = 3'd4;
      this.burst = 2'd1;
      this.len = 8'd3;
      this.pass = null;
      this.bad_beat = 4;
      this.key_id = NO_KEY;
      this.resolved = 0;
      this.accepted = 0;
      this.accept_cycle = -1;
      this.forward = 0;
      this.resp = OKAY;
      this.mc_seen = 0;
      this.cipher = '0;
      this.cipher_seen = '0;
      this.mc_w_beats = 0;
      this.mc_b_seen = 0;
      this.mc_b_cycle = -1;
      this.interleaved = 0;
      this.value_known = 0;
      this.w_beats_sent = 0;
      this.beats_seen = 0;
      this.rdata = '0;
      this.first_beat_cycle = -1;
      this.done = 0;
      this.done_cycle = -1;
      this.dropped = 0;
      this.controller_error = 0;
      this.controller_delay = 0;
      this.read_error_beat = -1;
      this.fixed_id = 0;
      for (int beat = 0; beat < 4; beat++) begin
        this.cipher_cycle[beat] = -1;
        this.noc_beat_cycle[beat] = -1;
      end
    endfunction

    function bit [33:0] line();
      return addr[39:6];
    endfunction

    function string describe();
      string kind;
      kind = "read";
      if (write)
        kind = "write";
      if (config_packet)
        kind = "packet";
      return $sformatf("%s #%0d id %02h addr %010h tensor %0d slot %0d", kind, serial, id, addr, tensor, slot);
    endfunction
  endclass

  // CONTROLLER LINES

  class McLine;
    bit [6:0]   id;
    bit [33:0]  line;
    bit [10:0]  user;
    bit [511:0] data;
    bit [63:0]  strobes;
    int         beats;
    int         due;
    bit         error;
    Txn         txn;

    function new();
      beats = 0;
      strobes = '0;
      data = '0;
      error = 0;
      txn = null;
    endfunction
  endclass

  // POISON STATES
  // Each tensor's table entry goes through a known sequence of (poison, open) states. A
  // state starts somewhere between its earliest and latest cycle.

  class PoisonState;
    bit  poison;
    bit  open;
    bit  poison_known;
    int  earliest;
    int  latest;
    Pass pass;

    function new(bit poison, bit open, bit poison_known, int earliest, int latest, Pass pass);
      this.poison = poison;
      this.open = open;
      this.poison_known = poison_known;
      this.earliest = earliest;
      this.latest = latest;
      this.pass = pass;
    endfunction
  endclass

  class PoisonResponse;
    int request_cycle;
    int response_cycle;
    bit poison;
    bit open;

    function new(int request_cycle, int response_cycle, bit poison, bit open);
      this.request_cycle = request_cycle;
      this.response_cycle = response_cycle;
      this.poison = poison;
      this.open = open;
    endfunction
  endclass

  // TABLE AND KEY MODELS

  class TensorModel;
    bit [47:0]     version;
    bit [63:0]     reference;
    Pass           pass;                // current or last pass, null after a core reset
    PoisonState    states [$];
    PoisonResponse responses [$];

    function new();
      version = '0;
      reference = '0;
      pass = null;
    endfunction
  endclass

  // A slot holds one of its candidate keys, where NO_KEY stands for a slot that is not loaded
  class SlotModel;
    int candidates [$];
    int pending;                        // key of a load between its fourth word and its end
    int old_last_accept;                // latest request that used the old key during that load
    int new_first_accept;               // earliest request that used the pending key

    function new();
      candidates.push_back(NO_KEY);
      pending = NO_KEY;
      old_last_accept = -1;
      new_first_accept = NEVER;
    endfunction

    function bit has(int key_id);
      foreach (candidates[i])
        if (candidates[i] == key_id)
          return 1;
      return 0;
    endfunction

    function void add(int key_id);
      if (!has(key_id))
        candidates.push_back(key_id);
    endfunction

    function void set(int key_id);
      candidates.delete();
      candidates.push_back(key_id);
    endfunction

    // Loaded with exactly one known key
    function bit known();
      return candidates.size() == 1 && candidates[0] != NO_KEY && pending == NO_KEY;
    endfunction
  endclass

  class KeyJob;
    bit [1:0]   slot;
    bit [1:0]   early_slot;             // slot driven with the first three words
    bit [127:0] key;
    int         key_id;
    int         words;
    int         first_word_cycle;       // key_clk cycle of the first word's handshake
    int         end_cycle;
    int         word_core_cycle [4];    // core cycle of each word's handshake
    int         end_core_cycle;         // core cycle in which key_load_ready returned
    bit         straddled;              // a reset came between its fourth word and its end
    bit         aborted;
    bit         done;

    function new(bit [1:0] slot, bit [127:0] key, int key_id);
      this.slot = slot;
      this.early_slot = slot;
      this.key = key;
      this.key_id = key_id;
      this.words = 0;
      this.first_word_cycle = -1;
      this.end_cycle = -1;
      this.end_core_cycle = -1;
      foreach (this.word_core_cycle[word])
        this.word_core_cycle[word] = -1;
      this.straddled = 0;
      this.aborted = 0;
      this.done = 0;
    endfunction
  endclass

endpackage
