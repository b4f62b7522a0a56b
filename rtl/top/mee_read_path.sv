// Read datapath: controller R beats to the slices, plaintext and read errors to the NoC.
module mee_read_path #(
  parameter int RERR_DEPTH = 3,        // read error responses behind the head
  parameter int R_DEPTH = 5            // NoC R entries behind the output register
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   enable,

  input  logic                   mc_rvalid,
  output logic                   mc_rready,
  input  logic [6:0]             mc_rid,
  input  logic [127:0]           mc_rdata,
  input  logic [1:0]             mc_rresp,

  input  logic [3:0][31:0]       allocated,
  input  logic [3:0][31:0]       line_ready,       // keystream ready, as of the previous cycle
  input  logic [3:0]             xf_ready,
  input  logic [3:0]             hash_busy,        // as of the previous cycle
  output logic [4:0]             send_tag,
  output logic [1:0]             send_block,
  output logic [127:0]           send_data,
  output logic                   send_bad,         // controller error on the beat
  output logic [3:0]             send_side,
  input  logic [3:0]             write_line_open,  // write line part-way through on that slice
  output logic [3:0]             slice_offer,      // beat goes to that slice if its xf_ready is high
  output logic [3:0]             slice_claim,      // read beat waiting for that slice
  output logic [3:0]             slice_line_open,  // read line part-way through on that slice

  input  logic                   rerr_push,
  input  logic [7:0]             rerr_push_id,
  input  logic [7:0]             rerr_push_len,
  output logic [3:0]             rerr_count,

  input  logic [3:0]             xo_valid,
  input  logic [3:0][3:0]        xo_side,
  input  logic [3:0][1:0]        xo_block,
  input  logic [3:0][127:0]      xo_data,
  input  logic [3:0][7:0]        xo_noc_id,

  output logic                   noc_rvalid,
  input  logic                   noc_rready,
  output logic [7:0]             noc_rid,
  output logic [127:0]           noc_rdata,
  output logic [1:0]             noc_rresp,
  output logic                   noc_rlast,
  output logic                   r_done_valid,
  output logic [7:0]             r_done_id
);

  localparam int R_CAPACITY = R_DEPTH + 1;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // CONTROLLER R INPUT REGISTER
  // Slice and tag are also kept decoded, so that the checks below select with AND-OR trees.
  logic         head_valid;
  logic         head_pop;
  logic [6:0]   head_id;
  logic [3:0]   head_slice_hot;
  logic [31:0]  head_tag_hot;
  logic [127:0] head_data;
  logic         head_bad;
  logic [3:0]   count_slice_hot;
  logic [31:0]  count_tag_hot;

  // The beat-count select gets its own copy of the decoded slice and tag, because the other copy
  // has loads in every selection of the send decision.
  mee_skid #(
    .WIDTH (208)
  ) u_mc_r (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .enable    (enable),
    .in_valid  (mc_rvalid),
    .in_ready  (mc_rready),
    .in_data   ({mc_rid, 4'd1 << mc_rid[6:5], 32'd1 << mc_rid[4:0], 4'd1 << mc_rid[6:5], 32'd1 << mc_rid[4:0],
                 mc_rdata, mc_rresp != RESP_OKAY}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  ({head_id, head_slice_hot, head_tag_hot, count_slice_hot, count_tag_hot, head_data, head_bad}),
    .empty     ()
  );

  // READ ERROR QUEUE
  logic       error_valid;
  logic       error_pop;
  logic [7:0] error_id;
  logic [7:0] error_len;

  mee_fifo #(
    .WIDTH       (16),
    .DEPTH       (RERR_DEPTH),
    .COUNT_WIDTH (4)
  ) u_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (rerr_push),
    .push_data ({rerr_push_id, rerr_push_len}),
    .out_valid (error_valid),
    .out_ready (error_pop),
    .out_data  ({error_id, error_len}),
    .load      (),
    .load_data (),
    .count     (rerr_count)
  );

  // BEAT SEND
  // A beat leaves the input register once its line's keystream is in the buffer, the slice
  // takes beats and no slice is short of hash buffer space. R credits cover every beat between
  // here and the NoC R output, because nothing after this point can stall.
  logic              send_valid;
  logic [4:0]        head_tag;
  logic              head_stray;
  logic              error_send;
  logic              error_active;
  logic [7:0]        error_beat;
  logic              error_last;
  logic              line_open;
  logic [3:0]        credits;
  logic              credit_ok;
  logic              offer_any;
  logic [3:0]        head_ready;
  logic              noc_pop;
  logic              head_allocated;

  assign head_tag = head_id[4:0];
  assign credit_ok = credits != 4'd0;

  // Error responses start only between data lines, so the NoC sees the four beats of a line together.
  assign error_send = credit_ok & error_valid & (error_active | !line_open);
  assign error_last = error_beat == error_len;
  assign error_pop = error_send & error_last;

  // The offer is made from registers only. xf_ready, the one slice output that must be used in
  // its own cycle, is taken last, outside this unit. A waiting read beat claims its slice, which
  // keeps the write path from starting a line there. It waits itself while a write line is
  // part-way through on that slice, so that each slice takes one line at a time.
  assign offer_any = head_valid & credit_ok & !error_send & !(|hash_busy);

  always_comb begin
    head_allocated = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      head_ready[slice] = |(line_ready[slice] & head_tag_hot);
      head_allocated = head_allocated | (head_slice_hot[slice] & |(allocated[slice] & head_tag_hot));
      slice_offer[slice] = offer_any & head_slice_hot[slice] & head_ready[slice] & !write_line_open[slice];
      slice_claim[slice] = head_valid & head_slice_hot[slice] & !write_line_open[slice];
    end
  end

  assign send_valid = |(slice_offer & xf_ready);
  assign head_stray = !head_allocated;
  assign send_tag = head_tag;
  assign send_data = head_data;
  assign send_bad = head_bad;
  assign send_side = {2'b00, head_bad, 1'b1};

  // Beats of a tag with no line in flight are left over from before a core reset, and are dropped.
  assign head_pop = send_valid | (head_valid & head_stray);

  // BEAT COUNT
  // Selected by tag within each slice first, so that each decoded bit drives few loads
  logic [3:0][31:0][1:0] beat_count;
  logic [3:0][1:0]       slice_count;

  always_comb begin
    send_block = '0;
    for (int slice = 0; slice < 4; slice++) begin
      slice_count[slice] = '0;
      for (int tag = 0; tag < 32; tag++) begin
        slice_count[slice] = slice_count[slice] | (beat_count[slice][tag] & {2{count_tag_hot[tag]}});
      end
      send_block = send_block | (slice_count[slice] & {2{count_slice_hot[slice]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      line_open <= 1'b0;
      slice_line_open <= '0;
      error_active <= 1'b0;
      error_beat <= '0;
      credits <= 4'(R_CAPACITY);
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int tag = 0; tag < 32; tag++) begin
          if (send_valid && head_slice_hot[slice] && head_tag_hot[tag]) begin
            beat_count[slice][tag] <= beat_count[slice][tag] + 2'd1;
          end
        end
      end
      if (send_valid) begin
        line_open <= send_block != 2'd3;
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (send_valid && head_slice_hot[slice]) begin
          slice_line_open[slice] <= send_block != 2'd3;
        end
      end
      if (error_send) begin
        error_active <= !error_last;
        error_beat <= error_last ? 8'd0 : error_beat + 8'd1;
      end
      if ((send_valid || error_send) && !noc_pop) begin
        credits <= credits - 4'd1;
      end else if (noc_pop && !(send_valid || error_send)) begin
        credits <= credits + 4'd1;
      end
    end
  end

  // ERROR BEAT DELAY
  // Error beats travel three cycles beside the slice pipeline and fill the return register in a
  // cycle that no slice beat can use.
  logic [2:0]      delay_valid;
  logic [2:0][7:0] delay_id;
  logic [2:0]      delay_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], error_send};
    end
  end

  always_ff @(posedge clk) begin
    delay_id <= {delay_id[1:0], error_id};
    delay_last <= {delay_last[1:0], error_last};
  end

  // RETURN REGISTER
  logic         return_valid;
  logic [127:0] return_data;
  logic [7:0]   return_id;
  logic [1:0]   return_resp;
  logic         return_last;
  logic [3:0]   xo_read;
  logic         return_load;
  logic         return_clk;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      xo_read[slice] = xo_valid[slice] & xo_side[slice][0];
    end
  end

  assign return_load = (|xo_read) | delay_valid[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= return_load;
    end
  end

  mee_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (return_load),
    .test_en   (test_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= '0;
    return_id <= delay_id[2];
    return_resp <= RESP_SLVERR;
    return_last <= delay_last[2];
    for (int slice = 0; slice < 4; slice++) begin
      if (xo_read[slice]) begin
        return_data <= xo_data[slice];
        return_id <= xo_noc_id[slice];
        return_resp <= xo_side[slice][1] ? RESP_SLVERR : RESP_OKAY;
        return_last <= xo_block[slice] == 2'd3;
      end
    end
  end

  // NOC R OUTPUT
  mee_fifo #(
    .WIDTH       (139),
    .DEPTH       (R_DEPTH),
    .COUNT_WIDTH (4),
    .RESET_BITS  (3)
  ) u_noc_r (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (return_valid),
    .push_data ({return_id, return_data, return_resp, return_last}),
    .out_valid (noc_rvalid),
    .out_ready (noc_rready),
    .out_data  ({noc_rid, noc_rdata, noc_rresp, noc_rlast}),
    .load      (),
    .load_data (),
    .count     ()
  );

  assign noc_pop = noc_rvalid & noc_rready;
  assign r_done_valid = noc_pop & noc_rlast;
  assign r_done_id = noc_rid;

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
      assert ((xo_read & (xo_read - 4'd1)) == 4'd0);
      assert (!((|xo_read) && delay_valid[2]));
    end
  end

endmodule
