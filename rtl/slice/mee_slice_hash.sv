// Line hash: ciphertext beat buffer, GF(2^64) Horner engine and the hash keys of the four slots.
module mee_slice_hash (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,

  // BEATS AFTER THE BUFFER READ
  input  logic          beat_valid,
  input  logic          beat_write,
  input  logic          beat_hashed,
  input  logic          beat_bad,
  input  logic [4:0]    beat_tag,
  input  logic [1:0]    beat_block,
  input  logic [1:0]    beat_slot,
  input  logic [127:0]  beat_ciphertext,
  output logic          hash_busy,
  output logic          interleaved,           // marks both tags unhashable
  output logic [4:0]    interleaved_open_tag,
  output logic [4:0]    interleaved_beat_tag,

  // HASH KEYS
  input  logic          hash_key_write,
  input  logic [1:0]    hash_key_slot,
  input  logic [63:0]   hash_key_data,

  // TAG FLAGS
  input  logic [31:0]   unhashable,
  input  logic [31:0]   mask_ready,

  // SHARED READS AND WRITES
  output logic          tag_read,
  output logic [4:0]    tag_read_tag,
  input  logic          tag_grant,
  input  logic [33:0]   read_addr,
  input  logic [47:0]   read_version,
  output logic          mask_read,
  output logic [4:0]    mask_read_tag,
  input  logic          mask_grant,
  input  logic [63:0]   mask_data,
  output logic          value_write,
  output logic [4:0]    value_tag,
  output logic [63:0]   value_data,
  input  logic          value_grant,

  // LINE HASHED
  output logic          done,
  output logic [4:0]    done_tag
);

  // HASH KEYS
  logic [3:0][63:0] hash_key_value;

  for (genvar slot = 0; slot < 4; slot++) begin : g_hash_key
    logic        key_clk;
    logic [63:0] key_q;

    mee_clock_gate u_gate (
      .clk       (clk),
      .enable    (hash_key_write && hash_key_slot == slot),
      .test_en   (test_en),
      .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= hash_key_data;
    end

    assign hash_key_value[slot] = key_q;
  end

  // INTERLEAVE DETECTION
  // Each direction remembers the line of its last beat until that line's block 3. A beat of another
  // line in the same direction breaks both lines, whether or not they are in a pass. Read and write
  // beats may alternate freely, because the top merges its two data paths onto one port.
  logic       read_open_q;
  logic [4:0] read_open_tag_q;
  logic       write_open_q;
  logic [4:0] write_open_tag_q;
  logic       open;
  logic [4:0] open_tag;

  assign open = beat_write ? write_open_q : read_open_q;
  assign open_tag = beat_write ? write_open_tag_q : read_open_tag_q;
  assign interleaved = beat_valid && open && open_tag != beat_tag;
  assign interleaved_open_tag = open_tag;
  assign interleaved_beat_tag = beat_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_open_q <= 1'b0;
      write_open_q <= 1'b0;
    end else if (beat_valid && beat_write) begin
      write_open_q <= beat_block != 2'd3;
    end else if (beat_valid) begin
      read_open_q <= beat_block != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_write) begin
      write_open_tag_q <= beat_tag;
    end
    if (beat_valid && !beat_write) begin
      read_open_tag_q <= beat_tag;
    end
  end

  // BEAT BUFFER
  // Only beats of lines that can still be hashed are kept. A beat goes to the lowest free entry and
  // is found again by its tag and block, so the beats of a read line and a write line can sit side by
  // side in any order.
  logic               store;
  logic [15:0]        entry_valid_q;
  logic [15:0]        entry_valid_next;
  logic [15:0]        entry_free;
  logic [15:0]        entry_take;
  logic [15:0]        entry_purge;
  logic [15:0][127:0] entry_data;
  logic [15:0][4:0]   entry_tag;
  logic [15:0][1:0]   entry_block;

  assign store = beat_hashed && !beat_bad && !interleaved && !unhashable[beat_tag];
  assign entry_free = ~entry_valid_q & (entry_valid_q + 16'd1);

  for (genvar entry = 0; entry < 16; entry++) begin : g_beat
    logic         beat_clk;
    logic [127:0] data_q;
    logic [4:0]   tag_q;
    logic [1:0]   block_q;

    mee_clock_gate u_gate (
      .clk       (clk),
      .enable    (store && entry_free[entry]),
      .test_en   (test_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_q <= beat_ciphertext;
      tag_q <= beat_tag;
      block_q <= beat_block;
    end

    assign entry_data[entry] = data_q;
    assign entry_tag[entry] = tag_q;
    assign entry_block[entry] = block_q;
  end

  // PURGE
  // A line found unhashable in the previous cycle loses the beats it already has here. Its later
  // beats are not kept, because its unhashable flag is set from this cycle on.
  logic       purge_q;
  logic [4:0] purge_first_tag_q;
  logic [4:0] purge_second_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purge_q <= 1'b0;
    end else begin
      purge_q <= beat_valid && (beat_bad || interleaved);
    end
  end

  always_ff @(posedge clk) begin
    purge_first_tag_q <= beat_tag;
    purge_second_tag_q <= interleaved ? open_tag : beat_tag;
  end

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      entry_purge[entry] = purge_q && (entry_tag[entry] == purge_first_tag_q || entry_tag[entry] == purge_second_tag_q);
    end
  end

  assign entry_valid_next = (entry_valid_q & ~entry_take & ~entry_purge) | (store ? entry_free : 16'd0);

  // Busy leaves eight free entries for the beats that the top already has on their way.
  logic [4:0] used_next;

  always_comb begin
    used_next = '0;
    for (int entry = 0; entry < 16; entry++) begin
      used_next = used_next + {4'd0, entry_valid_next[entry]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      hash_busy <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_next;
      hash_busy <= used_next > 5'd8;
    end
  end

  // WHOLE LINES
  // A line joins this queue when its block 3 is kept, so the engine starts only lines whose four
  // beats are all here and never waits for a beat. A wait could deadlock, because hash_busy may be
  // holding that beat back at the top while the buffer fills with other lines.
  logic [3:0][6:0] line_entry;
  logic [1:0]      line_write_q;
  logic [1:0]      line_read_q;
  logic [2:0]      line_count_q;
  logic            line_push;
  logic            line_valid;
  logic [4:0]      line_tag;
  logic [1:0]      line_slot;
  logic            start;

  assign line_push = store && beat_block == 2'd3;
  assign line_valid = line_count_q != 3'd0;
  assign {line_tag, line_slot} = line_entry[line_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write_q <= '0;
      line_read_q <= '0;
      line_count_q <= '0;
    end else begin
      if (line_push) begin
        line_write_q <= line_write_q + 2'd1;
      end
      if (start) begin
        line_read_q <= line_read_q + 2'd1;
      end
      line_count_q <= line_count_q + {2'd0, line_push} - {2'd0, start};
    end
  end

  always_ff @(posedge clk) begin
    if (line_push) begin
      line_entry[line_write_q] <= {beat_tag, beat_slot};
    end
  end

  // ENGINE
  // Operands 0 to 7 are the line's words (low half of each beat first), 8 the address, 9 the version
  // and 10 the final multiplication by the line mask. Each operand is registered in x before the
  // multiplier uses it, so acc = (acc XOR x) * y is the only logic in the multiplier's cycle.
  // The last product goes to the value register instead of acc, so the next line starts in that
  // cycle and the multiplier works in every cycle while whole lines wait.
  logic        busy_q;
  logic [4:0]  current_tag_q;
  logic [3:0]  operand_q;
  logic        x_valid_q;
  logic        x_last_q;
  logic [63:0] x_q;
  logic [63:0] y_q;
  logic [63:0] acc_q;
  logic [47:0] version_q;
  logic        value_pending_q;
  logic [4:0]  value_tag_q;
  logic [63:0] value_q;
  logic [63:0] product;

  mee_slice_gf_multiply u_multiply (
    .a       (acc_q ^ x_q),
    .b       (y_q),
    .product (product)
  );

  // Beat of the current word, or block 0 of the next line while the engine starts one
  logic         word_next_line;
  logic [4:0]   word_tag;
  logic [1:0]   word_block;
  logic [15:0]  word_match;
  logic [127:0] word_beat;

  assign word_next_line = !busy_q || x_last_q;
  assign word_tag = word_next_line ? line_tag : current_tag_q;
  assign word_block = word_next_line ? 2'd0 : operand_q[2:1];

  always_comb begin
    word_beat = '0;
    for (int entry = 0; entry < 16; entry++) begin
      word_match[entry] = entry_valid_q[entry] && entry_tag[entry] == word_tag && entry_block[entry] == word_block;
      word_beat = word_beat | (word_match[entry] ? entry_data[entry] : 128'd0);
    end
  end

  logic word_ready;
  logic address_ready;
  logic mask_ready_now;
  logic finish;

  // The last multiplication waits while the previous value is still unwritten.
  assign finish = busy_q && x_last_q && (!value_pending_q || value_grant);
  assign start = line_valid && (!busy_q || finish);
  assign word_ready = busy_q && operand_q < 4'd8;
  assign entry_take = word_ready && operand_q[0] ? word_match : 16'd0;

  assign tag_read = busy_q && operand_q == 4'd8;
  assign tag_read_tag = current_tag_q;
  assign address_ready = tag_read && tag_grant;

  assign mask_read = busy_q && operand_q == 4'd10 && mask_ready[current_tag_q];
  assign mask_read_tag = current_tag_q;
  assign mask_ready_now = mask_read && mask_grant;

  assign value_write = value_pending_q;
  assign value_tag = value_tag_q;
  assign value_data = value_q;

  assign done = value_pending_q && value_grant;
  assign done_tag = value_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      operand_q <= '0;
      x_valid_q <= 1'b0;
      x_last_q <= 1'b0;
      value_pending_q <= 1'b0;
    end else begin
      if (finish) begin
        value_pending_q <= 1'b1;
      end else if (value_grant) begin
        value_pending_q <= 1'b0;
      end

      if (start) begin
        busy_q <= 1'b1;
        operand_q <= 4'd1;
        x_valid_q <= 1'b1;
        x_last_q <= 1'b0;
      end else if (finish) begin
        busy_q <= 1'b0;
        x_valid_q <= 1'b0;
        x_last_q <= 1'b0;
      end else if (busy_q && !x_last_q) begin
        if (word_ready || address_ready || operand_q == 4'd9 || mask_ready_now) begin
          operand_q <= operand_q + 4'd1;
          x_valid_q <= 1'b1;
          x_last_q <= operand_q == 4'd10;
        end else begin
          x_valid_q <= 1'b0;
        end
      end
    end
  end

  // OPERANDS AND ACCUMULATOR
  // x, y, acc and version hold data only while the engine is busy, the value register only while a
  // value is pending.
  always_ff @(posedge clk) begin
    if (finish) begin
      value_q <= product;
      value_tag_q <= current_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_tag_q <= line_tag;
      x_q <= word_beat[63:0];
      y_q <= hash_key_value[line_slot];
      acc_q <= '0;
    end else begin
      if (x_valid_q && !x_last_q) begin
        acc_q <= product;
      end
      if (word_ready) begin
        x_q <= operand_q[0] ? word_beat[127:64] : word_beat[63:0];
      end else if (address_ready) begin
        x_q <= {30'd0, read_addr};
      end else if (busy_q && operand_q == 4'd9) begin
        x_q <= {16'd0, version_q};
      end else if (mask_ready_now) begin
        x_q <= '0;
        y_q <= mask_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_ready) begin
      version_q <= read_version;
    end
  end

  // CHECKS
  // Checks start once the reset has acted, so that a run from a random start state is judged only
  // from then on. The start value serves simulation alone, and synthesis drops the register because
  // nothing but the checks reads it.
  logic [1:0] reset_cycles = '0;
  logic checks_on = 1'b0;
  logic beat_duplicate;

  always_comb begin
    beat_duplicate = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      beat_duplicate = beat_duplicate
                     | (entry_valid_q[entry] && entry_tag[entry] == beat_tag && entry_block[entry] == beat_block);
    end
  end

  // A single reset cycle from a random start can leave a neighbour's state unreset, so the
  // checks wait for three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 2'(reset_cycles != 2'd3);
    end else begin
      reset_cycles <= '0;
    end
    if (reset_cycles == 2'd3) begin
      checks_on <= 1'b1;
    end
  end

  buffer_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(store && entry_valid_q == 16'hffff));
  line_queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(line_push && !start && line_count_q == 3'd4));
  beat_stored_once: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(store && beat_duplicate));
  word_present: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    (start || word_ready) |-> $onehot(word_match));

endmodule
