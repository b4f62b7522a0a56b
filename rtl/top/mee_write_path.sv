// Write datapath: W beats in AW order to the slices, ciphertext back to the controller.
module mee_write_path #(
  parameter int WQ_DEPTH = 15,         // write-order queue entries behind its head
  parameter int MCW_DEPTH = 5          // controller W entries behind the output register
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  input  logic                   wq_push,
  input  logic [1:0]             wq_push_kind,
  input  logic [1:0]             wq_push_slice,
  input  logic [4:0]             wq_push_tag,
  input  logic [7:0]             wq_push_id,
  output logic [4:0]             wq_count,

  input  logic                   w_valid,
  output logic                   w_ready,
  input  logic [127:0]           w_data,
  input  logic [15:0]            w_strb,
  input  logic                   w_last,

  input  logic [3:0][31:0]       ks_ready,
  input  logic [3:0]             xf_ready,
  input  logic [3:0]             hash_busy,        // as of the previous cycle
  input  logic [3:0]             read_slice_claim, // read beat waiting for that slice
  input  logic [3:0]             read_line_open,   // read line part-way through on that slice
  output logic [3:0]             slice_line_open,  // write line part-way through on that slice
  output logic [3:0]             slice_offer,      // beat goes to that slice if its xf_ready is high
  output logic [4:0]             send_tag,
  output logic [1:0]             send_block,
  output logic [127:0]           send_data,
  output logic                   send_bad,

  input  logic [3:0]             xo_valid,
  input  logic [3:0][3:0]        xo_side,
  input  logic [3:0][1:0]        xo_block,
  input  logic [3:0][127:0]      xo_data,

  output logic                   mc_wvalid,
  input  logic                   mc_wready,
  output logic [127:0]           mc_wdata,
  output logic [15:0]            mc_wstrb,
  output logic                   mc_wlast,

  output logic                   err_b_valid,
  output logic [7:0]             err_b_id,
  input  logic                   err_b_ready
);

  localparam logic [1:0] WQ_FORWARD = 2'd0;
  localparam logic [1:0] WQ_DROP = 2'd1;
  localparam logic [1:0] WQ_REFUSE = 2'd2;
  localparam int MCW_CAPACITY = MCW_DEPTH + 1;

  // WRITE-ORDER QUEUE
  logic        head_valid;
  logic        head_pop;
  logic [1:0]  head_kind;
  logic [1:0]  head_slice;
  logic [4:0]  head_tag;
  logic [7:0]  head_id;
  logic        head_load;
  logic [16:0] following;      // entry that head_load puts at the head

  mee_fifo #(
    .WIDTH       (17),
    .DEPTH       (WQ_DEPTH),
    .COUNT_WIDTH (5)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (wq_push),
    .push_data ({wq_push_kind, wq_push_slice, wq_push_tag, wq_push_id}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  ({head_kind, head_slice, head_tag, head_id}),
    .load      (head_load),
    .load_data (following),
    .count     (wq_count)
  );

  // HEAD KEYSTREAM READY
  // The head line's ks_ready bit is selected a cycle ahead, for the head as it stands and for the
  // entry that replaces it if the head is taken, and the queue's load picks one of the two. The
  // send decision then starts from these registers instead of a selection by the head's tag.
  // Both read ks_ready one cycle old, as the read path does.
  logic [3:0] ready_same;
  logic [3:0] ready_following;
  logic       head_reloaded;
  logic [3:0] head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_same <= '0;
      ready_following <= '0;
      head_reloaded <= 1'b0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        ready_same[slice] <= (head_slice == 2'(slice)) & ks_ready[slice][head_tag];
        ready_following[slice] <= (following[14:13] == 2'(slice)) & ks_ready[slice][following[12:8]];
      end
      head_reloaded <= head_load;
    end
  end

  assign head_ready = head_reloaded ? ready_following : ready_same;

  // BEAT SEND
  // A beat goes once its line's keystream is in the buffer and the slice can take it and hash
  // it. A line starts on a slice only when no read line is part-way through there and no read
  // beat waits for it, and then keeps the slice to its last beat, so that each slice takes one
  // line at a time. As on the read path, the offer is made from registers and xf_ready is taken
  // last.
  logic [1:0]  beat;
  logic        line_bad;
  logic        beat_bad;
  logic [3:0]  credits;
  logic        credit_ok;
  logic        drop_take;
  logic        mc_pop;
  logic        send_valid;
  logic        offer_any;

  assign beat_bad = w_strb != 16'hffff;
  assign credit_ok = credits != 4'd0;
  assign offer_any = head_valid & (head_kind == WQ_FORWARD) & w_valid & credit_ok;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_line_open[slice] = (beat != 2'd0) & (head_slice == 2'(slice));
      slice_offer[slice] = offer_any & head_ready[slice] & !hash_busy[slice] & !read_slice_claim[slice]
                         & !read_line_open[slice];
    end
  end

  assign send_valid = |(slice_offer & xf_ready);
  assign send_tag = head_tag;
  assign send_block = beat;
  assign send_data = w_data;
  assign send_bad = line_bad | beat_bad;

  // DROPPED REQUESTS
  // Beats of a refused line are taken up to WLAST, and then its SLVERR response is given.
  assign drop_take = head_valid & (head_kind == WQ_DROP) & w_valid & (!w_last | err_b_ready);
  assign err_b_valid = head_valid & ((head_kind == WQ_REFUSE) | ((head_kind == WQ_DROP) & w_valid & w_last));
  assign err_b_id = head_id;

  assign w_ready = send_valid | drop_take;
  assign head_pop = (send_valid & (beat == 2'd3)) | (err_b_valid & err_b_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      line_bad <= 1'b0;
    end else if (send_valid) begin
      beat <= beat + 2'd1;
      line_bad <= (beat != 2'd3) & send_bad;
    end
  end

  // CONTROLLER W CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(MCW_CAPACITY);
    end else begin
      if (send_valid && !mc_pop) begin
        credits <= credits - 4'd1;
      end else if (mc_pop && !send_valid) begin
        credits <= credits + 4'd1;
      end
    end
  end

  // RETURN REGISTER
  logic         return_valid;
  logic [127:0] return_data;
  logic         return_bad;
  logic         return_last;
  logic [3:0]   xo_write;
  logic         return_clk;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      xo_write[slice] = xo_valid[slice] & !xo_side[slice][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |xo_write;
    end
  end

  mee_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (|xo_write),
    .test_en   (test_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= '0;
    return_bad <= 1'b0;
    return_last <= 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      if (xo_write[slice]) begin
        return_data <= xo_data[slice];
        return_bad <= xo_side[slice][1];
        return_last <= xo_block[slice] == 2'd3;
      end
    end
  end

  // CONTROLLER W
  logic mc_full_strobes;

  mee_fifo #(
    .WIDTH       (130),
    .DEPTH       (MCW_DEPTH),
    .COUNT_WIDTH (4),
    .RESET_BITS  (2)
  ) u_mc_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (return_valid),
    .push_data ({return_data, !return_bad, return_last}),
    .out_valid (mc_wvalid),
    .out_ready (mc_wready),
    .out_data  ({mc_wdata, mc_full_strobes, mc_wlast}),
    .load      (),
    .load_data (),
    .count     ()
  );

  assign mc_wstrb = {16{mc_full_strobes}};
  assign mc_pop = mc_wvalid & mc_wready;

  // CHECKS
  // A run may begin from any state, so checks start only after three cycles of reset, by which
  // the slices' own reset stages have acted as well.
  logic [1:0] reset_cycles = '0;
  logic       checks_on = 1'b0;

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

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert ((xo_write & (xo_write - 4'd1)) == 4'd0);
    end
  end

endmodule
