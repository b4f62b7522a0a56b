// Controller address channels and write responses.
module mee_controller_port #(
  parameter int MCAW_DEPTH = 3,
  parameter int MCAR_DEPTH = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              enable,

  input  logic              mcaw_push,
  input  logic              mcar_push,
  input  logic [51:0]       mc_push_data,   // {slice, tag, line address, slot, tensor}
  output logic [3:0]        mcaw_count,
  output logic [3:0]        mcar_count,

  output logic              mc_awvalid,
  input  logic              mc_awready,
  output logic [6:0]        mc_awid,
  output logic [39:0]       mc_awaddr,
  output logic [10:0]       mc_awuser,
  output logic              mc_arvalid,
  input  logic              mc_arready,
  output logic [6:0]        mc_arid,
  output logic [39:0]       mc_araddr,
  output logic [10:0]       mc_aruser,

  input  logic              mc_bvalid,
  output logic              mc_bready,
  input  logic [6:0]        mc_bid,
  input  logic [1:0]        mc_bresp,
  input  logic [3:0][31:0]  allocated,
  output logic [3:0]        bq_valid,
  output logic [4:0]        bq_tag,
  output logic              bq_error
);

  // ADDRESS CHANNELS
  logic [33:0] aw_line;
  logic [33:0] ar_line;

  mee_fifo #(
    .WIDTH       (52),
    .DEPTH       (MCAW_DEPTH),
    .COUNT_WIDTH (4)
  ) u_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (mcaw_push),
    .push_data (mc_push_data),
    .out_valid (mc_awvalid),
    .out_ready (mc_awready),
    .out_data  ({mc_awid, aw_line, mc_awuser}),
    .load      (),
    .load_data (),
    .count     (mcaw_count)
  );

  mee_fifo #(
    .WIDTH       (52),
    .DEPTH       (MCAR_DEPTH),
    .COUNT_WIDTH (4)
  ) u_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (mcar_push),
    .push_data (mc_push_data),
    .out_valid (mc_arvalid),
    .out_ready (mc_arready),
    .out_data  ({mc_arid, ar_line, mc_aruser}),
    .load      (),
    .load_data (),
    .count     (mcar_count)
  );

  assign mc_awaddr = {aw_line, 6'd0};
  assign mc_araddr = {ar_line, 6'd0};

  // WRITE RESPONSES
  // The slices take a response in every cycle, so mc_bready stays high once the ports open.
  // Responses for a tag with no line in flight are left over from before a core reset, and are dropped.
  logic       b_valid;
  logic [6:0] b_id;
  logic [1:0] b_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      mc_bready <= enable;
      b_valid <= mc_bvalid & mc_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= mc_bid;
    b_resp <= mc_bresp;
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      bq_valid[slice] = b_valid & (b_id[6:5] == 2'(slice)) & allocated[slice][b_id[4:0]];
    end
  end

  assign bq_tag = b_id[4:0];
  assign bq_error = b_resp != 2'd0;

endmodule
