// Request unit: request checks, table lookup, tag allocation and dispatch to the slices.
module mee_request_unit #(
  parameter int WQ_CAPACITY = 16,
  parameter int RERR_CAPACITY = 4,
  parameter int MCAW_CAPACITY = 4,
  parameter int MCAR_CAPACITY = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              enable,            // AW and AR ports open

  input  logic              noc_awvalid,
  output logic              noc_awready,
  input  logic [7:0]        noc_awid,
  input  logic [39:0]       noc_awaddr,
  input  logic [7:0]        noc_awlen,
  input  logic [2:0]        noc_awsize,
  input  logic [1:0]        noc_awburst,
  input  logic [11:0]       noc_awuser,
  input  logic              w_valid,
  output logic              w_take,            // the single beat of a configuration packet

  input  logic              noc_arvalid,
  output logic              noc_arready,
  input  logic [7:0]        noc_arid,
  input  logic [39:0]       noc_araddr,
  input  logic [7:0]        noc_arlen,
  input  logic [2:0]        noc_arsize,
  input  logic [1:0]        noc_arburst,
  input  logic [10:0]       noc_aruser,

  input  logic              hk_valid,          // hash-key request of a key install
  input  logic [1:0]        hk_slice,
  input  logic [1:0]        hk_slot,
  output logic              hk_ready,
  input  logic [3:0]        slot_loaded,

  input  logic [1:0]        lookup_free,
  output logic [1:0]        lookup_valid,      // per bank
  output logic [1:0][8:0]   lookup_tensor,
  output logic              capture_valid,     // table data of stage 2 is needed
  output logic              capture_bank,
  input  logic [63:0]       entry,
  input  logic              entry_open,
  input  logic              entry_version_max,
  output logic              cfg_write_valid,
  output logic [8:0]        cfg_write_tensor,
  output logic [63:0]       cfg_write_data,
  input  logic              int_pending_valid, // integrity update in stage 2 or 3
  input  logic [8:0]        int_pending_tensor,
  input  logic              int_write_valid,   // integrity update queued now
  input  logic [8:0]        int_write_tensor,
  input  logic              int_closing_write, // and it closes a write pass

  output logic              tag_force_valid,
  output logic [1:0]        tag_force_slice,
  input  logic              tag_choice_valid,
  input  logic [1:0]        tag_choice_slice,
  input  logic [4:0]        tag_choice_tag,
  output logic              tag_alloc,
  output logic              tag_release_valid,
  output logic [1:0]        tag_release_slice,
  output logic [4:0]        tag_release_tag,

  input  logic              b_done_valid,
  input  logic [7:0]        b_done_id,
  input  logic              r_done_valid,
  input  logic [7:0]        r_done_id,

  output logic [3:0]        rq_valid,
  output logic [4:0]        rq_tag,
  output logic [1:0]        rq_kind,
  output logic [1:0]        rq_slot,
  output logic [8:0]        rq_tensor,
  output logic [33:0]       rq_addr,
  output logic [47:0]       rq_version,
  output logic              rq_next,
  output logic [7:0]        rq_noc_id,
  output logic              rq_fold,

  output logic              wq_push,           // write-order queue
  output logic [1:0]        wq_push_kind,
  output logic [1:0]        wq_push_slice,
  output logic [4:0]        wq_push_tag,
  output logic [7:0]        wq_push_id,
  input  logic [4:0]        wq_count,
  output logic              rerr_push,         // read error responses
  output logic [7:0]        rerr_push_id,
  output logic [7:0]        rerr_push_len,
  input  logic [3:0]        rerr_count,
  output logic              mcaw_push,
  output logic              mcar_push,
  output logic [51:0]       mc_push_data,      // {id, line address, user}
  input  logic [3:0]        mcaw_count,
  input  logic [3:0]        mcar_count,

  output logic              idle
);

  localparam logic [1:0] WQ_FORWARD = 2'd0;
  localparam logic [1:0] WQ_DROP = 2'd1;
  localparam logic [1:0] WQ_REFUSE = 2'd2;

  typedef struct packed {
    logic        is_read;
    logic        is_write;
    logic        is_config;
    logic        is_hashkey;
    logic        is_read_error;
    logic        is_write_drop;
    logic        is_config_refuse;
    logic        has_tag;
    logic [1:0]  slice;
    logic [4:0]  tag;
    logic [1:0]  kind;
    logic        next;
    logic        op_write;
    logic [13:0] lines;
    logic [7:0]  id;
    logic [8:0]  tensor;
    logic [1:0]  slot;
    logic [33:0] addr;
    logic [7:0]  len;
  } stage_t;

  stage_t stage1;
  stage_t stage2;
  stage_t stage3;
  logic   stage2_valid;
  logic   stage3_valid;

  // INPUT REGISTERS
  // Checks that need only the request itself, and one-hot decodes of its ID, are done on the
  // way into the input registers. That leaves the stage 1 checks short, and the outstanding-ID
  // lookup becomes two AND-OR trees with no wide select fan-out.
  logic        aw_valid;
  logic        aw_ready;
  logic [7:0]  aw_id;
  logic [15:0] aw_id_high;
  logic [15:0] aw_id_low;
  logic [33:0] aw_line;
  logic [11:0] aw_user;
  logic        aw_line_shape;
  logic        aw_config_shape;
  logic        aw_config_fields;
  logic        aw_empty;
  logic        ar_valid;
  logic        ar_ready;
  logic [7:0]  ar_id;
  logic [15:0] ar_id_high;
  logic [15:0] ar_id_low;
  logic [33:0] ar_line;
  logic [7:0]  ar_len;
  logic [10:0] ar_user;
  logic        ar_shape_ok;
  logic        ar_empty;
  logic        in_aw_line_shape;
  logic        in_aw_config_shape;
  logic        in_aw_config_fields;
  logic        in_ar_shape_ok;

  assign in_aw_line_shape = !noc_awuser[11] & (noc_awlen == 8'd3) & (noc_awsize == 3'd4) & (noc_awburst == 2'd1)
                          & (noc_awaddr[5:0] == 6'd0);
  assign in_aw_config_shape = noc_awuser[11] & (noc_awlen == 8'd0) & (noc_awsize == 3'd4) & (noc_awburst == 2'd1);
  // A line count of all ones would not fit the table once the pad is added
  assign in_aw_config_fields = !noc_awaddr[21] & (noc_awaddr[19:6] != '0) & (noc_awaddr[19:6] != '1);
  assign in_ar_shape_ok = (noc_arlen == 8'd3) & (noc_arsize == 3'd4) & (noc_arburst == 2'd1) & (noc_araddr[5:0] == 6'd0);

  mee_skid #(
    .WIDTH (89)
  ) u_aw_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .enable    (enable),
    .in_valid  (noc_awvalid),
    .in_ready  (noc_awready),
    .in_data   ({noc_awid, 16'd1 << noc_awid[7:4], 16'd1 << noc_awid[3:0], noc_awaddr[39:6], noc_awuser,
                 in_aw_line_shape, in_aw_config_shape, in_aw_config_fields}),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  ({aw_id, aw_id_high, aw_id_low, aw_line, aw_user, aw_line_shape, aw_config_shape, aw_config_fields}),
    .empty     (aw_empty)
  );

  mee_skid #(
    .WIDTH (94)
  ) u_ar_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .enable    (enable),
    .in_valid  (noc_arvalid),
    .in_ready  (noc_arready),
    .in_data   ({noc_arid, 16'd1 << noc_arid[7:4], 16'd1 << noc_arid[3:0], noc_araddr[39:6], noc_arlen, noc_aruser,
                 in_ar_shape_ok}),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  ({ar_id, ar_id_high, ar_id_low, ar_line, ar_len, ar_user, ar_shape_ok}),
    .empty     (ar_empty)
  );

  // AR CHECKS
  logic       ar_good;
  logic       ar_id_busy;
  logic       ar_go;
  logic [1:0] ar_slot;
  logic [8:0] ar_tensor;

  assign ar_slot = ar_user[10:9];
  assign ar_tensor = ar_user[8:0];
  assign ar_good = ar_shape_ok & slot_loaded[ar_slot];

  // AW CHECKS
  logic        aw_config;
  logic        aw_op_read;
  logic [13:0] aw_lines;
  logic [1:0]  aw_slot;
  logic [8:0]  aw_tensor;
  logic        aw_line_good;
  logic        aw_config_good;
  logic        aw_needs_table;
  logic        aw_id_busy;
  logic        aw_integrity_hazard;
  logic        aw_go;

  assign aw_config = aw_user[11];
  assign aw_slot = aw_user[10:9];
  assign aw_tensor = aw_user[8:0];
  assign aw_op_read = aw_line[14];
  assign aw_lines = aw_line[13:0];
  assign aw_line_good = aw_line_shape & slot_loaded[aw_slot];
  assign aw_config_good = aw_config_shape & aw_config_fields & slot_loaded[aw_slot];
  assign aw_needs_table = aw_line_good | aw_config_good;

  assign aw_integrity_hazard = (int_pending_valid & (int_pending_tensor == aw_tensor))
                             | (int_write_valid & (int_write_tensor == aw_tensor));

  // TABLE READS
  // Each bank is read for the AW or AR request that wants it, before the checks decide which
  // request goes. When both want one bank the preferred channel has it. The checks below then
  // let a request go only if its bank was read for it, and unused reads are dropped.
  logic       prefer_aw;
  logic       aw_wants;
  logic       ar_wants;
  logic       same_bank;
  logic       bank_for_aw;
  logic       bank_for_ar;

  assign aw_wants = aw_valid & !hk_valid & aw_needs_table;
  assign ar_wants = ar_valid & !hk_valid & ar_good;
  assign same_bank = aw_tensor[0] == ar_tensor[0];
  assign bank_for_aw = aw_wants & (!ar_wants | !same_bank | prefer_aw);
  assign bank_for_ar = ar_wants & (!aw_wants | !same_bank | !prefer_aw);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      lookup_valid[bank] = (bank_for_aw & (aw_tensor[0] == 1'(bank))) | (bank_for_ar & (ar_tensor[0] == 1'(bank)));
      lookup_tensor[bank] = (bank_for_aw & (aw_tensor[0] == 1'(bank))) ? aw_tensor : ar_tensor;
    end
  end

  // QUEUE ROOM
  // Requests in stages 2 and 3 push later, so they count against the room now.
  logic       stage2_from_aw;
  logic       stage3_from_aw;
  logic       config_in_flight;
  logic       aw_in_flight;
  logic       wq_room;
  logic       rerr_room;
  logic       mcaw_room;
  logic       mcar_room;

  assign stage2_from_aw = stage2_valid & (stage2.is_write | stage2.is_config | stage2.is_write_drop | stage2.is_config_refuse);
  assign stage3_from_aw = stage3_valid & (stage3.is_write | stage3.is_config | stage3.is_write_drop | stage3.is_config_refuse);
  assign aw_in_flight = stage2_from_aw | stage3_from_aw;
  assign config_in_flight = (stage2_valid & (stage2.is_config | stage2.is_config_refuse))
                          | (stage3_valid & (stage3.is_config | stage3.is_config_refuse));

  assign wq_room = (32'(wq_count) + 32'(stage2_from_aw) + 32'(stage3_from_aw)) < WQ_CAPACITY;
  assign rerr_room = (32'(rerr_count) + 32'(stage2_valid & stage2.is_read_error) + 32'(stage3_valid & stage3.is_read_error)) < RERR_CAPACITY;
  assign mcaw_room = (32'(mcaw_count) + 32'(stage2_valid & stage2.is_write) + 32'(stage3_valid & stage3.is_write)) < MCAW_CAPACITY;
  assign mcar_room = (32'(mcar_count) + 32'(stage2_valid & stage2.is_read) + 32'(stage3_valid & stage3.is_read)) < MCAR_CAPACITY;

  // STAGE 1 SELECTION
  // A configuration packet takes its own W beat here, so it waits until every earlier W beat is
  // gone. No AW lookup overtakes a table write of the write channel: AW lookups wait while a
  // pass open is in stages 2 and 3, a pass open also waits for an integrity update of its
  // tensor, and write lines check for a missed pass close at stage 3.

  // The ID check is the longest of the checks, so the candidate is chosen without it. A
  // candidate whose ID turns out to be outstanding stays where it is.
  logic pick_hk;
  logic candidate_aw;
  logic candidate_ar;
  logic pick_aw;
  logic pick_ar;

  assign ar_go = ar_valid & !hk_valid
               & (ar_good ? (bank_for_ar & lookup_free[ar_tensor[0]] & tag_choice_valid & mcar_room) : rerr_room);

  assign aw_go = aw_valid & !hk_valid & wq_room & !config_in_flight
               & (!aw_config_shape | (w_valid & (wq_count == 5'd0) & !aw_in_flight))
               & (!aw_needs_table | (bank_for_aw & lookup_free[aw_tensor[0]] & tag_choice_valid))
               & (!aw_config_good | !aw_integrity_hazard)
               & (!aw_line_good | mcaw_room);

  assign pick_hk = hk_valid & tag_choice_valid;
  assign candidate_aw = aw_go & (!ar_go | prefer_aw);
  assign candidate_ar = ar_go & (!aw_go | !prefer_aw);
  assign pick_aw = candidate_aw & !aw_id_busy;
  assign pick_ar = candidate_ar & !ar_id_busy;

  // Both channels waiting swap the preference every cycle, so neither holds the other off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_aw <= 1'b0;
    end else if (aw_valid & ar_valid) begin
      prefer_aw <= !prefer_aw;
    end else if (candidate_aw) begin
      prefer_aw <= 1'b0;
    end else if (candidate_ar) begin
      prefer_aw <= 1'b1;
    end
  end

  assign aw_ready = pick_aw;
  assign ar_ready = pick_ar;
  assign hk_ready = pick_hk;
  assign w_take = pick_aw & aw_config_shape;

  assign tag_force_valid = hk_valid;
  assign tag_force_slice = hk_slice;
  assign tag_alloc = pick_hk | (pick_aw & aw_needs_table) | (pick_ar & ar_good);

  // STAGE 1 RECORD
  always_comb begin
    stage1 = '0;
    stage1.slice = tag_choice_slice;
    stage1.tag = tag_choice_tag;
    if (pick_hk) begin
      stage1.is_hashkey = 1'b1;
      stage1.has_tag = 1'b1;
      stage1.kind = 2'd3;
      stage1.slot = hk_slot;
    end else if (candidate_aw) begin
      stage1.is_write = aw_line_good;
      stage1.is_config = aw_config_good;
      stage1.is_write_drop = !aw_config_shape & !aw_line_good;
      stage1.is_config_refuse = aw_config_shape & !aw_config_good;
      stage1.has_tag = aw_needs_table;
      stage1.kind = aw_config ? 2'd2 : 2'd1;
      stage1.next = aw_line_good | !aw_op_read;
      stage1.op_write = !aw_op_read;
      stage1.lines = aw_lines + 14'd1;
      stage1.id = aw_id;
      stage1.tensor = aw_tensor;
      stage1.slot = aw_slot;
      stage1.addr = aw_config ? '0 : aw_line;
    end else begin
      stage1.is_read = ar_good;
      stage1.is_read_error = !ar_good;
      stage1.has_tag = ar_good;
      stage1.kind = 2'd0;
      stage1.id = ar_id;
      stage1.tensor = ar_tensor;
      stage1.slot = ar_slot;
      stage1.addr = ar_line;
      stage1.len = ar_len;
    end
  end

  // ID OUTSTANDING
  mee_id_track u_aw_ids (
    .clk         (clk),
    .rst_n       (rst_n),
    .query_high  (aw_id_high),
    .query_low   (aw_id_low),
    .query_busy  (aw_id_busy),
    .set_valid   (pick_aw),
    .set_id      (aw_id),
    .clear_valid (b_done_valid),
    .clear_id    (b_done_id)
  );

  mee_id_track u_ar_ids (
    .clk         (clk),
    .rst_n       (rst_n),
    .query_high  (ar_id_high),
    .query_low   (ar_id_low),
    .query_busy  (ar_id_busy),
    .set_valid   (pick_ar),
    .set_id      (ar_id),
    .clear_valid (r_done_valid),
    .clear_id    (r_done_id)
  );

  // STAGES 2 AND 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= pick_hk | pick_aw | pick_ar;
      stage3_valid <= stage2_valid;
    end
  end

  // MISSED PASS CLOSES
  // A lookup does not see integrity updates queued in its own read cycle or the next one. Of
  // those only a write-pass close changes a write line's outcome, so such closes of the line's
  // tensor are noted here and the line is then answered as outside a pass.
  logic       close_seen;
  logic [8:0] close_tensor;
  logic       stage2_closed;
  logic       stage3_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_seen <= 1'b0;
    end else begin
      close_seen <= int_closing_write;
    end
  end

  always_ff @(posedge clk) begin
    close_tensor <= int_write_tensor;
  end

  assign stage2_closed = (close_seen & (close_tensor == stage2.tensor))
                       | (int_closing_write & (int_write_tensor == stage2.tensor));

  always_ff @(posedge clk) begin
    stage2 <= stage1;
    stage3 <= stage2;
    stage3_closed <= stage2_closed;
  end

  assign idle = aw_empty & ar_empty & !stage2_valid & !stage3_valid;
  assign capture_valid = stage2_valid & (stage2.is_read | stage2.is_write | stage2.is_config);
  assign capture_bank = stage2.tensor[0];

  // STAGE 3 DECISION
  // The slice input register is the dispatch register, so the dispatch leaves the table data
  // register through a few gates only.
  logic entry_write_mode;
  logic write_ok;
  logic config_ok;
  logic dispatch;

  assign entry_write_mode = entry[1];
  assign write_ok = entry_open & entry_write_mode & !stage3_closed;
  assign config_ok = !entry_open & !(stage3.op_write & entry_version_max);
  assign dispatch = stage3.is_read | stage3.is_hashkey | (stage3.is_write & write_ok) | (stage3.is_config & config_ok);

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      rq_valid[slice] = stage3_valid & dispatch & (stage3.slice == 2'(slice));
    end
  end

  assign rq_tag = stage3.tag;
  assign rq_kind = stage3.kind;
  assign rq_slot = stage3.slot;
  assign rq_tensor = stage3.tensor;
  assign rq_addr = stage3.addr;
  assign rq_version = entry[63:16];
  assign rq_next = stage3.next;
  assign rq_noc_id = stage3.id;
  assign rq_fold = stage3.is_read ? (entry_open & !entry_write_mode) : !stage3.is_hashkey;

  // PASS OPEN
  assign cfg_write_valid = stage3_valid & stage3.is_config & config_ok;
  assign cfg_write_tensor = stage3.tensor;
  assign cfg_write_data = {entry[63:16], stage3.lines, stage3.op_write, 1'b1};

  assign tag_release_valid = stage3_valid & stage3.has_tag & !dispatch;
  assign tag_release_slice = stage3.slice;
  assign tag_release_tag = stage3.tag;

  // QUEUE PUSHES
  assign wq_push = stage3_from_aw & !(stage3.is_config & config_ok);
  assign wq_push_slice = stage3.slice;
  assign wq_push_tag = stage3.tag;
  assign wq_push_id = stage3.id;

  always_comb begin
    if (stage3.is_write & write_ok) begin
      wq_push_kind = WQ_FORWARD;
    end else if (stage3.is_write | stage3.is_write_drop) begin
      wq_push_kind = WQ_DROP;
    end else begin
      wq_push_kind = WQ_REFUSE;
    end
  end

  assign rerr_push = stage3_valid & stage3.is_read_error;
  assign rerr_push_id = stage3.id;
  assign rerr_push_len = stage3.len;

  assign mcaw_push = stage3_valid & stage3.is_write & write_ok;
  assign mcar_push = stage3_valid & stage3.is_read;
  assign mc_push_data = {stage3.slice, stage3.tag, stage3.addr, stage3.slot, stage3.tensor};

endmodule
