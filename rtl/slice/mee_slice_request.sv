// Slice input register, per-tag request entries and the queue of requests waiting for waves.
module mee_slice_request (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // DISPATCH PORT
  input  logic                  rq_valid,
  input  logic [4:0]            rq_tag,
  input  logic [1:0]            rq_kind,
  input  logic [1:0]            rq_slot,
  input  logic [8:0]            rq_tensor,
  input  logic [33:0]           rq_addr,
  input  logic [47:0]           rq_version,
  input  logic                  rq_next,
  input  logic [7:0]            rq_noc_id,
  input  logic                  rq_fold,

  // REQUEST IN THE INPUT REGISTER
  output logic                  request_valid,
  output logic [4:0]            request_tag,
  output logic [1:0]            request_kind,
  output logic [1:0]            request_slot,
  output logic                  request_fold,
  output logic [8:0]            request_tensor,
  output logic [47:0]           request_version,   // version used in the counter block
  output logic [33:0]           request_addr,

  // QUEUE HEAD
  // The request that the wave builder works on. An empty queue lets the builder take the input
  // register directly, and what it leaves of that request becomes the head.
  output logic                  head_valid,
  output logic [4:0]            head_tag,
  output logic [1:0]            head_kind,
  output logic [1:0]            head_slot,
  output logic                  head_fold,
  output logic [8:0]            head_tensor,
  output logic [47:0]           head_version,
  output logic [33:0]           head_addr,
  output logic                  bypass_allowed,
  input  logic                  bypass_done,      // the builder took all of the input register's request
  input  logic                  head_pop,

  // SHARED ENTRY READ
  input  logic                  hash_read,
  input  logic [4:0]            hash_tag,
  input  logic                  result_read,
  input  logic [4:0]            result_tag,
  output logic                  hash_grant,
  output logic                  result_grant,
  output logic [1:0]            read_kind,
  output logic [8:0]            read_tensor,
  output logic [47:0]           read_version,
  output logic [33:0]           read_addr,
  output logic [7:0]            read_noc_id,

  // KEYSTREAM PATH READ
  input  logic [4:0]            beat_tag,
  output logic [1:0]            beat_kind,
  output logic                  beat_fold,
  output logic [1:0]            beat_slot,
  output logic [7:0]            beat_noc_id,

  // KIND AND FOLD OF EVERY TAG
  output logic [31:0][1:0]      tag_kind,
  output logic [31:0]           tag_fold
);

  localparam logic [1:0] KIND_HASH_KEY = 2'd3;

  // INPUT REGISTER
  logic        input_valid_q;
  logic [4:0]  input_tag_q;
  logic [1:0]  input_kind_q;
  logic [1:0]  input_slot_q;
  logic [8:0]  input_tensor_q;
  logic [33:0] input_addr_q;
  logic [47:0] input_version_q;
  logic        input_next_q;
  logic [7:0]  input_noc_id_q;
  logic        input_fold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= rq_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_tag_q <= rq_tag;
    input_kind_q <= rq_kind;
    input_slot_q <= rq_slot;
    input_tensor_q <= rq_tensor;
    input_addr_q <= rq_addr;
    input_version_q <= rq_version;
    input_next_q <= rq_next;
    input_noc_id_q <= rq_noc_id;
    input_fold_q <= rq_fold;
  end

  // COUNTER FIELDS
  // A hash-key block carries only its domain, so the other fields are cleared here once.
  logic        hash_key_request;
  logic [47:0] version_used;

  assign hash_key_request = input_kind_q == KIND_HASH_KEY;
  assign version_used = input_next_q ? input_version_q + 48'd1 : input_version_q;

  assign request_valid = input_valid_q;
  assign request_tag = input_tag_q;
  assign request_kind = input_kind_q;
  assign request_slot = input_slot_q;
  assign request_fold = input_fold_q;
  assign request_tensor = hash_key_request ? 9'd0 : input_tensor_q;
  assign request_version = hash_key_request ? 48'd0 : version_used;
  assign request_addr = hash_key_request ? 34'd0 : input_addr_q;

  // TAG ENTRIES
  // Entries have no reset: a tag's entry is read only while the tag holds a request, which the tag
  // flags and the queue say.
  logic [31:0][1:0]  entry_kind;
  logic [31:0][1:0]  entry_slot;
  logic [31:0][8:0]  entry_tensor;
  logic [31:0][33:0] entry_addr;
  logic [31:0][47:0] entry_version;
  logic [31:0][7:0]  entry_noc_id;
  logic [31:0]       entry_fold;

  for (genvar tag = 0; tag < 32; tag++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  kind_q;
    logic [1:0]  slot_q;
    logic [8:0]  tensor_q;
    logic [33:0] addr_q;
    logic [47:0] version_q;
    logic [7:0]  noc_id_q;
    logic        fold_q;

    mee_clock_gate u_gate (
      .clk       (clk),
      .enable    (input_valid_q && input_tag_q == tag),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind_q <= input_kind_q;
      slot_q <= input_slot_q;
      tensor_q <= request_tensor;
      addr_q <= request_addr;
      version_q <= request_version;
      noc_id_q <= input_noc_id_q;
      fold_q <= input_fold_q;
    end

    assign entry_kind[tag] = kind_q;
    assign entry_slot[tag] = slot_q;
    assign entry_tensor[tag] = tensor_q;
    assign entry_addr[tag] = addr_q;
    assign entry_version[tag] = version_q;
    assign entry_noc_id[tag] = noc_id_q;
    assign entry_fold[tag] = fold_q;
  end

  assign tag_kind = entry_kind;
  assign tag_fold = entry_fold;

  // QUEUE
  // Requests that wait behind the head, in arrival order.
  logic [31:0][9:0] queue_entry;
  logic [4:0]       queue_write_q;
  logic [4:0]       queue_read_q;
  logic [5:0]       queue_count_q;
  logic             queue_valid;
  logic             queue_push;
  logic             queue_pop;
  logic [4:0]       queue_tag;
  logic [1:0]       queue_kind;
  logic [1:0]       queue_slot;
  logic             queue_fold;

  assign queue_valid = queue_count_q != '0;
  assign bypass_allowed = !head_valid && !queue_valid;
  assign queue_push = input_valid_q && !bypass_allowed;
  assign queue_pop = !head_valid && queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_write_q <= queue_write_q + 5'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 5'd1;
      end
      queue_count_q <= queue_count_q + {5'd0, queue_push} - {5'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write_q] <= {input_tag_q, input_kind_q, input_slot_q, input_fold_q};
    end
  end

  assign {queue_tag, queue_kind, queue_slot, queue_fold} = queue_entry[queue_read_q];

  // HEAD REGISTER
  // Loaded only while empty, so the entry read that fills it is selected by registers alone.
  logic head_from_input;

  assign head_from_input = input_valid_q && bypass_allowed && !bypass_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_valid) begin
      head_valid <= !head_pop;
    end else begin
      head_valid <= queue_valid || head_from_input;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid && queue_valid) begin
      head_tag <= queue_tag;
      head_kind <= queue_kind;
      head_slot <= queue_slot;
      head_fold <= queue_fold;
      head_tensor <= read_tensor;
      head_version <= read_version;
      head_addr <= read_addr;
    end else if (head_from_input) begin
      head_tag <= input_tag_q;
      head_kind <= input_kind_q;
      head_slot <= input_slot_q;
      head_fold <= input_fold_q;
      head_tensor <= request_tensor;
      head_version <= request_version;
      head_addr <= request_addr;
    end
  end

  // SHARED ENTRY READ
  // Filling the head register has priority; hash and result units wait at most one cycle a request.
  logic [4:0] read_tag;

  assign hash_grant = hash_read && !queue_pop;
  assign result_grant = result_read && !queue_pop && !hash_read;

  always_comb begin
    if (queue_pop) begin
      read_tag = queue_tag;
    end else if (hash_read) begin
      read_tag = hash_tag;
    end else begin
      read_tag = result_tag;
    end
  end

  assign read_kind = entry_kind[read_tag];
  assign read_tensor = entry_tensor[read_tag];
  assign read_version = entry_version[read_tag];
  assign read_addr = entry_addr[read_tag];
  assign read_noc_id = entry_noc_id[read_tag];

  // KEYSTREAM PATH READ
  assign beat_kind = entry_kind[beat_tag];
  assign beat_fold = entry_fold[beat_tag];
  assign beat_slot = entry_slot[beat_tag];
  assign beat_noc_id = entry_noc_id[beat_tag];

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

  queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(queue_push && !queue_pop && queue_count_q == 6'd32));
  head_pop_only_when_valid: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(head_pop && !head_valid));

endmodule
