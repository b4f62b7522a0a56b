// Per-tag progress flags, controller write responses and tag release.
module mee_slice_tag_status (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [31:0][1:0]  tag_kind,
  input  logic [31:0]       tag_fold,

  // EVENTS
  input  logic              keystream_done,
  input  logic [4:0]        keystream_done_tag,
  input  logic              mask_write,
  input  logic [4:0]        mask_write_tag,
  input  logic              hash_key_write,
  input  logic [4:0]        hash_key_tag,
  input  logic              beat_valid,
  input  logic [4:0]        beat_tag,
  input  logic [1:0]        beat_block,
  input  logic              beat_bad,
  input  logic              interleaved,
  input  logic [4:0]        interleaved_open_tag,
  input  logic [4:0]        interleaved_beat_tag,
  input  logic              hash_done,
  input  logic [4:0]        hash_done_tag,
  input  logic              result_taken,
  input  logic [4:0]        result_tag,

  // CONTROLLER WRITE RESPONSES
  input  logic              bq_valid,
  input  logic [4:0]        bq_tag,
  input  logic              bq_error,

  // FLAGS
  output logic [31:0]       ks_ready,
  output logic [31:0]       tag_free,
  output logic [31:0]       mask_ready,
  output logic [31:0]       unhashable,
  output logic [31:0]       error,
  output logic [31:0]       result_ready
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_PAD = 2'd2;

  // RESPONSE REGISTER
  logic       response_valid_q;
  logic [4:0] response_tag_q;
  logic       response_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= bq_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_tag_q <= bq_tag;
    response_error_q <= bq_error;
  end

  // KINDS
  logic [31:0] is_read;
  logic [31:0] is_write;
  logic [31:0] is_pad;

  for (genvar tag = 0; tag < 32; tag++) begin : g_kind
    assign is_read[tag] = tag_kind[tag] == KIND_READ;
    assign is_write[tag] = tag_kind[tag] == KIND_WRITE;
    assign is_pad[tag] = tag_kind[tag] == KIND_PAD;
  end

  // EVENT VECTORS
  function automatic logic [31:0] one_hot(input logic valid, input logic [4:0] tag);
    return valid ? 32'd1 << tag : 32'd0;
  endfunction

  logic [31:0] set_ks_ready;
  logic [31:0] set_mask_ready;
  logic [31:0] set_beats_done;
  logic [31:0] set_bad;
  logic [31:0] set_interleaved;
  logic [31:0] set_hash_done;
  logic [31:0] set_response;
  logic [31:0] set_response_error;

  assign set_ks_ready = one_hot(keystream_done, keystream_done_tag);
  assign set_mask_ready = one_hot(mask_write, mask_write_tag);
  assign set_beats_done = one_hot(beat_valid && beat_block == 2'd3, beat_tag);
  assign set_bad = one_hot(beat_valid && beat_bad, beat_tag);
  assign set_interleaved = one_hot(interleaved, interleaved_open_tag) | one_hot(interleaved, interleaved_beat_tag);
  assign set_hash_done = one_hot(hash_done, hash_done_tag);
  assign set_response = one_hot(response_valid_q, response_tag_q);
  assign set_response_error = one_hot(response_valid_q && response_error_q, response_tag_q);

  // FLAGS
  logic [31:0] beats_done_q;
  logic [31:0] response_q;
  logic [31:0] hash_done_q;
  logic [31:0] release_now;

  // A tag is released when its last use is over: a read outside a pass after its fourth beat, a write
  // outside a pass after its fourth beat and its response, a hash-key request when H is written, and
  // everything else when its result is taken.
  assign release_now = one_hot(result_taken, result_tag)
                     | one_hot(hash_key_write, hash_key_tag)
                     | (set_beats_done & is_read & ~tag_fold)
                     | (beats_done_q & response_q & is_write & ~tag_fold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ks_ready <= '0;
      mask_ready <= '0;
      beats_done_q <= '0;
      unhashable <= '0;
      error <= '0;
      hash_done_q <= '0;
      response_q <= '0;
      tag_free <= '0;
    end else begin
      ks_ready <= (ks_ready | set_ks_ready) & ~release_now;
      mask_ready <= (mask_ready | set_mask_ready) & ~release_now;
      beats_done_q <= (beats_done_q | set_beats_done) & ~release_now;
      unhashable <= (unhashable | set_bad | set_interleaved) & ~release_now;
      error <= (error | set_bad | set_response_error) & ~release_now;
      hash_done_q <= (hash_done_q | set_hash_done) & ~release_now;
      response_q <= (response_q | set_response) & ~release_now;
      tag_free <= release_now;
    end
  end

  // RESULTS WAITING
  // An unhashable line never reaches the hash engine and is finished by its fourth beat. It still
  // waits for its mask block, because a late mask could otherwise land in the entry of a reused tag.
  logic [31:0] line_finished;

  assign line_finished = hash_done_q | (unhashable & beats_done_q);

  assign result_ready = (is_pad & mask_ready)
                      | (is_read & tag_fold & line_finished & mask_ready)
                      | (is_write & tag_fold & line_finished & mask_ready & response_q);

endmodule
