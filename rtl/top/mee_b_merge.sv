// NoC write responses from the integrity unit and from refused requests.
module mee_b_merge #(
  parameter int INT_DEPTH = 7
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_en,

  input  logic       int_push,
  input  logic [7:0] int_push_id,
  input  logic       int_push_error,
  output logic [3:0] int_count,

  input  logic       err_valid,
  input  logic [7:0] err_id,
  output logic       err_ready,

  output logic       noc_bvalid,
  input  logic       noc_bready,
  output logic [7:0] noc_bid,
  output logic [1:0] noc_bresp,
  output logic       b_done_valid,
  output logic [7:0] b_done_id
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // INTEGRITY RESPONSES
  logic       int_valid;
  logic       int_ready;
  logic [7:0] int_id;
  logic       int_error;

  mee_fifo #(
    .WIDTH       (9),
    .DEPTH       (INT_DEPTH),
    .COUNT_WIDTH (4)
  ) u_int (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (int_push),
    .push_data ({int_push_id, int_push_error}),
    .out_valid (int_valid),
    .out_ready (int_ready),
    .out_data  ({int_id, int_error}),
    .load      (),
    .load_data (),
    .count     (int_count)
  );

  // OUTPUT REGISTERS
  // The output register has a second entry behind it, so the sources are chosen from its
  // registered count and noc_bready reaches no further than these two entries.
  logic       space;
  logic       prefer_err;
  logic       take_err;
  logic       take_int;
  logic [1:0] out_count;

  assign space = out_count != 2'd2;
  assign take_err = space & err_valid & (!int_valid | prefer_err);
  assign take_int = space & int_valid & !take_err;
  assign err_ready = take_err;
  assign int_ready = take_int;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_err <= 1'b0;
    end else if (take_err) begin
      prefer_err <= 1'b0;
    end else if (take_int) begin
      prefer_err <= 1'b1;
    end
  end

  mee_fifo #(
    .WIDTH       (10),
    .DEPTH       (1),
    .COUNT_WIDTH (2),
    .RESET_BITS  (2)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (take_err | take_int),
    .push_data ({take_err ? err_id : int_id, (take_err | int_error) ? RESP_SLVERR : RESP_OKAY}),
    .out_valid (noc_bvalid),
    .out_ready (noc_bready),
    .out_data  ({noc_bid, noc_bresp}),
    .load      (),
    .load_data (),
    .count     (out_count)
  );

  assign b_done_valid = noc_bvalid & noc_bready;
  assign b_done_id = noc_bid;

endmodule
