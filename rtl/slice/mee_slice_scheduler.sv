// Wave scheduler: expands requests into blocks, fills waves of three lanes and sequences their round keys.
module mee_slice_scheduler (
  input  logic                  clk,
  input  logic                  rst_n,

  // REQUESTS
  input  logic                  request_valid,
  input  logic [4:0]            request_tag,
  input  logic [1:0]            request_kind,
  input  logic [1:0]            request_slot,
  input  logic                  request_fold,
  input  logic [8:0]            request_tensor,
  input  logic [47:0]           request_version,
  input  logic [33:0]           request_addr,
  input  logic                  head_valid,
  input  logic [4:0]            head_tag,
  input  logic [1:0]            head_kind,
  input  logic [1:0]            head_slot,
  input  logic                  head_fold,
  input  logic [8:0]            head_tensor,
  input  logic [47:0]           head_version,
  input  logic [33:0]           head_addr,
  input  logic                  bypass_allowed,
  output logic                  bypass_done,
  output logic                  head_pop,

  // ROUND-KEY READS
  input  logic                  keys_writing,
  output logic                  key_read_a,
  output logic                  key_read_b,
  output logic [1:0]            key_slot,
  output logic [2:0]            key_index,       // round key / 2

  // LANES
  output logic [2:0]            lane_load,       // prewhitening this cycle
  output logic [2:0]            lane_advance,    // rounds 1 to 9 this cycle
  output logic                  final_round,
  output logic [2:0][127:0]     lane_counter,

  // FINISHED BLOCKS
  output logic                  deposit,
  output logic [2:0]            deposit_valid,
  output logic [2:0][4:0]       deposit_tag,
  output logic [2:0][1:0]       deposit_domain,
  output logic [2:0][1:0]       deposit_block,
  output logic [1:0]            deposit_slot
);

  localparam logic [1:0] KIND_PAD = 2'd2;
  localparam logic [1:0] KIND_HASH_KEY = 2'd3;
  localparam logic [1:0] DOMAIN_DATA = 2'd0;
  localparam logic [1:0] DOMAIN_MASK = 2'd1;
  localparam logic [1:0] DOMAIN_PAD = 2'd2;
  localparam logic [1:0] DOMAIN_HASH_KEY = 2'd3;

  // WAVE STAGING
  logic [1:0]            staging_count_q;
  logic [1:0]            staging_slot_q;
  logic [2:0][4:0]       staging_tag_q;
  logic [2:0][1:0]       staging_domain_q;
  logic [2:0][1:0]       staging_block_q;
  logic [2:0][8:0]       staging_tensor_q;
  logic [2:0][47:0]      staging_version_q;
  logic [2:0][33:0]      staging_addr_q;
  logic [2:0]            staging_valid;

  assign staging_valid[0] = staging_count_q != 2'd0;
  assign staging_valid[1] = staging_count_q[1];
  assign staging_valid[2] = staging_count_q == 2'd3;

  // LANE TIMING
  // The issue cycle reads round keys 0 and 1. The next cycle prewhitens the staged counters and loads
  // round key 1 into the key register, and rounds 1 to 10 follow, one a cycle, each key read two cycles
  // ahead. Round 10's result goes straight to the keystream unit's output register.
  logic       issue;
  logic       prewhiten_q;
  logic [3:0] round_q;         // round computed this cycle, or 0
  logic       final_q;
  logic [3:0] key_next_q;      // round key read this cycle, 2 to 10, or 0
  logic [1:0] read_slot_q;

  // A wave issues when the running one is in round 9 or later, so its round key 10 (read two cycles
  // before round 10) never meets the new wave's first read.
  assign issue = staging_count_q != 2'd0 && !prewhiten_q && (round_q == 4'd0 || round_q >= 4'd9)
              && !keys_writing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prewhiten_q <= 1'b0;
      round_q <= '0;
      final_q <= 1'b0;
      key_next_q <= '0;
    end else begin
      prewhiten_q <= issue;
      if (prewhiten_q) begin
        round_q <= 4'd1;
      end else if (round_q == 4'd0 || round_q == 4'd10) begin
        round_q <= '0;
      end else begin
        round_q <= round_q + 4'd1;
      end
      final_q <= round_q == 4'd9;
      if (issue) begin
        key_next_q <= 4'd2;
      end else if (key_next_q == 4'd0 || key_next_q == 4'd10) begin
        key_next_q <= '0;
      end else begin
        key_next_q <= key_next_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_slot_q <= staging_slot_q;
    end
  end

  // ROUND-KEY READS
  // Bank A holds the even round keys and bank B the odd ones, so an issue reads both at index 0.
  assign key_read_a = issue || (key_next_q != 4'd0 && !key_next_q[0]);
  assign key_read_b = issue || key_next_q[0];
  assign key_slot = issue ? staging_slot_q : read_slot_q;
  assign key_index = issue ? 3'd0 : key_next_q[3:1];

  // SOURCE OF THE NEXT BLOCKS
  // The queue head goes first; with an empty queue the input register fills the wave directly.
  logic        use_head;
  logic        use_input;
  logic [4:0]  source_tag;
  logic [1:0]  source_kind;
  logic [1:0]  source_slot;
  logic        source_fold;
  logic [2:0]  source_blocks;
  logic [2:0]  source_first;
  logic [2:0]  source_remaining;
  logic [8:0]  source_tensor;
  logic [47:0] source_version;
  logic [33:0] source_addr;
  logic [2:0]  head_block_q;

  assign use_head = head_valid;
  assign use_input = bypass_allowed && request_valid;
  assign source_tag = use_head ? head_tag : request_tag;
  assign source_kind = use_head ? head_kind : request_kind;
  assign source_slot = use_head ? head_slot : request_slot;
  assign source_fold = use_head ? head_fold : request_fold;
  assign source_first = use_head ? head_block_q : 3'd0;
  assign source_remaining = source_blocks - source_first;
  assign source_tensor = use_head ? head_tensor : request_tensor;
  assign source_version = use_head ? head_version : request_version;
  assign source_addr = use_head ? head_addr : request_addr;

  // A line outside a pass is never hashed, so it gets no mask block. Its tag can then be released after
  // its fourth beat without a mask arriving later for a tag that may have been reused.
  always_comb begin
    if (source_kind[1]) begin
      source_blocks = 3'd1;
    end else if (source_fold) begin
      source_blocks = 3'd5;
    end else begin
      source_blocks = 3'd4;
    end
  end

  // BLOCKS TAKEN THIS CYCLE
  // The staging is held in the issue cycle and refilled from empty in the prewhitening cycle, which
  // is the last cycle that reads it.
  logic [1:0] staging_base;
  logic [2:0] staging_free;
  logic       slot_match;
  logic [2:0] take;
  logic       source_done;

  assign staging_base = prewhiten_q ? 2'd0 : staging_count_q;
  assign staging_free = 3'd3 - {1'b0, staging_base};
  assign slot_match = staging_base == 2'd0 || staging_slot_q == source_slot;

  always_comb begin
    if ((use_head || use_input) && !issue && slot_match) begin
      take = source_remaining < staging_free ? source_remaining : staging_free;
    end else begin
      take = 3'd0;
    end
  end

  assign source_done = take == source_remaining;
  assign head_pop = use_head && source_done;
  assign bypass_done = use_input && source_done;

  // Blocks already taken from the head request; what the builder leaves of the input register's
  // request becomes the head with this count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_block_q <= '0;
    end else if (use_head) begin
      head_block_q <= source_done ? 3'd0 : head_block_q + take;
    end else if (use_input) begin
      head_block_q <= source_done ? 3'd0 : take;
    end
  end

  // STAGING UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_count_q <= '0;
    end else begin
      staging_count_q <= staging_base + take[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take != 3'd0) begin
      staging_slot_q <= source_slot;
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_staging
    logic       lane_taken;
    logic [2:0] block_number;
    logic [1:0] lane_domain;
    logic [1:0] lane_block;

    assign lane_taken = lane >= staging_base && lane < staging_base + take;
    assign block_number = source_first + 3'(lane) - {1'b0, staging_base};

    always_comb begin
      if (source_kind == KIND_HASH_KEY) begin
        lane_domain = DOMAIN_HASH_KEY;
        lane_block = 2'd0;
      end else if (source_kind == KIND_PAD) begin
        lane_domain = DOMAIN_PAD;
        lane_block = 2'd0;
      end else if (block_number == 3'd4) begin
        lane_domain = DOMAIN_MASK;
        lane_block = 2'd0;
      end else begin
        lane_domain = DOMAIN_DATA;
        lane_block = block_number[1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (lane_taken) begin
        staging_tag_q[lane] <= source_tag;
        staging_domain_q[lane] <= lane_domain;
        staging_block_q[lane] <= lane_block;
        staging_tensor_q[lane] <= source_tensor;
        staging_version_q[lane] <= source_version;
        staging_addr_q[lane] <= source_addr;
      end
    end

    assign lane_counter[lane] = {staging_domain_q[lane], staging_tensor_q[lane], staging_version_q[lane],
                                 staging_addr_q[lane], staging_block_q[lane], 33'd0};
  end

  // WAVE IN THE LANES
  // The staging moves here at prewhitening, while the previous wave may still be in its round 10.
  logic [2:0]      wave_valid_q;
  logic [2:0][4:0] wave_tag_q;
  logic [2:0][1:0] wave_domain_q;
  logic [2:0][1:0] wave_block_q;
  logic [1:0]      wave_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_valid_q <= '0;
    end else if (prewhiten_q) begin
      wave_valid_q <= staging_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prewhiten_q) begin
      wave_tag_q <= staging_tag_q;
      wave_domain_q <= staging_domain_q;
      wave_block_q <= staging_block_q;
      wave_slot_q <= staging_slot_q;
    end
  end

  assign lane_load = prewhiten_q ? staging_valid : 3'b000;
  assign lane_advance = (round_q != 4'd0 && round_q != 4'd10) ? wave_valid_q : 3'b000;
  assign final_round = final_q;

  assign deposit = final_q;
  assign deposit_valid = final_q ? wave_valid_q : 3'b000;
  assign deposit_tag = wave_tag_q;
  assign deposit_domain = wave_domain_q;
  assign deposit_block = wave_block_q;
  assign deposit_slot = wave_slot_q;

endmodule
