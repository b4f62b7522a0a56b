// Keystream buffer with its output register and the XOR path for data beats from the top.
module mee_slice_keystream (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // FINISHED BLOCKS FROM THE LANES
  input  logic                  deposit,
  input  logic [2:0]            deposit_valid,
  input  logic [2:0][4:0]       deposit_tag,
  input  logic [2:0][1:0]       deposit_domain,
  input  logic [2:0][1:0]       deposit_block,
  input  logic [1:0]            deposit_slot,
  input  logic [2:0][127:0]     deposit_data,

  // XOR PORT
  input  logic                  xf_valid,
  input  logic [4:0]            xf_tag,
  input  logic [1:0]            xf_block,
  input  logic [127:0]          xf_data,
  input  logic                  xf_bad,
  input  logic [3:0]            xf_side,
  output logic                  xf_ready,
  output logic                  xo_valid,
  output logic [4:0]            xo_tag,
  output logic [1:0]            xo_block,
  output logic [127:0]          xo_data,
  output logic [7:0]            xo_noc_id,
  output logic [3:0]            xo_side,

  // TAG ENTRY OF THE BEAT IN THE REQUEST REGISTER
  output logic [4:0]            entry_tag,
  input  logic [1:0]            entry_kind,
  input  logic                  entry_fold,
  input  logic [1:0]            entry_slot,
  input  logic [7:0]            entry_noc_id,

  // BEAT AFTER THE BUFFER READ
  output logic                  beat_valid,
  output logic [4:0]            beat_tag,
  output logic [1:0]            beat_block,
  output logic                  beat_bad,
  output logic                  beat_write,
  output logic                  beat_hashed,      // line in a pass: the beat goes to the hash unit
  output logic [1:0]            beat_slot,
  output logic [127:0]          beat_ciphertext,

  // BLOCKS LEAVING THE OUTPUT REGISTER
  output logic                  keystream_done,   // block 3 written, the line's keystream is complete
  output logic [4:0]            keystream_done_tag,
  output logic                  mask_write,       // line mask or pad
  output logic [4:0]            mask_write_tag,
  output logic [63:0]           mask_write_data,
  output logic                  hash_key_write,
  output logic [4:0]            hash_key_tag,
  output logic [1:0]            hash_key_slot,
  output logic [63:0]           hash_key_data
);

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] DOMAIN_DATA = 2'd0;
  localparam logic [1:0] DOMAIN_HASH_KEY = 2'd3;

  // A data block that has waited this many cycles for the buffer port stops the XOR port until the
  // output register holds no more data. Every block is then written within eight cycles of leaving
  // the lanes, and the register is empty before the next wave finishes ten cycles later.
  localparam logic [2:0] FORCE_WAIT = 3'd4;

  // OUTPUT REGISTER
  logic [2:0]            slot_valid_q;
  logic [2:0][4:0]       slot_tag_q;
  logic [2:0][1:0]       slot_domain_q;
  logic [2:0][1:0]       slot_block_q;
  logic [2:0][127:0]     slot_data_q;
  logic [1:0]            slot_key_slot_q;

  // Head is the lowest valid slot, so a line's blocks leave in block order.
  logic [1:0]   head;
  logic         head_valid;
  logic [4:0]   head_tag;
  logic [1:0]   head_domain;
  logic [1:0]   head_block;
  logic [127:0] head_data;

  always_comb begin
    if (slot_valid_q[0]) begin
      head = 2'd0;
    end else if (slot_valid_q[1]) begin
      head = 2'd1;
    end else begin
      head = 2'd2;
    end
  end

  assign head_valid = slot_valid_q != 3'b000;
  assign head_tag = slot_tag_q[head];
  assign head_domain = slot_domain_q[head];
  assign head_block = slot_block_q[head];
  assign head_data = slot_data_q[head];

  // REQUEST REGISTER (READ-PATH CYCLE 1)
  logic         request_valid_q;
  logic         request_taken;
  logic         request_clk;
  logic [4:0]   request_tag_q;
  logic [1:0]   request_block_q;
  logic [127:0] request_data_q;
  logic         request_bad_q;
  logic [3:0]   request_side_q;

  assign request_taken = xf_valid && xf_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_taken;
    end
  end

  mee_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_taken),
    .test_en   (test_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_tag_q <= xf_tag;
    request_block_q <= xf_block;
    request_data_q <= xf_data;
    request_bad_q <= xf_bad;
    request_side_q <= xf_side;
  end

  assign entry_tag = request_tag_q;

  // BUFFER PORT
  // A beat in the request register reads the buffer; otherwise a data block at the head is written.
  logic         port_free;
  logic         head_is_data;
  logic         buffer_write;
  logic         buffer_enable;
  logic [6:0]   buffer_address;
  logic [127:0] keystream;

  assign port_free = !request_valid_q;
  assign head_is_data = head_valid && head_domain == DOMAIN_DATA;
  assign buffer_write = head_is_data && port_free;
  assign buffer_enable = request_valid_q || buffer_write;
  assign buffer_address = request_valid_q ? {request_tag_q, request_block_q} : {head_tag, head_block};

  mee_sram_128x64 u_buffer_low (
    .clk    (clk),
    .test_en (test_en),
    .enable (buffer_enable),
    .write  (buffer_write),
    .addr   (buffer_address),
    .wdata  (head_data[63:0]),
    .rdata  (keystream[63:0])
  );

  mee_sram_128x64 u_buffer_high (
    .clk    (clk),
    .test_en (test_en),
    .enable (buffer_enable),
    .write  (buffer_write),
    .addr   (buffer_address),
    .wdata  (head_data[127:64]),
    .rdata  (keystream[127:64])
  );

  // DRAIN
  logic drain;

  assign drain = buffer_write || (head_valid && head_domain != DOMAIN_DATA);

  assign keystream_done = buffer_write && head_block == 2'd3;
  assign keystream_done_tag = head_tag;
  assign mask_write = head_valid && head_domain != DOMAIN_DATA && head_domain != DOMAIN_HASH_KEY;
  assign mask_write_tag = head_tag;
  assign mask_write_data = head_data[63:0];
  assign hash_key_write = head_valid && head_domain == DOMAIN_HASH_KEY;
  assign hash_key_tag = head_tag;
  assign hash_key_slot = slot_key_slot_q;
  assign hash_key_data = head_data[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
    end else if (deposit) begin
      slot_valid_q <= deposit_valid;
    end else if (drain) begin
      slot_valid_q[head] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (deposit) begin
      slot_tag_q <= deposit_tag;
      slot_domain_q <= deposit_domain;
      slot_block_q <= deposit_block;
      slot_data_q <= deposit_data;
      slot_key_slot_q <= deposit_slot;
    end
  end

  // FORCED WRITES
  logic [1:0] data_count;
  logic       data_left;
  logic [2:0] wait_q;
  logic [2:0] wait_next;
  logic       force_q;
  logic       force_next;

  always_comb begin
    data_count = 2'd0;
    for (int slot = 0; slot < 3; slot++) begin
      if (slot_valid_q[slot] && slot_domain_q[slot] == DOMAIN_DATA) begin
        data_count = data_count + 2'd1;
      end
    end
  end

  assign data_left = data_count > {1'b0, buffer_write};
  assign wait_next = !data_left ? 3'd0
                   : (head_is_data && !port_free && wait_q != FORCE_WAIT) ? wait_q + 3'd1 : wait_q;
  assign force_next = data_left && (force_q || wait_next == FORCE_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= '0;
      force_q <= 1'b0;
      xf_ready <= 1'b0;
    end else begin
      wait_q <= wait_next;
      force_q <= force_next;
      xf_ready <= !force_next;
    end
  end

  // BUFFER DATA REGISTER (READ-PATH CYCLE 2)
  logic         read_valid_q;
  logic         read_clk;
  logic [4:0]   read_tag_q;
  logic [1:0]   read_block_q;
  logic [127:0] read_data_q;
  logic         read_bad_q;
  logic [3:0]   read_side_q;
  logic         read_write_q;
  logic         read_fold_q;
  logic [1:0]   read_slot_q;
  logic [7:0]   read_noc_id_q;
  logic [127:0] xor_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= request_valid_q;
    end
  end

  mee_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (request_valid_q),
    .test_en   (test_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_tag_q <= request_tag_q;
    read_block_q <= request_block_q;
    read_data_q <= request_data_q;
    read_bad_q <= request_bad_q;
    read_side_q <= request_side_q;
    read_write_q <= entry_kind == KIND_WRITE;
    read_fold_q <= entry_fold;
    read_slot_q <= entry_slot;
    read_noc_id_q <= entry_noc_id;
  end

  assign xor_data = read_data_q ^ keystream;

  // Reads hash the ciphertext that came in, writes the ciphertext that goes out.
  assign beat_valid = read_valid_q;
  assign beat_tag = read_tag_q;
  assign beat_block = read_block_q;
  assign beat_bad = read_bad_q;
  assign beat_write = read_write_q;
  assign beat_hashed = read_valid_q && read_fold_q;
  assign beat_slot = read_slot_q;
  assign beat_ciphertext = read_write_q ? xor_data : read_data_q;

  // OUTPUT REGISTER (READ-PATH CYCLE 3)
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_valid <= 1'b0;
    end else begin
      xo_valid <= read_valid_q;
    end
  end

  mee_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_valid_q),
    .test_en   (test_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    xo_tag <= read_tag_q;
    xo_block <= read_block_q;
    xo_data <= xor_data;
    xo_noc_id <= read_noc_id_q;
    xo_side <= read_side_q;
  end

  // CHECKS
  // Checks start once the reset has acted, so that a run from a random start state is judged only
  // from then on. The start value serves simulation alone, and synthesis drops the register because
  // nothing but the checks reads it.
  logic [1:0] reset_cycles = '0;
  logic checks_on = 1'b0;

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

  deposit_into_empty_register: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(deposit && slot_valid_q != 3'b000));
  beat_only_when_ready: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(xf_valid && !xf_ready));

endmodule
