// Line hash: ciphertext beat buffer, GF(2^64) Horner engine and the hash keys of the four slots.
module mee_slice_hash (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,

  // CIPHERTEXT BEATS
  input  logic          beat_hashed,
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

  // LINE FINISHED (HASHED OR FOUND UNHASHABLE)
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

  // BEAT BUFFER
  logic [15:0][127:0] buffer_data;
  logic [15:0][4:0]   buffer_tag;
  logic [15:0][1:0]   buffer_block;
  logic [15:0][1:0]   buffer_slot;
  logic [3:0]         write_q;
  logic [3:0]         read_q;
  logic [4:0]         count_q;
  logic [4:0]         count_next;
  logic               pop;

  for (genvar entry = 0; entry < 16; entry++) begin : g_beat
    logic         beat_clk;
    logic [127:0] data_q;
    logic [4:0]   tag_q;
    logic [1:0]   block_q;
    logic [1:0]   slot_q;

    mee_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_hashed && write_q == entry),
      .test_en   (test_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_q <= beat_ciphertext;
      tag_q <= beat_tag;
      block_q <= beat_block;
      slot_q <= beat_slot;
    end

    assign buffer_data[entry] = data_q;
    assign buffer_tag[entry] = tag_q;
    assign buffer_block[entry] = block_q;
    assign buffer_slot[entry] = slot_q;
  end

  assign count_next = count_q + {4'd0, beat_hashed} - {4'd0, pop};

  // Busy leaves eight free entries for the beats that the top already has on their way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      hash_busy <= 1'b0;
    end else begin
      if (beat_hashed) begin
        write_q <= write_q + 4'd1;
      end
      if (pop) begin
        read_q <= read_q + 4'd1;
      end
      count_q <= count_next;
      hash_busy <= count_next > 5'd8;
    end
  end

  // INTERLEAVE DETECTION
  // A line is open from its first hashed beat until its block 3. A beat of another tag while one is
  // open breaks both lines' Horner chains.
  logic       open_q;
  logic [4:0] open_tag_q;

  assign interleaved = beat_hashed && open_q && open_tag_q != beat_tag;
  assign interleaved_open_tag = open_tag_q;
  assign interleaved_beat_tag = beat_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (beat_hashed) begin
      open_q <= beat_block != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_hashed) begin
      open_tag_q <= beat_tag;
    end
  end

  // HEAD OF THE BUFFER
  logic         head_valid;
  logic [127:0] head_data;
  logic [4:0]   head_tag;
  logic [1:0]   head_block;
  logic [1:0]   head_slot;
  logic         head_unhashable;

  assign head_valid = count_q != 5'd0;
  assign head_data = buffer_data[read_q];
  assign head_tag = buffer_tag[read_q];
  assign head_block = buffer_block[read_q];
  assign head_slot = buffer_slot[read_q];
  assign head_unhashable = unhashable[head_tag];

  // ENGINE
  // Operands 0 to 7 are the line's words (low half of each beat first), 8 the address, 9 the version
  // and 10 the final multiplication by the line mask. Each operand is registered in x before the
  // multiplier uses it, so acc = (acc XOR x) * y is the only logic in the multiplier's cycle.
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
  logic [63:0] product;

  mee_slice_gf_multiply u_multiply (
    .a       (acc_q ^ x_q),
    .b       (y_q),
    .product (product)
  );

  logic start;
  logic skip;
  logic word_operand;
  logic word_ready;
  logic abandon;
  logic address_ready;
  logic mask_ready_now;

  // A new line starts at a clean block 0; any other beat met while idle belongs to an unhashable line.
  assign start = !busy_q && head_valid && !head_unhashable && head_block == 2'd0;
  assign skip = !busy_q && head_valid && !start;
  assign word_operand = busy_q && operand_q < 4'd8;
  assign word_ready = word_operand && head_valid && head_tag == current_tag_q && !head_unhashable;
  assign abandon = word_operand && head_valid && !word_ready;
  assign pop = skip || (word_ready && operand_q[0]);

  assign tag_read = busy_q && operand_q == 4'd8;
  assign tag_read_tag = current_tag_q;
  assign address_ready = tag_read && tag_grant;

  assign mask_read = busy_q && operand_q == 4'd10 && mask_ready[current_tag_q];
  assign mask_read_tag = current_tag_q;
  assign mask_ready_now = mask_read && mask_grant;

  assign value_write = value_pending_q;
  assign value_tag = current_tag_q;
  assign value_data = acc_q;

  assign done = (skip && head_block == 2'd3) || (value_pending_q && value_grant);
  assign done_tag = busy_q ? current_tag_q : head_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      operand_q <= '0;
      x_valid_q <= 1'b0;
      x_last_q <= 1'b0;
      value_pending_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      operand_q <= 4'd1;
      x_valid_q <= 1'b1;
      x_last_q <= 1'b0;
    end else if (abandon) begin
      busy_q <= 1'b0;
      x_valid_q <= 1'b0;
    end else if (value_pending_q) begin
      if (value_grant) begin
        busy_q <= 1'b0;
        value_pending_q <= 1'b0;
      end
    end else if (busy_q) begin
      x_last_q <= 1'b0;
      if (x_last_q) begin
        value_pending_q <= 1'b1;
      end
      if (word_ready || address_ready || operand_q == 4'd9 || mask_ready_now) begin
        operand_q <= operand_q + 4'd1;
        x_valid_q <= 1'b1;
        x_last_q <= operand_q == 4'd10;
      end else begin
        x_valid_q <= 1'b0;
      end
    end
  end

  // OPERANDS AND ACCUMULATOR
  // x, y, acc and version hold data only while the engine is busy.
  always_ff @(posedge clk) begin
    if (start) begin
      current_tag_q <= head_tag;
      x_q <= head_data[63:0];
      y_q <= hash_key_value[head_slot];
      acc_q <= '0;
    end else begin
      if (x_valid_q) begin
        acc_q <= product;
      end
      if (word_ready) begin
        x_q <= operand_q[0] ? head_data[127:64] : head_data[63:0];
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
  buffer_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(beat_hashed && !pop && count_q == 5'd16));

endmodule
